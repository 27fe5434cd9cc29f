// Empty flags of one integer bank, read and written in step with the bank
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
  logic gclk;

  ffd_clock_gate u_gate (
    .clk     (clk),
    .enable  (wen | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (wen) begin
      flags[waddr] <= wempty;
    end
  end

  // like the bank, the read takes the old flag when the same edge writes it
  always_ff @(posedge clk) begin
    if (ren) begin
      rempty <= flags[raddr];
    end
  end

endmodule
