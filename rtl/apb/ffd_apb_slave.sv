// APB slave in clk_apb. Each access is held in registers here and passed to
// the register file in clk_core by flipping req_toggle. The answer is taken
// once the synchronized ack_toggle matches again. While the handshake reset is
// active, accesses complete at once with pslverr, and the toggles stay at 0.
module ffd_apb_slave (
  input  logic        clk,
  input  logic        rst,
  input  logic        peer_rst,
  input  logic        scan_en,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        req_toggle,
  output logic [9:0]  req_word,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,

  input  logic        irq_core,
  output logic        irq_error
);

  logic handshake_rst;
  logic ack_seen;
  logic irq_seen;
  logic pending;
  logic start;
  logic launch;
  logic refuse;
  logic answered;
  logic complete;
  logic request_clk;
  logic read_clk;

  // Handshake reset and synchronizers
  // Five cycles after the synchronized resets fall is seven after the raw
  // release, which keeps this side in reset until the core side is out of it.
  ffd_reset_stretch #(.CYCLES(5)) u_handshake_reset (
    .clk   (clk),
    .rst_a (rst),
    .rst_b (peer_rst),
    .rst   (handshake_rst)
  );

  ffd_sync_clear #(.WIDTH(1)) u_ack_sync (
    .clk   (clk),
    .clear (handshake_rst),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  ffd_sync #(.WIDTH(1)) u_irq_sync (
    .clk (clk),
    .d   (irq_core),
    .q   (irq_seen)
  );

  // Access control
  // A transfer is taken in its setup phase, or in its access phase when the
  // setup phase fell in the APB reset. The cycle with pready ends it.
  assign start = psel & ~pending & ~(penable & pready);
  assign launch = start & ~handshake_rst;
  assign refuse = handshake_rst & (start | pending);
  assign answered = ~handshake_rst & pending & (ack_seen == req_toggle);
  assign complete = refuse | answered;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pending <= launch | (pending & ~complete);
      pready <= complete;
      if (complete) begin
        pslverr <= answered ? ack_error : 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      req_toggle <= 1'b0;
    end else if (launch) begin
      req_toggle <= ~req_toggle;
    end
  end

  // Request held for the core side
  ffd_clock_gate u_request_gate (
    .clk     (clk),
    .enable  (launch | rst),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (launch) begin
      req_word <= paddr[11:2];
      req_write <= pwrite;
      req_wdata <= pwdata;
    end
  end

  // Read data
  ffd_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (complete | rst),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (answered) begin
      prdata <= ack_rdata;
    end else begin
      prdata <= '0;
    end
  end

  // Error interrupt
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_error <= 1'b0;
    end else begin
      irq_error <= irq_seen;
    end
  end

endmodule
