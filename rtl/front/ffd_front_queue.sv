// Window queue and s_axis_tready admission
//
// Windows wait here between the locator and the sequencer, in a ring that is
// written once per window and read at its two oldest entries. tready is
// registered and rises only while the ring has room for every window that can
// still arrive, and while the work accepted and not yet issued stays within a
// room set by the rate of the templates in flight. That work is counted in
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
  parameter int RATE_ENTRIES = 6
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          in_valid,
  input  logic [5:0]    in_count,
  input  logic          port_accept,
  input  logic          port_last,
  input  logic          port_id_sent,
  input  logic          port_key_ok,
  input  logic [15:0]   port_key,
  input  logic [5:0]    port_count,
  input  logic [5:0]    port_kept_count,
  output logic          ready,
  input  logic          write,
  input  logic [255:0]  write_data,
  input  field_t [31:0] write_fields,
  input  window_t       write_window,
  input  header_t       write_header,
  input  logic [6:0]    write_absent,
  input  logic [31:0]   const_blocks,
  input  logic [5:0]    write_count,
  input  logic          push,
  input  logic [1:0]    pop,
  input  logic          discarding,
  input  logic [6:0]    next_field,
  input  logic          group_valid,
  input  logic          group_full,
  input  logic          group_end,
  input  logic          group_text,
  input  logic [3:0]    group_fields,
  input  logic          config_write,
  input  logic          config_done,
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
  logic [7:0]    rate_room;
  logic [9:0]    room_plus;
  logic [9:0]    port_room;
  logic          count_fits;
  logic          kept_fits;
  logic [3:0]    rate;
  localparam int TW = $clog2(RATE_ENTRIES);

  // template entries
  logic [RATE_ENTRIES-1:0] t_valid;
  logic [4:0]              t_index [RATE_ENTRIES];
  logic [RATE_ENTRIES-1:0] t_rate_set;
  logic [RATE_ENTRIES-1:0] t_rate_sure;
  logic [RATE_ENTRIES-1:0] t_rate_text;
  logic [3:0]              t_rate [RATE_ENTRIES];
  logic [3:0]              t_known_rate [RATE_ENTRIES];
  logic [RATE_ENTRIES-1:0] t_learned;
  logic [5:0]              t_unseen [RATE_ENTRIES];
  logic [5:0]              t_last_desc [RATE_ENTRIES];
  logic [RATE_ENTRIES-1:0] t_key_ok;
  logic [15:0]             t_key [RATE_ENTRIES];
  logic [RATE_ENTRIES-1:0] t_plain;
  logic [RATE_ENTRIES-1:0] t_charged;
  logic [TW-1:0]           t_victim;
  logic [RATE_ENTRIES-1:0] seq_hit;
  logic [RATE_ENTRIES-1:0] write_hit;
  logic [RATE_ENTRIES-1:0] current_hit;
  logic [RATE_ENTRIES-1:0] port_match;
  logic          seq_known;
  logic          seq_sure;
  logic [3:0]    seq_cached;
  logic [3:0]    rate_measured;
  logic          rate_sure;
  logic          head_known;
  logic [3:0]    head_cached;
  logic          write_known;
  logic [3:0]    write_cached;
  logic          write_learned;
  logic [8:0]    write_unseen;
  logic          current_learned;
  logic [8:0]    current_unseen;
  logic          port_hit;
  logic          port_plain;
  logic [4:0]    port_index;
  logic [5:0]    port_last_desc;
  logic          rate_alloc;
  logic          learn_alloc;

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
  logic [1:0]    firsts_pending;
  logic          newest_write;

  // the template of the message on the port
  logic          current_ok;
  logic [4:0]    current_index;
  logic          current_key_ok;
  logic [15:0]   current_key;
  logic          kept_first;
  logic          hit_first;
  logic          hit_late;
  logic          hit_last_late;
  logic          hit_plain_late;
  logic [3:0]    current_rate;
  logic          miss_first;
  logic [1:0]    miss_pipe;
  logic          kept_known;
  logic [8:0]    kept_unseen;
  logic          kept_charged;
  logic          learn_charged;
  logic          first_hold;

  logic          port_first;
  logic          port_first_accept;
  logic          port_last_accept;
  logic          in_first;
  logic          in_close;
  logic [2:0]    close_stage;
  logic          closing;
  logic          close_fast;
  logic          close_known;
  logic          close_slow;
  logic          slow_done;
  logic          header_known;
  logic [5:0]    message_last_desc;
  logic          message_id_sent;
  logic [6:0]    message_groups;
  logic [8:0]    message_total;
  logic [8:0]    message_charged;
  logic [10:0]   charge_net;
  logic [8:0]    message_descriptors;
  logic [8:0]    unseen_raw;
  logic [8:0]    charged_before;
  logic [8:0]    message_groups_only;
  logic [8:0]    charge_left;
  logic [1:0]    ids_pending;
  logic          id_written_miss;
  logic          header_arrives;
  logic [8:0]    header_rest;
  logic [31:0]   const_next;
  logic          const_possible;
  logic [8:0]    header_charge;
  logic          learn;
  logic [8:0]    learn_unseen;
  logic [6:0]    upfront;
  logic [6:0]    prepaid;
  logic [8:0]    close_charge;
  logic [9:0]    fast_sum;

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

  // Entries for the templates of the last RATE_ENTRIES messages, each with
  // its table index and what was measured of it: the group rate, the fewest
  // descriptors that a full group took (a group is full when it takes LANES
  // descriptors or a string ends it, and a template whose messages end in
  // their first group without a full one counts LANES); at each message's
  // close, its last descriptor and how many of its descriptors took no bytes;
  // and the template ID as the port read it. A template without a rate counts
  // DEFAULT_RATE, and
  // every entry is dropped when the template table or a descriptor row is
  // written.
  assign head_index = header_q[read_index].table_index;
  assign seq_index = (a_valid & window_q[read_index].first) ? head_index : seq_index_q;

  always_comb begin
    seq_cached = '0;
    head_cached = '0;
    write_cached = '0;
    write_unseen = '0;
    current_unseen = '0;
    port_index = '0;
    port_last_desc = '0;
    current_rate = '0;
    for (int k = 0; k < RATE_ENTRIES; k++) begin
      seq_hit[k] = t_valid[k] & (t_index[k] == seq_index);
      write_hit[k] = t_valid[k] & (t_index[k] == write_header.table_index);
      current_hit[k] = t_valid[k] & (t_index[k] == current_index);
      port_match[k] = t_learned[k] & t_key_ok[k] & (t_key[k] == port_key);
      // a rate counts above DEFAULT_RATE once a message of the template has
      // ended, or while no string was near its groups
      t_known_rate[k] = ~t_rate_set[k] ? 4'(DEFAULT_RATE)
                      : (t_rate_sure[k] | ~t_rate_text[k] | (t_rate[k] < 4'(DEFAULT_RATE))) ? t_rate[k] : 4'(DEFAULT_RATE);
      seq_cached = seq_cached | ((seq_hit[k] & t_rate_set[k]) ? t_rate[k] : 4'd0);
      head_cached = head_cached | (seq_hit[k] ? t_known_rate[k] : 4'd0);
      write_cached = write_cached | (write_hit[k] ? t_known_rate[k] : 4'd0);
      write_unseen = write_unseen | ((write_hit[k] & t_learned[k]) ? {3'b000, t_unseen[k]} : 9'd0);
      current_unseen = current_unseen | ((current_hit[k] & t_learned[k]) ? {3'b000, t_unseen[k]} : 9'd0);
      port_index = port_index | (port_match[k] ? t_index[k] : 5'd0);
      port_last_desc = port_last_desc | (port_match[k] ? t_last_desc[k] : 6'd0);
      current_rate = current_rate | (current_hit[k] ? t_known_rate[k] : 4'd0);
      // a template whose first window can pass without a closed cycle
      t_charged[k] = t_unseen[k] != 6'd0;
      t_plain[k] = ~t_charged[k] & (t_known_rate[k] >= rate);
    end
  end

  // an entry holds a rate, what a closed message measured, or both
  assign t_valid = t_rate_set | t_learned;

  assign seq_known = |(seq_hit & t_rate_set);
  assign seq_sure = |(seq_hit & t_rate_sure);
  // read only at a first window, where the sequencer's template is the head's
  assign head_known = |seq_hit;
  assign write_known = |write_hit;
  assign write_learned = |(write_hit & t_learned);
  assign current_learned = |(current_hit & t_learned);
  assign port_hit = port_key_ok & (|port_match);
  assign port_plain = port_key_ok & (|(port_match & t_plain));

  assign rate_update = group_valid & (group_full | group_end);
  assign rate_measured = ~group_full ? (seq_known ? seq_cached : 4'(LANES))
                       : (seq_known & (seq_cached < group_fields)) ? seq_cached : group_fields;
  assign rate_sure = seq_sure | group_end;
  // Until a message of the template has ended, a group near a string counts
  // no more than DEFAULT_RATE, since the first group may hold more descriptors
  // than those after it (a string at the end of a full group of lanes).
  assign rate_next = (rate_sure | ~group_text | (rate_measured < 4'(DEFAULT_RATE))) ? rate_measured : 4'(DEFAULT_RATE);
  assign head_rate = head_known ? head_cached : 4'(DEFAULT_RATE);
  assign write_rate = write_known ? write_cached : 4'(DEFAULT_RATE);
  assign rate_alloc = rate_update & ~(|seq_hit);
  assign learn_alloc = learn & ~(|current_hit) & ~rate_alloc;

  always_ff @(posedge clk) begin
    if (rst | config_done) begin
      t_rate_set <= '0;
      t_rate_sure <= '0;
      t_rate_text <= '0;
      t_learned <= '0;
      t_key_ok <= '0;
      t_victim <= '0;
    end else begin
      if (rate_alloc | learn_alloc) begin
        t_victim <= (t_victim == TW'(RATE_ENTRIES - 1)) ? '0 : t_victim + 1'b1;
      end
      for (int k = 0; k < RATE_ENTRIES; k++) begin
        if (rate_alloc & (t_victim == TW'(k))) begin
          t_rate_set[k] <= 1'b1;
          t_rate_sure[k] <= rate_sure;
          t_rate_text[k] <= group_text;
          t_learned[k] <= 1'b0;
          t_key_ok[k] <= 1'b0;
        end else if (learn_alloc & (t_victim == TW'(k))) begin
          t_rate_set[k] <= 1'b0;
          t_rate_sure[k] <= 1'b0;
          t_rate_text[k] <= 1'b0;
          t_learned[k] <= 1'b1;
          t_key_ok[k] <= current_key_ok;
        end else begin
          if (rate_update & seq_hit[k]) begin
            t_rate_set[k] <= 1'b1;
            t_rate_sure[k] <= rate_sure;
            t_rate_text[k] <= t_rate_text[k] | group_text;
          end
          if (learn & current_hit[k]) begin
            t_learned[k] <= 1'b1;
            t_key_ok[k] <= current_key_ok;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < RATE_ENTRIES; k++) begin
      if (rate_alloc & (t_victim == TW'(k))) begin
        t_index[k] <= seq_index;
        t_rate[k] <= rate_measured;
      end else if (learn_alloc & (t_victim == TW'(k))) begin
        t_index[k] <= current_index;
      end else if (rate_update & seq_hit[k]) begin
        t_rate[k] <= rate_measured;
      end
      if ((learn_alloc & (t_victim == TW'(k))) | (learn & current_hit[k])) begin
        // a message with bytes has fewer than 64 descriptors without
        t_unseen[k] <= (learn_unseen > 9'd63) ? 6'd63 : learn_unseen[5:0];
        t_last_desc[k] <= message_last_desc;
        t_key[k] <= current_key;
      end
    end
  end

  // The admission drains at the lower rate of the message being issued and
  // the newest message taken. A first window whose template is known on the
  // port sets the newest rate a cycle later, and the header of the newest
  // first window sets it again when it is written.
  always_ff @(posedge clk) begin
    if (rst) begin
      firsts_pending <= '0;
    end else begin
      firsts_pending <= firsts_pending + 2'(port_first_accept) - 2'(write & write_window.first);
    end
  end

  assign newest_write = write & write_window.first & ~write_window.drop & ~port_first_accept & (firsts_pending == 2'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_index_q <= '0;
      newest_index <= '0;
      seq_rate <= 4'(DEFAULT_RATE);
      newest_rate <= 4'(DEFAULT_RATE);
    end else begin
      seq_index_q <= seq_index;
      if (hit_late) begin
        newest_rate <= (|current_hit) ? current_rate : 4'(DEFAULT_RATE);
      end else if (newest_write) begin
        newest_rate <= write_rate;
      end else if (rate_update & (seq_index == newest_index)) begin
        newest_rate <= rate_next;
      end else if (config_done) begin
        newest_rate <= 4'(DEFAULT_RATE);
      end
      if (hit_late) begin
        newest_index <= current_index;
      end else if (newest_write) begin
        newest_index <= write_header.table_index;
      end
      if (rate_update) begin
        seq_rate <= rate_next;
      end else if (a_valid & window_q[read_index].first) begin
        seq_rate <= head_rate;
      end else if (config_done) begin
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
  // tready. The room is three groups less the groups beyond the first that a
  // window of LANES fields can take at the rate, since a group takes one
  // string at most: the window behind waits for two groups at most at LANES
  // descriptors a group, and for one at four.
  always_comb begin
    rate_room = '0;
    room_plus = '0;
    for (int r = 1; r <= LANES; r++) begin
      if (rate == 4'(r)) begin
        rate_room = ((LANES + r - 1) / r >= 4) ? 8'd0 : 8'(r * (4 - (LANES + r - 1) / r));
        room_plus = 10'(rate_room) + 10'(r);
      end
    end
  end

  assign in_stops = ~in_valid ? 10'd0 : (in_close & (charge_left > {3'b000, in_count})) ? {1'b0, charge_left} : {4'd0, in_count};
  assign excess_sum = {1'b0, excess} + in_stops + {1'b0, close_charge} + {3'b000, upfront};
  assign excess_left = (excess_sum > {6'd0, rate}) ? excess_sum - {6'd0, rate} : 10'd0;
  assign port_room = {2'b00, rate_room} - excess_left;
  assign count_fits = {4'd0, port_count} <= port_room;
  assign kept_fits = {4'd0, port_kept_count} <= port_room;

  // The template of a first window is known on the port when the window keeps
  // the template of the message before, or when it sends a template ID whose
  // bytes an entry holds. Such a window is charged the descriptors without
  // bytes that the template's last message had, since they lie ahead of the
  // message's later windows, and the port closes if there are any, or if the
  // template's rate is lower: for a cycle when the window keeps the template,
  // and for two when it sends the ID, whose entry is read a cycle later, off
  // the port's path. A first
  // window whose template is not known closes the port until its header is
  // written, and is then charged from the entry of its table index, or with
  // all its descriptors not yet seen when there is none.
  assign port_first_accept = port_accept & port_first;
  assign port_last_accept = port_accept & port_last;
  assign kept_first = port_first_accept & ~port_id_sent;
  assign hit_first = port_first_accept & port_id_sent & port_hit;
  assign miss_first = port_first_accept & port_id_sent & ~port_hit;
  assign id_written_miss = write & write_window.first & miss_pipe[1];
  assign header_arrives = id_written_miss & (ids_pending == 2'd1);
  assign kept_known = current_ok & (learn | current_learned);
  assign kept_unseen = learn ? learn_unseen : current_unseen;
  // whether there is a charge, found without the subtraction, for the tready register
  assign learn_charged = in_close ? (unseen_raw > {3'b000, in_count}) : (unseen_raw != 9'd0);
  assign kept_charged = learn ? learn_charged : |(current_hit & t_learned & t_charged);
  assign first_hold = miss_first | (hit_first & ~port_plain)
                    | (kept_first & ~port_last & kept_known & kept_charged);
  assign header_rest = ({3'b000, write_header.last_desc} + 9'd3 > message_charged)
                     ? {3'b000, write_header.last_desc} + 9'd3 - message_charged : 9'd0;
  // A template with no mandatory constant in the block of eight rows that
  // holds its first row and the block after it, which hold all its rows, has
  // no descriptors without bytes but its absent fields, of which there are no
  // more than its map's clear bits.
  assign const_next = {const_blocks[0], const_blocks[31:1]};
  assign const_possible = const_blocks[write_header.first_row[7:3]] | const_next[write_header.first_row[7:3]];
  assign header_charge = write_learned ? write_unseen : const_possible ? header_rest : {2'b00, write_absent};

  // A message takes whole groups, and its descriptors that take no bytes
  // (constants, absent fields) issue in groups like the rest. So its last
  // window is charged up to the message's descriptor count rounded up to whole
  // groups, header fields included, which holds off the next message. Where
  // the template is known before the last window arrives, tready already
  // allows for the charge, and a one-window message known by its ID is charged
  // in the next cycle, with the port closed for it. Otherwise the port stays
  // closed until the last window is in the queue and the charge is made from
  // there.
  assign closing = |close_stage;
  assign close_fast = port_last_accept & header_known & ~closing & ~(port_first & port_id_sent);
  assign close_known = port_last_accept & hit_first;
  assign close_slow = port_last_accept & ~close_fast & ~close_known;
  assign message_groups = 7'((({1'b0, message_last_desc} / 7'(LANES)) + 7'd1) * 7'(LANES));
  assign message_total = {2'b00, message_groups} + {7'd0, message_id_sent} + 9'd1;
  assign message_groups_only = {2'b00, message_groups} + 9'd1;
  assign charged_before = in_first ? 9'd0 : message_charged;
  // the charge before and after the prepaid part, as one sum
  assign charge_net = {2'b00, message_total} - {2'b00, charged_before} - {4'b0000, prepaid};
  // the same without the rounding to whole groups, which only pads the last group
  assign message_descriptors = {3'b000, message_last_desc} + {7'd0, message_id_sent} + 9'd2;
  assign unseen_raw = (message_descriptors > charged_before) ? message_descriptors - charged_before : 9'd0;
  assign charge_left = charge_net[10] ? 9'd0 : charge_net[8:0];
  // the charge left covers the window in the input register and the one on the port
  assign fast_sum = port_first ? excess_sum + {1'b0, message_groups_only} : {1'b0, excess} + {1'b0, charge_left};
  // the last window is written into the queue two cycles after it is taken
  assign slow_done = close_stage[2];
  assign close_charge = slow_done & header_known ? charge_left : 9'd0;

  // what a closed message's descriptors without bytes were, for its template's entry
  assign learn = current_ok & header_known & (in_close | slow_done);
  assign learn_unseen = (in_close & (unseen_raw > {3'b000, in_count})) ? unseen_raw - {3'b000, in_count}
                      : in_close ? 9'd0 : unseen_raw;

  always_ff @(posedge clk) begin
    if (rst) begin
      upfront <= '0;
      prepaid <= '0;
    end else begin
      if (kept_first & ~port_last & kept_known) begin
        upfront <= kept_unseen[6:0];
      end else if (hit_late & ~hit_last_late) begin
        upfront <= current_unseen[6:0];
      end else if (header_arrives & ~write_window.drop & ~closing) begin
        upfront <= header_charge[6:0];
      end else begin
        upfront <= '0;
      end
      if (port_first_accept) begin
        prepaid <= '0;
      end else if (upfront != 7'd0) begin
        prepaid <= upfront;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_first <= 1'b0;
      in_first <= 1'b0;
      in_close <= 1'b0;
      close_stage <= '0;
      header_known <= 1'b0;
      ids_pending <= '0;
      miss_pipe <= '0;
      message_charged <= '0;
      current_ok <= 1'b0;
      current_key_ok <= 1'b0;
      hit_late <= 1'b0;
      hit_last_late <= 1'b0;
      hit_plain_late <= 1'b0;
    end else begin
      if (port_accept) begin
        port_first <= port_last;
      end
      in_first <= port_first_accept;
      in_close <= close_fast | close_known;
      close_stage <= {close_stage[1:0], close_slow};
      miss_pipe <= {miss_pipe[0], miss_first};
      ids_pending <= ids_pending + 2'(miss_pipe[0]) - 2'(id_written_miss);
      if (config_write) begin
        header_known <= 1'b0;
        current_ok <= 1'b0;
      end else if (port_first_accept & port_id_sent) begin
        header_known <= port_hit;
        current_ok <= port_hit;
      end else if (header_arrives) begin
        header_known <= ~write_window.drop;
        current_ok <= ~write_window.drop;
      end
      hit_late <= hit_first;
      hit_last_late <= port_last;
      hit_plain_late <= port_plain;
      if (port_first_accept & port_id_sent) begin
        current_key_ok <= port_key_ok;
      end
      if (in_valid & in_first) begin
        message_charged <= {3'b000, in_count};
      end else if (in_valid) begin
        message_charged <= message_charged + {3'b000, in_count};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_first_accept & port_id_sent) begin
      current_key <= port_key;
    end
    if (port_first_accept & port_id_sent) begin
      current_index <= port_index;
    end else if (header_arrives) begin
      current_index <= write_header.table_index;
    end
    if (port_first_accept & port_id_sent) begin
      message_last_desc <= port_last_desc;
    end else if (header_arrives) begin
      message_last_desc <= write_header.last_desc;
    end
    if (port_first_accept) begin
      message_id_sent <= port_id_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      excess <= '0;
    end else begin
      ready <= (windows_next <= (CW + 3)'(DEPTH)) & (backlog <= {1'b0, limit}) & ~close_slow & ~close_known
             & (~closing | slow_done) & ~first_hold & ~(hit_late & ~hit_plain_late) & ~miss_pipe[0] & (ids_pending == 2'd0)
             & (excess_sum <= room_plus) & (~port_accept | (port_last ? kept_fits : count_fits))
             & (~close_fast | (fast_sum <= room_plus));
      excess <= excess_left[8:0];
    end
  end

endmodule
