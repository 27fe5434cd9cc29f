// Empty flags of one integer bank, read and written in step with the bank
//
// Like the bank, a read gives the flag in the cycle after its edge and holds it
// until the next read. The address is registered first and the 128:1 select
// comes after it, beside the bank's own access time. Writes reach the flags one
// cycle late, so that in the cycle after a read the flags still hold what they
// held before the read edge, as the bank returns the old word when one edge
// reads and writes the same entry.
module ffd_back_empty_flags (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       ren,
  input  logic [6:0] raddr,
  output logic       rempty,
  input  logic       wen,
  input  logic [6:0] waddr,
  input  logic       wempty
);

  logic [127:0] flags;
  logic write_pending;
  logic [6:0] write_address;
  logic write_empty;
  logic read_fresh;
  logic [6:0] read_address;
  logic read_flag;
  logic held_flag;
  logic flags_gclk;
  logic held_gclk;

  // Requests are registered every cycle. Only the first cycle after a read
  // selects from read_address, so it need not hold.
  always_ff @(posedge clk) begin
    write_pending <= wen;
    write_address <= waddr;
    write_empty <= wempty;
    read_fresh <= ren;
    read_address <= raddr;
  end

  // writes, one cycle late
  ffd_clock_gate u_flags_gate (
    .clk     (clk),
    .enable  (write_pending | rst),
    .scan_en (scan_en),
    .gclk    (flags_gclk)
  );

  always_ff @(posedge flags_gclk) begin
    if (write_pending) begin
      flags[write_address] <= write_empty;
    end
  end

  // reads
  assign read_flag = flags[read_address];

  // the flag as read, kept from the second cycle on
  ffd_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (read_fresh | rst),
    .scan_en (scan_en),
    .gclk    (held_gclk)
  );

  always_ff @(posedge held_gclk) begin
    held_flag <= read_flag;
  end

  assign rempty = read_fresh ? read_flag : held_flag;

endmodule
