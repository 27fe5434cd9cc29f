// Reset synchronizer, active-low input to active-high output
module ffd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic released;

  // The raw input only feeds the synchronizer chain, so the inversion
  // comes after the last stage.
  ffd_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (released)
  );

  assign rst = ~released;

endmodule
