// Scan shift through every chain of the placed netlist, checked bit by bit at scan_out
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam realtime PERIOD = 10ns;
  localparam int REPORTED = 5;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) result = LENGTH[chain] > result ? LENGTH[chain] : result;
    return result;
  endfunction

  // the longest chain fills, then carries its pattern of twice its length out
  localparam int CYCLES = 3 * longest() + 8;

  logic         clk_core = 1'b0;
  logic         clk_apb = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         apb_rst_n = 1'b1;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  wire  [767:0] rec_data;
  wire  [7:0]   rec_mask;
  wire          rec_valid;
  logic         rec_ready = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          irq_error;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  ffd_top dut (.*);

  always #(PERIOD / 2) clk_core = ~clk_core;
  always #(PERIOD / 2) clk_apb = ~clk_apb;

  // Walking one with a gap that grows by one after each one, then the same walking zero,
  // then a toggle on every cycle. The gaps never repeat, so a chain of another length
  // cannot match the pattern at any lag, and the first gap differs from chain to chain.
  bit stimulus [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];

  function automatic void build_patterns();
    foreach (stimulus[chain]) begin
      int length = LENGTH[chain];
      int next_one = 0;
      int gap = chain + 1;
      for (int index = 0; index < CYCLES; index++) begin
        bit one = 1'b0;
        if (index < 2 * length) begin
          one = (index % length) == next_one;
          if (one) begin
            next_one += gap;
            gap++;
          end
          if (index == length - 1) begin
            next_one = 0;
            gap = chain + 1;
          end
          stimulus[chain][index] = index < length ? one : !one;
        end else begin
          stimulus[chain][index] = index % 2;
        end
      end
    end
  endfunction

  // The bit seen after rising edge `cycle` was shifted in `length` edges before, and each
  // flop inverts it once.
  function automatic logic expected(int chain, int cycle, int length, bit inverted);
    int index = cycle + 1 - length;
    if (index < 0) return 1'bx;
    return stimulus[chain][index] ^ inverted;
  endfunction

  // the chain length and inversion that explain what came out, for the report
  function automatic string fitted_length(int chain);
    for (int length = 1; length < CYCLES - LENGTH[chain]; length++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        bit fits = 1'b1;
        for (int cycle = length - 1; cycle < CYCLES && fits; cycle++) begin
          fits = observed[chain][cycle] === expected(chain, cycle, length, inverted);
        end
        if (fits) return $sformatf("%0d flops, inverted=%0d", length, inverted);
      end
    end
    return "no length fits";
  endfunction

  initial begin
    automatic int failed = 0;
    int mismatches [CHAINS];
    int unknown [CHAINS];

    if (CHAINS != $bits(scan_out)) begin
      $error("scan-sim: the chain table has %0d chains for %0d scan outputs", CHAINS, $bits(scan_out));
      failed++;
    end
    build_patterns();

    // shift: drive on the falling edge, read what the rising edge brought
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      foreach (stimulus[chain]) scan_in[chain] = stimulus[chain][cycle];
      @(negedge clk_core);
      foreach (observed[chain]) observed[chain][cycle] = scan_out[chain];
    end

    // compare from the first bit that has passed the whole chain
    $display("%5s %8s %7s %8s %8s %10s %8s  %s", "chain", "clock", "length", "inverted", "checked",
             "mismatches", "unknown", "result");
    foreach (observed[chain]) begin
      automatic int checked = 0;
      automatic int reported = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      if (LENGTH[chain] < 1) begin
        $error("scan-sim: chain %0d has no length in the chain table", chain);
        failed++;
        continue;
      end
      for (int cycle = LENGTH[chain] - 1; cycle < CYCLES; cycle++) begin
        automatic logic want = expected(chain, cycle, LENGTH[chain], INVERTED[chain]);
        automatic logic seen = observed[chain][cycle];
        checked++;
        if ($isunknown(seen)) unknown[chain]++;
        else if (seen !== want) mismatches[chain]++;
        if (seen !== want && reported < REPORTED) begin
          $display("scan-sim: chain %0d, cycle %0d: scan_out %b, expected %b (bit %0d shifted in)",
                   chain, cycle, seen, want, cycle + 1 - LENGTH[chain]);
          reported++;
        end
      end
      $display("%5d %8s %7d %8d %8d %10d %8d  %s", chain, CLOCK[chain], LENGTH[chain], INVERTED[chain],
               checked, mismatches[chain], unknown[chain],
               mismatches[chain] || unknown[chain] ? "FAIL" : "pass");
      if (mismatches[chain] || unknown[chain]) begin
        $display("scan-sim: chain %0d behaves as %s", chain, fitted_length(chain));
        failed++;
      end
    end

    if (failed) begin
      $error("scan-sim: %0d of %0d chains failed", failed, CHAINS);
    end else begin
      $display("scan-sim: all %0d chains passed, %0d shift cycles", CHAINS, CYCLES);
    end
    $finish;
  end

endmodule
