// Index bounds of the RTL's array reads, bound into the design for tb/run_bounds.py
//
// Synthesis and the equivalence check take a read past the end of an array as
// any value, so each index that can reach past an end in its width is checked
// here to stay in range. Sign-off refuses a bind in its own bench files, so
// these checkers run in a build of their own.

// window queue: DEPTH entries behind 3-bit indices
module ffd_queue_bounds #(
  parameter int DEPTH = 7
) (
  input logic       clk,
  input logic       rst,
  input logic [2:0] read_index,
  input logic [2:0] write_index,
  input logic [2:0] second,
  input logic [2:0] third,
  input logic [2:0] start_head,
  input logic [2:0] start_tail,
  input logic       header_valid,
  input logic [2:0] header_entry
);

  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1) reset_seen = 1'b1;
    else if (reset_seen) begin
      if (!(read_index < DEPTH && second < DEPTH && third < DEPTH))
        $error("queue read past entry %0d: read_index %0d, second %0d, third %0d", DEPTH - 1, read_index, second, third);
      if (!(write_index < DEPTH && start_tail < DEPTH))
        $error("queue write index past entry %0d: write_index %0d, start_tail %0d", DEPTH - 1, write_index, start_tail);
      if (!(start_head < DEPTH)) $error("message start read past entry %0d: start_head %0d", DEPTH - 1, start_head);
      if (header_valid && !(header_entry < DEPTH))
        $error("header read past entry %0d: start_q[%0d] is %0d", DEPTH - 1, start_head, header_entry);
    end
  end

endmodule

bind ffd_front_queue ffd_queue_bounds #(.DEPTH(DEPTH)) u_bounds (
  .clk          (clk),
  .rst          (rst),
  .read_index   (read_index),
  .write_index  (write_index),
  .second       (second),
  .third        (third),
  .start_head   (start_head),
  .start_tail   (start_tail),
  .header_valid (header_valid),
  .header_entry (start_q[start_head])
);

// descriptor row buffer: three rows behind 2-bit pointers, and the presence map
module ffd_desc_bounds (
  input logic       clk,
  input logic       rst,
  input logic [1:0] read_ptr,
  input logic [1:0] write_ptr,
  input logic       transfer,
  input logic [2:0] uses_before [8]
);

  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1) reset_seen = 1'b1;
    else if (reset_seen) begin
      if (!(read_ptr <= 2'd2 && write_ptr <= 2'd2))
        $error("row buffer pointer past row 2: read_ptr %0d, write_ptr %0d", read_ptr, write_ptr);
      // uses_before[j] counts j one-bit terms, so map[uses_before[j]] stays within map[j:0]
      if (transfer) begin
        for (int j = 0; j < 8; j++) begin
          if (!(uses_before[j] <= 3'(j))) $error("presence bit of column %0d read at %0d", j, uses_before[j]);
        end
      end
    end
  end

endmodule

bind ffd_front_desc ffd_desc_bounds u_bounds (
  .clk         (clk),
  .rst         (rst),
  .read_ptr    (read_ptr),
  .write_ptr   (write_ptr),
  .transfer    (transfer),
  .uses_before (uses_before)
);

// sequencer: descriptor slots of two rows, string lanes and fields of window b
module ffd_issue_bounds #(
  parameter int LANES = 8
) (
  input logic             clk,
  input logic             rst,
  input logic             adv,
  input logic [2:0]       offset,
  input logic [LANES-1:0] text_before,
  input logic [LANES-1:0] issued,
  input logic [LANES-1:0] have,
  input logic [LANES-1:0] in_a,
  input logic [4:0]       index_b [LANES]
);

  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1) reset_seen = 1'b1;
    else if (reset_seen) begin
      // slot i reads row0 column offset + i below 8 and row1 column offset + i - 8 above
      if (!(int'(offset) + LANES - 1 - 8 < 8)) $error("slot %0d reads past row1 at offset %0d", LANES - 1, offset);
      // a lane takes its source slot one below only when a string lies below it
      if (text_before[0]) $error("lane 0 takes a string's second half");
      // While window a is the head, every group starts at a field no later than
      // the first field of window b, so slot i takes at most field i of b. Bits
      // 3 and 4 of index_b are then 0 wherever the straddle compare is used.
      if (adv) begin
        for (int i = 0; i < LANES; i++) begin
          if (issued[i] && have[i] && !in_a[i] && !(index_b[i] <= 5'(i)))
            $error("slot %0d takes field %0d of window b", i, index_b[i]);
        end
      end
    end
  end

endmodule

bind ffd_front_issue ffd_issue_bounds #(.LANES(LANES)) u_bounds (
  .clk         (clk),
  .rst         (rst),
  .adv         (adv),
  .offset      (offset),
  .text_before (text_before),
  .issued      (issued),
  .have        (have),
  .in_a        (in_a),
  .index_b     (index_b)
);

// lane byte select: ten 7-bit groups out of a block of 34 bytes
module ffd_extract_bounds (
  input logic       clk,
  input logic       rst,
  input logic       lane_valid,
  input logic [4:0] fine_offset
);

  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1) reset_seen = 1'b1;
    else if (reset_seen && lane_valid && !(fine_offset <= 5'd24))
      $error("lane reads block bytes %0d to %0d, past byte 33", fine_offset, fine_offset + 9);
  end

endmodule

bind ffd_back_extract ffd_extract_bounds u_bounds (
  .clk         (clk),
  .rst         (rst),
  .lane_valid  (lane_valid),
  .fine_offset (fine_offset)
);

// APB slave: the request toggle's process has no final else, which leaves an x
// default that its load enable never selects
module ffd_apb_bounds (
  input logic clk,
  input logic rst,
  input logic req_toggle
);

  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1) reset_seen = 1'b1;
    else if (reset_seen && $isunknown(req_toggle)) $error("req_toggle unknown after the APB reset");
  end

endmodule

bind ffd_apb_slave ffd_apb_bounds u_bounds (
  .clk        (clk),
  .rst        (rst),
  .req_toggle (req_toggle)
);
