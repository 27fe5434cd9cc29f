// Window queue and s_axis_tready admission
//
// Windows wait here between the locator and the sequencer, in a ring that is
// written once per window and read at its two oldest entries. tready is
// registered and rises only while the ring has room for every window that can
// still arrive, and while the work accepted and not yet issued stays within
// three groups at the rate of the templates in flight. That work is counted in
// descriptors: the stop bits of each window as it arrives, and at a message's
// end the rest of its descriptors up to whole groups, so that a window never
// waits behind more than one group of older fields.
module ffd_front_queue
  import ffd_front_pkg::*;
#(
  parameter int DEPTH = 6,
  parameter int FIELD_CYCLES = 4,
  parameter int FIELD_MARGIN = 8,
  parameter int IDLE_CYCLES = 2,
  parameter int LANES = 8,
  parameter int DEFAULT_RATE = LANES / 2,
  parameter int RATE_ENTRIES = 4
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          in_valid,
  input  logic [5:0]    in_count,
  input  logic          port_accept,
  input  logic          port_last,
  input  logic          port_id_sent,
  input  logic [5:0]    port_count,
  output logic          ready,
  input  logic          write,
  input  logic [255:0]  write_data,
  input  field_t [31:0] write_fields,
  input  window_t       write_window,
  input  header_t       write_header,
  input  logic [5:0]    write_count,
  input  logic          push,
  input  logic [1:0]    pop,
  input  logic          discarding,
  input  logic [6:0]    next_field,
  input  logic          group_valid,
  input  logic          group_full,
  input  logic [3:0]    group_fields,
  input  logic          config_write,
  input  logic          idle,
  output logic          a_valid,
  output logic          b_valid,
  output logic          c_valid,
  output logic [255:0]  a_data,
  output logic [255:0]  b_data,
  output field_t [31:0] a_fields,
  output field_t [31:0] b_fields,
  output window_t       a_window,
  output window_t       b_window,
  output window_t       c_window,
  output logic          header_valid,
  output header_t       header,
  input  logic          header_pop
);

  localparam int PW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  // packed, because each entry has a clock gate of its own
  logic [DEPTH-1:0][255:0]  data_q;
  field_t [DEPTH-1:0][31:0] fields_q;
  window_t [DEPTH-1:0]      window_q;
  header_t [DEPTH-1:0]      header_q;
  logic [DEPTH-1:0][5:0]    count_q;

  logic [PW-1:0] read_index;
  logic [PW-1:0] write_index;
  logic [CW-1:0] used;
  logic [PW-1:0] second;
  logic [PW-1:0] third;
  logic [7:0]    fields;
  logic [7:0]    fields_next;
  logic [6:0]    consumed;
  logic [8:0]    backlog;
  logic [7:0]    limit;
  logic [CW+2:0] windows_next;
  logic [8:0]    excess;
  logic [9:0]    excess_sum;
  logic [9:0]    in_stops;
  logic [9:0]    excess_left;
  logic [7:0]    rate_triple;
  logic [9:0]    port_room;
  logic [3:0]    rate;
  logic [RATE_ENTRIES-1:0]      rate_valid;
  logic [4:0]                   rate_tag [RATE_ENTRIES];
  logic [3:0]                   rate_value [RATE_ENTRIES];
  logic [$clog2(RATE_ENTRIES)-1:0] rate_victim;
  logic [RATE_ENTRIES-1:0]      seq_hit;
  logic [RATE_ENTRIES-1:0]      head_hit;
  logic [RATE_ENTRIES-1:0]      write_hit;
  logic [3:0]                   seq_cached;
  logic [3:0]                   head_cached;
  logic [3:0]                   write_cached;
  logic [4:0]    newest_index;
  logic [4:0]    head_index;
  logic [4:0]    seq_index;
  logic [4:0]    seq_index_q;
  logic          rate_update;
  logic [3:0]    rate_next;
  logic [3:0]    newest_rate;
  logic [3:0]    seq_rate;
  logic [3:0]    head_rate;
  logic [3:0]    write_rate;
  logic          port_first;
  logic          port_first_accept;
  logic          port_last_accept;
  logic          in_first;
  logic          in_close;
  logic [2:0]    close_stage;
  logic          closing;
  logic          close_fast;
  logic          close_slow;
  logic          slow_done;
  logic          header_known;
  logic [5:0]    message_last_desc;
  logic          message_id_sent;
  logic [6:0]    message_groups;
  logic [8:0]    message_total;
  logic [8:0]    message_charged;
  logic [8:0]    charge_raw;
  logic [8:0]    message_descriptors;
  logic [8:0]    unseen_raw;
  logic [8:0]    charged_before;
  logic [8:0]    message_groups_only;
  logic [8:0]    charge_left;
  logic          header_new;
  logic          kept_template;
  logic [1:0]    ids_pending;
  logic          id_written;
  logic          predicted;
  logic          learned_same;
  logic          in_prepaid;
  logic [8:0]    upfront;
  logic [8:0]    prepaid;
  logic          learned_valid;
  logic [4:0]    learned_index;
  logic [8:0]    learned_unseen;
  logic [8:0]    close_charge;
  logic [9:0]    fast_sum;
  logic [9:0]    fast_left;

  logic [PW-1:0] start_q [DEPTH];
  logic [PW-1:0] start_head;
  logic [PW-1:0] start_tail;
  logic [CW-1:0] start_used;

  function automatic logic [PW-1:0] advance(input logic [PW-1:0] index, input logic [1:0] step);
    logic [PW:0] sum;
    sum = {1'b0, index} + {{(PW - 1){1'b0}}, step};
    if (sum >= (PW + 1)'(DEPTH)) begin
      sum = sum - (PW + 1)'(DEPTH);
    end
    return sum[PW-1:0];
  endfunction

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    ffd_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  ((write & (write_index == PW'(e))) | rst),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q[e] <= write_data;
      fields_q[e] <= write_fields;
      window_q[e] <= write_window;
      header_q[e] <= write_header;
      count_q[e] <= write_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_index <= '0;
      write_index <= '0;
      used <= '0;
      fields <= '0;
    end else begin
      read_index <= advance(read_index, pop);
      write_index <= advance(write_index, {1'b0, write});
      used <= used + CW'(write) - CW'(pop);
      fields <= fields_next;
    end
  end

  // oldest windows
  assign second = advance(read_index, 2'd1);
  assign third = advance(read_index, 2'd2);
  assign a_valid = used > CW'(0);
  assign b_valid = used > CW'(1);
  assign c_valid = used > CW'(2);
  assign a_data = data_q[read_index];
  assign b_data = data_q[second];
  assign a_fields = fields_q[read_index];
  assign b_fields = fields_q[second];
  assign a_window = window_q[read_index];
  assign b_window = window_q[second];
  assign c_window = window_q[third];

  // message starts waiting for their descriptors
  always_ff @(posedge clk) begin
    if (push) begin
      start_q[start_tail] <= write_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_head <= '0;
      start_tail <= '0;
      start_used <= '0;
    end else begin
      start_head <= advance(start_head, {1'b0, header_pop});
      start_tail <= advance(start_tail, {1'b0, push});
      start_used <= start_used + CW'(push) - CW'(header_pop);
    end
  end

  assign header_valid = start_used != '0;
  assign header = header_q[start_q[start_head]];

  // Group rate of the last RATE_ENTRIES templates, as the sequencer measured
  // them: the fewest descriptors that a full group of the template took. A
  // group is full when it takes LANES descriptors or a string ends it. A
  // template without an entry is assumed to take DEFAULT_RATE, and every entry
  // is dropped at a configuration write.
  assign head_index = header_q[read_index].table_index;
  assign seq_index = (a_valid & window_q[read_index].first) ? head_index : seq_index_q;
  assign rate_update = group_valid & group_full;

  always_comb begin
    seq_cached = '0;
    head_cached = '0;
    write_cached = '0;
    for (int k = 0; k < RATE_ENTRIES; k++) begin
      seq_hit[k] = rate_valid[k] & (rate_tag[k] == seq_index);
      head_hit[k] = rate_valid[k] & (rate_tag[k] == head_index);
      write_hit[k] = rate_valid[k] & (rate_tag[k] == write_header.table_index);
      seq_cached = seq_cached | (seq_hit[k] ? rate_value[k] : 4'd0);
      head_cached = head_cached | (head_hit[k] ? rate_value[k] : 4'd0);
      write_cached = write_cached | (write_hit[k] ? rate_value[k] : 4'd0);
    end
  end

  assign rate_next = ((|seq_hit) & (seq_cached < group_fields)) ? seq_cached : group_fields;
  assign head_rate = (|head_hit) ? head_cached : 4'(DEFAULT_RATE);
  assign write_rate = (|write_hit) ? write_cached : 4'(DEFAULT_RATE);

  always_ff @(posedge clk) begin
    if (rst | config_write) begin
      rate_valid <= '0;
      rate_victim <= '0;
    end else if (rate_update & ~(|seq_hit)) begin
      rate_valid[rate_victim] <= 1'b1;
      rate_victim <= rate_victim + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < RATE_ENTRIES; k++) begin
      if (rate_update & (seq_hit[k] | (~(|seq_hit) & (rate_victim == k)))) begin
        rate_tag[k] <= seq_index;
        rate_value[k] <= rate_next;
      end
    end
  end

  // The admission drains at the lower rate of the message being issued and
  // the newest message in the queue.
  always_ff @(posedge clk) begin
    if (rst) begin
      seq_index_q <= '0;
      newest_index <= '0;
      seq_rate <= 4'(DEFAULT_RATE);
      newest_rate <= 4'(DEFAULT_RATE);
    end else begin
      seq_index_q <= seq_index;
      if (rate_update & (seq_index == newest_index)) begin
        newest_rate <= rate_next;
      end else if (write & write_window.first & ~write_window.drop) begin
        newest_rate <= write_rate;
      end else if (config_write) begin
        newest_rate <= 4'(DEFAULT_RATE);
      end
      if (write & write_window.first & ~write_window.drop) begin
        newest_index <= write_header.table_index;
      end
      if (rate_update) begin
        seq_rate <= rate_next;
      end else if (a_valid & window_q[read_index].first) begin
        seq_rate <= head_rate;
      end else if (config_write) begin
        seq_rate <= 4'(DEFAULT_RATE);
      end
    end
  end

  assign rate = (newest_rate < seq_rate) ? newest_rate : seq_rate;

  // admission: windows that can still arrive, and fields waiting
  always_comb begin
    fields_next = fields + (write ? {2'b00, write_count} : 8'd0);
    if (pop != 2'd0) begin
      fields_next = fields_next - {2'b00, count_q[read_index]};
    end
    if (pop == 2'd2) begin
      fields_next = fields_next - {2'b00, count_q[second]};
    end
  end

  // fields not yet issued, against a limit scaled by the fields each group takes
  assign consumed = (a_valid & ~window_q[read_index].drop & ~discarding) ? next_field - window_q[read_index].base : 7'd0;
  assign backlog = {1'b0, fields} - {2'b00, consumed} + (write ? {3'b000, write_count} : 9'd0)
                 + (in_valid ? {3'b000, in_count} : 9'd0);
  // While the sequencer waits for a message's first row no field leaves, so
  // the limit is lower then. The margin shrinks with the rate, because a
  // group cut by a string leaves the same fields waiting for longer.
  assign limit = idle ? 8'(rate * 4'(IDLE_CYCLES))
                      : 8'(rate * 4'(FIELD_CYCLES)) + 8'((8'(rate) * 8'(FIELD_MARGIN)) / 8'(LANES));

  assign windows_next = (CW + 3)'(used) - (CW + 3)'(pop) + (CW + 3)'(write) + (CW + 3)'(in_valid)
                      + (CW + 3)'(ready) + (CW + 3)'(1);

  // Stop bits accepted beyond one group a cycle, as if every window reached
  // the sequencer at once. The register trails by the window in the input
  // register, so the port's own count only meets a compare on its way to
  // tready: the window behind waits for two groups at most.
  assign rate_triple = {4'd0, rate, 1'b0} + {5'd0, rate};
  assign in_stops = ~in_valid ? 10'd0 : (in_close & (charge_left > {3'b000, in_count})) ? {1'b0, charge_left} : {4'd0, in_count};
  assign excess_sum = {1'b0, excess} + in_stops + {1'b0, close_charge} + {1'b0, upfront};
  assign excess_left = (excess_sum > {6'd0, rate}) ? excess_sum - {6'd0, rate} : 10'd0;
  assign port_room = {2'b00, rate_triple} - excess_left;

  // A message takes whole groups, and its descriptors that take no bytes
  // (constants, absent fields) issue in groups like the rest. So its last
  // window is charged up to the message's descriptor count rounded up to whole
  // groups, header fields included, which holds off the next message. Where
  // the header is decoded before the last window arrives, tready already
  // allows for the charge. Otherwise the port stays closed until the last
  // window is in the queue and the charge is made from there.
  assign port_first_accept = port_accept & port_first;
  assign id_written = write & write_window.first & write_header.pmap[0];
  assign port_last_accept = port_accept & port_last;
  assign closing = |close_stage;
  assign close_fast = port_last_accept & header_known & ~closing & ~(port_first & port_id_sent);
  assign close_slow = port_last_accept & ~close_fast;
  assign message_groups = 7'((({1'b0, message_last_desc} / 7'(LANES)) + 7'd1) * 7'(LANES));
  assign message_total = {2'b00, message_groups} + {7'd0, message_id_sent} + 9'd1;
  assign message_groups_only = {2'b00, message_groups} + 9'd1;
  assign charged_before = in_first ? 9'd0 : message_charged;
  assign charge_raw = (message_total > charged_before) ? message_total - charged_before : 9'd0;
  // the same without the rounding to whole groups, which only pads the last group
  assign message_descriptors = {3'b000, message_last_desc} + {7'd0, message_id_sent} + 9'd2;
  assign unseen_raw = (message_descriptors > charged_before) ? message_descriptors - charged_before : 9'd0;
  assign charge_left = (charge_raw > prepaid) ? charge_raw - prepaid : 9'd0;
  // the charge left covers the window in the input register and the one on the port
  assign fast_sum = port_first ? excess_sum + {1'b0, message_groups_only} : {1'b0, excess} + {1'b0, charge_left};
  assign fast_left = (fast_sum > {6'd0, rate}) ? fast_sum - {6'd0, rate} : 10'd0;
  // the last window is written into the queue two cycles after it is taken
  assign slow_done = close_stage[2];
  assign close_charge = slow_done & header_known ? charge_left : 9'd0;

  // Within a message the descriptors without bytes lie ahead of its later
  // windows too. A message of the same template as the last closed one is
  // charged at once what that one was charged at its close, and its own close
  // charges only the rest. A first window without a template ID keeps the
  // template, so it is charged in the cycle after it is taken. Otherwise the
  // charge waits for the header.
  assign learned_same = learned_valid & (newest_index == learned_index);
  assign predicted = kept_template | (header_new & ~in_prepaid & learned_same & ~closing);
  assign upfront = predicted ? learned_unseen : 9'd0;

  always_ff @(posedge clk) begin
    if (rst | config_write) begin
      learned_valid <= 1'b0;
    end else if ((in_close & header_known) | (slow_done & header_known)) begin
      learned_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_close & header_known) begin
      learned_unseen <= (unseen_raw > {3'b000, in_count}) ? unseen_raw - {3'b000, in_count} : 9'd0;
      learned_index <= newest_index;
    end else if (slow_done & header_known) begin
      learned_unseen <= unseen_raw;
      learned_index <= newest_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prepaid <= '0;
    end else if (port_first_accept | predicted) begin
      prepaid <= upfront;
    end
  end

  assign in_prepaid = prepaid != 9'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_first <= 1'b0;
      in_first <= 1'b0;
      in_close <= 1'b0;
      close_stage <= '0;
      header_known <= 1'b0;
      header_new <= 1'b0;
      kept_template <= 1'b0;
      ids_pending <= '0;
      message_charged <= '0;
    end else begin
      header_new <= id_written & (ids_pending == 2'd1) & ~write_window.drop;
      kept_template <= port_first_accept & ~port_id_sent & ~port_last & learned_same;
      if (port_accept) begin
        port_first <= port_last;
      end
      in_first <= port_first_accept;
      in_close <= close_fast;
      close_stage <= {close_stage[1:0], close_slow};
      // A first window without a template ID keeps the template of the
      // message before. One that sends an ID waits for its own header.
      ids_pending <= ids_pending + 2'(port_first_accept & port_id_sent) - 2'(id_written);
      if (config_write | (port_first_accept & port_id_sent)) begin
        header_known <= 1'b0;
      end else if (id_written & (ids_pending == 2'd1)) begin
        header_known <= ~write_window.drop;
      end
      if (in_valid & in_first) begin
        message_charged <= {3'b000, in_count};
      end else if (in_valid) begin
        message_charged <= message_charged + {3'b000, in_count};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write & write_window.first) begin
      message_last_desc <= write_header.last_desc;
    end
    if (port_first_accept) begin
      message_id_sent <= port_id_sent;
    end
  end

  // A first window that sends a template ID may start a template of a lower
  // rate, which only its header gives, so the port closes for a cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      excess <= '0;
    end else begin
      ready <= (windows_next <= (CW + 3)'(DEPTH)) & (backlog <= {1'b0, limit}) & ~close_slow & (~closing | slow_done)
             & ~(port_first_accept & port_id_sent)
             & (excess_left <= {2'b00, rate_triple}) & (~port_accept | ({4'd0, port_count} <= port_room))
             & (~close_fast | (fast_left <= {2'b00, rate_triple}));
      excess <= excess_left[8:0];
    end
  end

endmodule
