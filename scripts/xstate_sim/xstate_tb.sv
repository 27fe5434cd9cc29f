// Start of the placed netlist from unknown flops and memories, with the control outputs checked for x after reset
`timescale 1ns / 1ps

module xstate_tb;

  localparam realtime CORE_PERIOD = 1ns;
  localparam realtime APB_PERIOD = 10ns;
  localparam realtime APB_PHASE = 0.3ns;
  localparam int RESET_APB_CYCLES = 8;
  localparam int IDLE_CORE_CYCLES = 200;
  localparam int REPORTED = 5;

  // The resets are asserted from time 0. Checks start this many cycles of the output's own
  // clock later (two synchronizer stages, the register that the reset clears and a spare
  // cycle) and go on to the end, through the release of the resets.
  localparam int SETTLE_CYCLES = 4;

  logic         clk_core = 1'b0;
  logic         clk_apb = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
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
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  ffd_top dut (.*);

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  initial begin
    #APB_PHASE;
    forever #(APB_PERIOD / 2) clk_apb = ~clk_apb;
  end

  // checks of each clock's outputs
  localparam int OUTPUTS = 6;
  localparam string NAME [OUTPUTS] = '{"s_axis_tready", "rec_valid", "rec_mask", "apb_pready", "apb_pslverr",
                                       "irq_error"};
  int core_cycles = 0;
  int apb_cycles = 0;
  int failures [OUTPUTS] = '{default: 0};
  realtime last_unknown [OUTPUTS] = '{default: -1.0};

  function automatic void check(int output_index, logic [7:0] value, int width, int cycle);
    string bits;
    if (!$isunknown(value)) return;
    last_unknown[output_index] = $realtime;
    if (cycle < SETTLE_CYCLES) return;
    if (failures[output_index] < REPORTED) begin
      bits = $sformatf("%b", value);
      $display("xstate-sim: %.1f ns: %s is %s in cycle %0d of its clock", $realtime, NAME[output_index],
               bits.substr(8 - width, 7), cycle);
    end
    failures[output_index]++;
  endfunction

  always @(negedge clk_core) begin
    core_cycles++;
    check(0, 8'(s_axis_tready), 1, core_cycles);
    check(1, 8'(rec_valid), 1, core_cycles);
    check(2, rec_mask, 8, core_cycles);
  end

  always @(negedge clk_apb) begin
    apb_cycles++;
    check(3, 8'(apb_pready), 1, apb_cycles);
    check(4, 8'(apb_pslverr), 1, apb_cycles);
    check(5, 8'(irq_error), 1, apb_cycles);
  end

  initial begin
    automatic int failed = 0;

    // Every flop starts unknown, so each chain's last flop shows x on its scan_out.
    #(CORE_PERIOD / 4);
    if (scan_out !== 'x) begin
      $error("xstate-sim: scan_out is %b before the first clock, so the flops did not start at x", scan_out);
      failed++;
    end

    // both resets over the same APB cycles, then idle
    repeat (RESET_APB_CYCLES) @(posedge clk_apb);
    @(negedge clk_apb);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    $display("xstate-sim: %.1f ns: resets released after %0d rising edges of clk_apb", $realtime, RESET_APB_CYCLES);
    repeat (IDLE_CORE_CYCLES) @(negedge clk_core);

    $display("%14s %12s %9s  %s", "output", "last x (ns)", "failures", "result");
    foreach (NAME[index]) begin
      automatic string seen = last_unknown[index] < 0 ? "never" : $sformatf("%.1f", last_unknown[index]);
      $display("%14s %12s %9d  %s", NAME[index], seen, failures[index], failures[index] ? "FAIL" : "pass");
      if (failures[index]) failed++;
    end
    if (failed) begin
      $error("xstate-sim: %0d of the checks failed", failed);
    end else begin
      $display("xstate-sim: no control output was x or z from cycle %0d of its clock to %0d core cycles %s",
               SETTLE_CYCLES, IDLE_CORE_CYCLES, "after the resets were released");
    end
    $finish;
  end

endmodule
