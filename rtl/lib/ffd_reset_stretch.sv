// Handshake reset: either synchronized reset, held for CYCLES after both fall
module ffd_reset_stretch #(
  parameter int CYCLES = 16
) (
  input  logic clk,
  input  logic rst_a,
  input  logic rst_b,
  output logic rst
);

  localparam int WIDTH = $clog2(CYCLES);

  logic [WIDTH-1:0] count;
  logic hold;

  always_ff @(posedge clk) begin
    if (rst_a || rst_b) begin
      count <= WIDTH'(CYCLES - 1);
      hold <= 1'b1;
    end else begin
      if (count != '0) begin
        count <= count - 1'b1;
      end
      hold <= (count != '0);
    end
  end

  // The inputs come straight from synchronizer flops and the output is not
  // registered again. The extra cycle would let a toggle cleared by the other
  // side's reset be taken as an answer before this reset is seen.
  assign rst = rst_a | rst_b | hold;

endmodule
