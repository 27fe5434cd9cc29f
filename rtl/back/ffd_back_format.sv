// Record formatter, output skid buffer and pipeline stall
//
// The output register drives rec_* and holds while rec_valid is high and
// rec_ready low. The stall adv is itself a register, so after the output stops
// taking records the pipeline can still hand over two groups, and these wait in
// a two-entry skid buffer. adv falls when the output register, the skid buffer
// and this cycle's group together leave no room for one more group.
module ffd_back_format #(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  output logic                    adv,
  input  logic [LANES-1:0]        wbk_valid,
  input  logic [15:0]             wbk_template,
  input  logic [LANES-1:0][63:0]  wbk_value,
  input  logic [LANES-1:0][5:0]   wbk_slot,
  input  logic [LANES-1:0]        wbk_null,
  input  logic [LANES-1:0]        wbk_string,
  input  logic [LANES-1:0]        wbk_last,
  input  logic [LANES-1:0]        wbk_error,
  output logic [96*LANES-1:0]     rec_data,
  output logic [LANES-1:0]        rec_mask,
  output logic                    rec_valid,
  input  logic                    rec_ready
);

  import ffd_pkg::*;

  // a lane's record without the template, with its mask bit on top
  localparam int FIELD_BITS = 75;
  localparam int SLOT_LSB = 64;
  localparam int NULL_BIT = 70;
  localparam int STRING_BIT = 71;
  localparam int LAST_BIT = 72;
  localparam int ERROR_BIT = 73;
  localparam int MASK_BIT = 74;

  logic push;
  logic output_valid;
  logic output_load;
  logic skid_nonempty;
  logic take_skid;
  logic to_skid;
  logic [1:0] skid_valid;
  logic skid_write;
  logic skid_read;
  logic [2:0] occupancy;
  logic [LANES-1:0][FIELD_BITS-1:0] incoming;
  logic [1:0][LANES-1:0][FIELD_BITS-1:0] skid_fields;
  logic [1:0][15:0] skid_template;
  logic [LANES-1:0][FIELD_BITS-1:0] next_fields;
  logic [15:0] next_template;
  logic output_data_load;

  // records of the group at write-back
  // Null and error records carry the value 0, which the operator leaves to be
  // cleared here.
  for (genvar l = 0; l < LANES; l++) begin : g_incoming
    assign incoming[l][63:0] = (wbk_null[l] | wbk_error[l]) ? 64'd0 : wbk_value[l];
    assign incoming[l][SLOT_LSB +: 6] = wbk_slot[l];
    assign incoming[l][NULL_BIT] = wbk_null[l];
    assign incoming[l][STRING_BIT] = wbk_string[l];
    assign incoming[l][LAST_BIT] = wbk_last[l];
    assign incoming[l][ERROR_BIT] = wbk_error[l];
    assign incoming[l][MASK_BIT] = wbk_valid[l];
  end

  // flow control
  assign push = adv & |wbk_valid;
  assign output_load = ~output_valid | rec_ready;
  assign skid_nonempty = |skid_valid;
  assign take_skid = output_load & skid_nonempty;
  assign to_skid = push & ~(output_load & ~skid_nonempty);
  assign output_data_load = output_load & (skid_nonempty | push);

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
      skid_valid <= 2'b00;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
    end else begin
      if (output_load) begin
        output_valid <= skid_nonempty | push;
      end
      if (take_skid) begin
        skid_valid[skid_read] <= 1'b0;
        skid_read <= ~skid_read;
      end
      if (to_skid) begin
        skid_valid[skid_write] <= 1'b1;
        skid_write <= ~skid_write;
      end
    end
  end

  // The valid register only clears on the edge after the core reset takes
  // hold, so the reset itself closes the port for that cycle.
  assign rec_valid = output_valid & ~rst;

  // stall
  assign occupancy = 3'(output_valid) + 3'(skid_valid[0]) + 3'(skid_valid[1]) + 3'(push);

  always_ff @(posedge clk) begin
    adv <= ~rst & (occupancy <= 3'd2);
  end

  // skid buffer
  // An entry takes the group whenever the write pointer is on it. Only the
  // valid bits and pointers depend on rec_ready.
  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic entry_load;
    logic template_gclk;

    assign entry_load = push & (skid_write == e[0]);

    ffd_clock_gate u_template_gate (
      .clk     (clk),
      .enable  (entry_load | rst),
      .scan_en (scan_en),
      .gclk    (template_gclk)
    );

    logic [15:0] entry_template;

    always_ff @(posedge template_gclk) begin
      entry_template <= wbk_template;
    end

    assign skid_template[e] = entry_template;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic [FIELD_BITS-1:0] entry_fields;
      logic lane_gclk;

      ffd_clock_gate u_gate (
        .clk     (clk),
        .enable  (entry_load | rst),
        .scan_en (scan_en),
        .gclk    (lane_gclk)
      );

      always_ff @(posedge lane_gclk) begin
        entry_fields <= incoming[l];
      end

      assign skid_fields[e][l] = entry_fields;
    end
  end

  // output register
  assign next_fields = skid_nonempty ? skid_fields[skid_read] : incoming;
  assign next_template = skid_nonempty ? skid_template[skid_read] : wbk_template;

  for (genvar l = 0; l < LANES; l++) begin : g_output
    logic [REC_ERROR_BIT:0] next_record;
    logic [REC_ERROR_BIT:0] output_record;
    logic output_mask;
    logic lane_gclk;

    assign next_record[REC_VALUE_LSB +: 64] = next_fields[l][63:0];
    assign next_record[REC_TEMPLATE_LSB +: 16] = next_template;
    assign next_record[REC_SLOT_LSB +: 6] = next_fields[l][SLOT_LSB +: 6];
    assign next_record[REC_NULL_BIT] = next_fields[l][NULL_BIT];
    assign next_record[REC_STRING_BIT] = next_fields[l][STRING_BIT];
    assign next_record[REC_LAST_BIT] = next_fields[l][LAST_BIT];
    assign next_record[REC_ERROR_BIT] = next_fields[l][ERROR_BIT];

    ffd_clock_gate u_gate (
      .clk     (clk),
      .enable  (output_data_load | rst),
      .scan_en (scan_en),
      .gclk    (lane_gclk)
    );

    always_ff @(posedge lane_gclk) begin
      output_record <= next_record;
      output_mask <= next_fields[l][MASK_BIT];
    end

    assign rec_mask[l] = output_mask;
    assign rec_data[96*l +: 96] = {(REC_BITS - REC_ERROR_BIT - 1)'(0), output_record};
  end

endmodule
