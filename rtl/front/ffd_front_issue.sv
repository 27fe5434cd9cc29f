// Template sequencer, issue stage
//
// Each cycle the next LANES descriptors of the message are lined up from the
// two oldest buffered rows and cut at the first one that can't go in this
// group: a field that hasn't arrived, a second descriptor on one dictionary
// bank, or a lane short for a string. Every descriptor already carries the
// message number of the field it takes, so a lane finds its field in the two
// oldest windows by comparing that number with the windows' field ranges.
// The loop state is only the descriptor offset in the row, the buffer and
// queue heads, and the discarding state that drops a message's surplus windows.
module ffd_front_issue
  import ffd_pkg::*;
  import ffd_front_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     adv,
  input  row_t                     row0,
  input  row_t                     row1,
  input  logic                     row0_valid,
  input  logic                     row1_valid,
  output logic [1:0]               row_consume,
  input  logic                     a_valid,
  input  logic                     b_valid,
  input  logic                     c_valid,
  input  logic [255:0]             a_data,
  input  logic [255:0]             b_data,
  input  field_t [31:0]            a_fields,
  input  field_t [31:0]            b_fields,
  input  window_t                  a_window,
  input  window_t                  b_window,
  input  window_t                  c_window,
  output logic [1:0]               pop,
  output logic                     grp_valid,
  output logic [15:0]              grp_template,
  output logic [511:0]             grp_bytes,
  output lane_issue_t [LANES-1:0]  grp_lane,
  output logic                     discarding,
  output logic [6:0]               next_field,
  output logic                     group_valid,
  output logic                     group_full,
  output logic                     group_end,
  output logic                     group_text,
  output logic [3:0]               group_fields,
  output logic                     missing_event,
  output logic                     long_event,
  output logic                     surplus_event
);

  logic             control_clk;
  logic             group_clk;

  logic [2:0]       offset;

  logic             drop_head;
  logic             active;
  logic             same;
  logic [6:0]       visible;
  logic             end_seen;

  desc_t            slot [LANES];
  logic [LANES-1:0] usable;
  logic [LANES-1:0] text_before;
  logic [LANES-1:0] have;
  logic [LANES-1:0] waits;
  logic [LANES-1:0] missing;
  logic [LANES-1:0] clash;
  logic [LANES-1:0] crowd;
  logic [LANES-1:0] text_slots;
  logic [LANES-1:0] cut;
  logic [LANES-1:0] issued;
  logic [LANES-1:0] final_slot;
  logic [LANES-1:0] in_a;
  logic [4:0]       index_a [LANES];
  logic [4:0]       index_b [LANES];
  field_t           field_a [LANES];
  field_t           field_b [LANES];
  logic [5:0]       start [LANES];
  logic [3:0]       size [LANES];
  logic [LANES-1:0] long_field;
  logic [LANES-1:0] too_long;
  logic [LANES-1:0] error;

  lane_issue_t [LANES-1:0] lane;
  logic [3:0]       taken;
  logic [3:0]       fields_taken;
  logic [3:0]       offset_sum;
  logic             crowded;
  logic             message_done;
  logic [6:0]       after;
  logic [7:0]       need_a;
  logic [7:0]       need_b;
  logic             hold_a;
  logic             hold_b;
  logic             pop_a;
  logic             pop_b;
  logic [1:0]       pop_next;
  logic             discarding_next;
  logic             surplus;

  // the head of the queue
  assign drop_head = a_valid & a_window.drop;
  assign active = row0_valid & ~discarding & ~drop_head;
  assign same = a_valid & b_valid & ~a_window.last;
  assign visible = same ? b_window.limit : a_window.limit;
  assign end_seen = a_valid & (a_window.last | (same & b_window.last));

  // next descriptors in order
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (int'(offset) + i < 8) begin
        slot[i] = row0.desc[int'(offset) + i];
        usable[i] = slot[i].valid;
      end else begin
        slot[i] = row1.desc[int'(offset) + i - 8];
        usable[i] = slot[i].valid & row1_valid & ~row0.last_row;
      end
    end
  end

  // cut at the first descriptor that can't issue now
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      text_slots[i] = slot[i].text;
      text_before[i] = 1'b0;
      for (int m = 0; m < i; m++) begin
        text_before[i] = text_before[i] | slot[m].text;
      end
      have[i] = a_valid & (slot[i].field < visible);
      waits[i] = slot[i].consume & ~have[i] & ~end_seen;
      missing[i] = slot[i].consume & ~have[i] & end_seen;
      clash[i] = (slot[i].conflict != 4'd0) & (slot[i].conflict <= 4'(i));
      crowd[i] = (slot[i].text & text_before[i]) | ((slot[i].text | text_before[i]) & (i == LANES - 1));
      cut[i] = ~active | ~usable[i] | waits[i] | clash[i] | crowd[i];
    end
    issued[0] = ~cut[0];
    for (int i = 1; i < LANES; i++) begin
      issued[i] = issued[i - 1] & ~cut[i];
    end
    for (int i = 0; i < LANES - 1; i++) begin
      final_slot[i] = issued[i] & ~issued[i + 1];
    end
    final_slot[LANES - 1] = issued[LANES - 1];
  end

  // field of each descriptor in the two oldest windows
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      in_a[i] = slot[i].field < a_window.limit;
      index_a[i] = 5'(slot[i].field - a_window.base);
      index_b[i] = 5'(slot[i].field - b_window.base);
      field_a[i] = a_fields[index_a[i]];
      field_b[i] = b_fields[index_b[i]];
      if (in_a[i]) begin
        start[i] = {1'b0, field_a[i].start};
        size[i] = field_a[i].size;
        long_field[i] = field_a[i].long;
      end else begin
        start[i] = {~(b_window.straddle & (index_b[i] == 5'd0)), field_b[i].start};
        size[i] = field_b[i].size;
        long_field[i] = field_b[i].long;
      end
      too_long[i] = slot[i].consume & have[i] & (long_field[i] | (~slot[i].text & (size[i] >= 4'd10)));
      error[i] = missing[i] | too_long[i];
    end
  end

  // lanes, a string taking two
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      int source;
      source = (l > 0 && text_before[l]) ? l - 1 : l;
      lane[l].valid = issued[source];
      lane[l].ftype = slot[source].ftype;
      lane[l].op = slot[source].op;
      lane[l].nullable = slot[source].nullable;
      lane[l].bank = slot[source].bank;
      lane[l].entry = slot[source].entry;
      lane[l].present = slot[source].present;
      lane[l].start = start[source];
      lane[l].length = {1'b0, size[source]} + 5'd1;
      lane[l].string_high = (l > 0) && text_before[l] && slot[source].text;
      lane[l].slot = slot[source].slot;
      lane[l].last = slot[source].last & (~slot[source].text | lane[l].string_high);
      lane[l].error = error[source];
    end
  end

  // where the group ends
  always_comb begin
    taken = '0;
    fields_taken = '0;
    message_done = 1'b0;
    after = slot[0].field;
    for (int i = 0; i < LANES; i++) begin
      taken = taken + {3'd0, issued[i]};
      fields_taken = fields_taken + {3'd0, issued[i] & slot[i].consume & have[i]};
      message_done = message_done | (issued[i] & slot[i].last);
      if (final_slot[i]) begin
        after = slot[i].field + {6'd0, slot[i].consume};
      end
    end
  end

  assign offset_sum = {1'b0, offset} + taken;

  // a group that a string ends early is as full as the lanes allow
  always_comb begin
    crowded = 1'b0;
    for (int i = 1; i < LANES; i++) begin
      crowded = crowded | (issued[i - 1] & ~issued[i] & crowd[i]);
    end
  end

  // windows leave once every field with bytes in them has issued
  assign need_a = {1'b0, a_window.limit} + {7'd0, a_window.carry_out & b_valid & b_window.keep_prev};
  assign need_b = {1'b0, b_window.limit} + {7'd0, b_window.carry_out & c_valid & c_window.keep_prev};
  assign hold_a = a_window.carry_out & ~b_valid;
  assign hold_b = b_window.carry_out & ~c_valid;
  assign pop_a = a_valid & ~a_window.last & ~hold_a & ({1'b0, after} >= need_a);
  assign pop_b = pop_a & same & ~b_window.last & ~hold_b & ({1'b0, after} >= need_b);

  always_comb begin
    pop_next = 2'd0;
    discarding_next = discarding;
    surplus = 1'b0;
    if (discarding) begin
      pop_next = {1'b0, a_valid};
      discarding_next = ~(a_valid & a_window.last);
      surplus = a_valid & a_window.has_fields;
    end else if (drop_head) begin
      pop_next = 2'd1;
    end else if (active & message_done) begin
      pop_next = {1'b0, a_valid} + {1'b0, same};
      discarding_next = ~end_seen;
      surplus = a_valid & (after < visible);
    end else if (active) begin
      pop_next = {1'b0, pop_a} + {1'b0, pop_b};
    end
  end

  assign pop = adv ? pop_next : 2'd0;
  // the last group of a message can end in the second row
  always_comb begin
    row_consume = 2'd0;
    if (adv & active & (message_done | offset_sum[3])) begin
      row_consume = (message_done & offset_sum[3] & (offset_sum[2:0] != 3'd0)) ? 2'd2 : 2'd1;
    end
  end
  // descriptors of each group, for the admission's rate
  assign group_valid = adv & issued[0];
  assign group_full = (taken == 4'(LANES)) | crowded;
  assign group_end = message_done;
  // a string among the next LANES descriptors, which the next groups may be cut at
  assign group_text = |(usable & text_slots);
  assign group_fields = taken;
  assign missing_event = adv & (|(issued & missing));
  assign long_event = adv & (|(issued & too_long));
  assign surplus_event = adv & surplus;

  // loop state
  ffd_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (adv | rst),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      offset <= 3'd0;
      discarding <= 1'b0;
      grp_valid <= 1'b0;
    end else begin
      offset <= message_done ? 3'd0 : offset_sum[2:0];
      discarding <= discarding_next;
      grp_valid <= issued[0];
    end
  end

  // fields of the head window already issued, for the admission. It holds
  // while no group issues, because slot 0 is stale without a valid row.
  always_ff @(posedge control_clk) begin
    if (rst) begin
      next_field <= 7'd0;
    end else if (message_done) begin
      next_field <= 7'd0;
    end else if (issued[0]) begin
      next_field <= after;
    end
  end

  // group register
  ffd_clock_gate u_group_gate (
    .clk     (clk),
    .enable  ((adv & issued[0]) | rst),
    .scan_en (scan_en),
    .gclk    (group_clk)
  );

  always_ff @(posedge group_clk) begin
    grp_template <= row0.template_id;
    grp_bytes <= {b_data, a_data};
    grp_lane <= lane;
  end

endmodule
