// Message header
//
// At a message start the presence map and the template ID are picked out of
// the window in the first cycle. In the second the ID copy rule is applied
// and the ID is looked up in the template table. The header record goes into
// the queue with the message's first window, and a message whose header
// fails is marked to be dropped up to its last window.
module ffd_front_header
  import ffd_front_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          in_valid,
  input  logic [255:0]  in_data,
  input  logic [31:0]   in_kept,
  input  logic [31:0]   in_stop,
  input  logic          valid,
  input  logic          first,
  input  logic          last,
  input  logic          trailing,
  input  logic [1023:0] template_table,
  output header_t       header,
  output logic [6:0]    absent_max,
  output logic          drop,
  output logic          push,
  output logic          unfinished,
  output logic          unknown_template,
  output logic          no_template_id,
  output logic          map_too_long,
  output logic          id_too_long
);

  logic        stage_clk;
  logic [9:0]  map_stop;
  logic [9:0]  map_seen;
  logic [9:0]  map_open;
  logic [9:0]  map_end;
  logic [69:0] map_next;
  logic [6:0]  absent_next;
  logic [7:0]  id_byte_next [11];
  logic [10:0] id_kept_next;
  logic        id_rest_next;

  logic [69:0] pmap;
  logic        map_found;
  logic        map_long;
  logic        id_present;
  logic [6:0]  id_group [11];
  logic [10:0] id_stop;
  logic [10:0] id_kept;
  logic        id_rest;

  logic [9:0]  id_end;
  logic [9:0]  id_nonzero;
  logic        id_found;
  logic        id_cut;
  logic        id_long;
  logic [15:0] id_value;
  logic        id_over;
  logic        sent;
  logic        sent_over;
  logic [15:0] template_id;
  logic        template_over;
  logic        id_known;
  logic [31:0] match;
  logic [31:0] match_seen;
  logic [31:0] match_first;
  logic [7:0]  first_row;
  logic [5:0]  last_desc;
  logic [4:0]  table_index;
  logic        header_cut;
  logic        missing_id;
  logic        unknown;
  logic        verdict;

  logic        dropping;
  logic        stored_valid;
  logic        stored_over;
  logic [15:0] stored_id;

  // presence map: bytes up to the first stop bit among bytes 0 to 9
  assign map_stop = in_stop[9:0];

  always_comb begin
    map_seen = map_stop;
    for (int step = 1; step < 10; step = step * 2) begin
      map_seen = map_seen | (map_seen << step);
    end
  end

  assign map_open = ~{map_seen[8:0], 1'b0};
  assign map_end = map_stop & map_open;

  always_comb begin
    for (int b = 0; b < 10; b++) begin
      for (int m = 0; m < 7; m++) begin
        map_next[7 * b + m] = in_data[8 * b + 6 - m] & map_open[b];
      end
    end
  end

  // Clear map bits, the template ID's included: no more of a message's
  // fields than these can be absent.
  ffd_front_map_clear u_map_clear (
    .map_end (map_end),
    .map     (map_next),
    .clear   (absent_next)
  );

  // up to ten template ID bytes after the map, and an eleventh to tell a
  // long ID from a cut one
  always_comb begin
    for (int j = 0; j < 11; j++) begin
      id_byte_next[j] = '0;
      id_kept_next[j] = 1'b0;
      for (int b = 0; b < 10; b++) begin
        id_byte_next[j] = id_byte_next[j] | (map_end[b] ? in_data[8 * (b + 1 + j) +: 8] : 8'd0);
        id_kept_next[j] = id_kept_next[j] | (map_end[b] & in_kept[b + 1 + j]);
      end
    end
  end

  // a stop bit past the eleventh ID byte, which makes an ID without one in
  // its first ten bytes long rather than cut short at the message end
  always_comb begin
    id_rest_next = 1'b0;
    for (int b = 0; b < 10; b++) begin
      id_rest_next = id_rest_next | (map_end[b] & (|(in_stop >> (b + 11))));
    end
  end

  ffd_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (in_valid | rst),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    pmap <= map_next;
    absent_max <= absent_next;
    map_found <= |map_stop;
    map_long <= ~(|map_stop) & in_kept[10];
    id_present <= in_data[6];
    for (int j = 0; j < 11; j++) begin
      id_group[j] <= id_byte_next[j][6:0];
      id_stop[j] <= id_byte_next[j][7] & id_kept_next[j];
    end
    id_kept <= id_kept_next;
    id_rest <= id_rest_next;
  end

  // template ID value
  always_comb begin
    id_end[0] = id_stop[0];
    for (int j = 1; j < 10; j++) begin
      id_end[j] = id_stop[j] & ~(|(id_stop[9:0] & ((10'd1 << j) - 10'd1)));
    end
  end

  assign id_found = |id_stop[9:0];
  assign id_long = ~id_found & id_kept[10] & (id_rest | ~last);
  assign id_cut = ~id_found & ~id_long;

  // An ID may be padded with leading zero groups, so only its last three
  // groups give the 16 bits, and any set bit ahead of them is above 0xFFFF.
  always_comb begin
    for (int j = 0; j < 10; j++) begin
      id_nonzero[j] = |id_group[j];
    end
    id_value = '0;
    id_over = 1'b0;
    if (id_end[0]) begin
      id_value = {9'd0, id_group[0]};
    end
    if (id_end[1]) begin
      id_value = {2'd0, id_group[0], id_group[1]};
    end
    for (int e = 2; e < 10; e++) begin
      if (id_end[e]) begin
        id_value = {id_group[e - 2][1:0], id_group[e - 1], id_group[e]};
        id_over = (|id_group[e - 2][6:2]) | (|(id_nonzero & ((10'd1 << (e - 2)) - 10'd1)));
      end
    end
  end

  // copy rule
  assign sent = map_found & id_present & ~id_cut;
  assign sent_over = id_long | id_over;
  assign template_id = sent ? id_value[15:0] : stored_id;
  assign template_over = sent ? sent_over : stored_over;
  assign id_known = sent | (map_found & ~id_present & stored_valid);

  // template table, lowest index first
  always_comb begin
    for (int t = 0; t < 32; t++) begin
      match[t] = template_table[32 * t + 31] & (template_table[32 * t +: 16] == template_id) & ~template_over;
    end
    match_seen = match;
    for (int step = 1; step < 32; step = step * 2) begin
      match_seen = match_seen | (match_seen << step);
    end
    match_first = match & ~{match_seen[30:0], 1'b0};
    first_row = '0;
    last_desc = '0;
    table_index = '0;
    for (int t = 0; t < 32; t++) begin
      table_index = table_index | (match_first[t] ? 5'(t) : 5'd0);
      first_row = first_row | (match_first[t] ? template_table[32 * t + 16 +: 8] : 8'd0);
      last_desc = last_desc | (match_first[t] ? template_table[32 * t + 24 +: 6] : 6'd0);
    end
  end

  assign header.pmap = pmap;
  assign header.template_id = template_id;
  assign header.first_row = first_row;
  assign header.last_desc = last_desc;
  assign header.table_index = table_index;

  // verdict on a first window
  assign header_cut = (~map_found & ~map_long) | (map_found & id_present & id_cut);
  assign missing_id = map_found & ~id_present & ~stored_valid;
  assign unknown = id_known & ~(|match) & ~(sent & id_long);
  assign verdict = map_long | header_cut | missing_id | unknown | (sent & id_long);

  assign drop = first ? verdict : dropping;
  assign push = valid & first & ~verdict;

  assign map_too_long = valid & first & map_long;
  assign no_template_id = valid & first & missing_id;
  assign unknown_template = valid & first & unknown;
  assign id_too_long = valid & first & sent & id_long;
  assign unfinished = valid & ((first & header_cut) | (last & trailing));

  // a core reset drops windows up to the next last window
  always_ff @(posedge clk) begin
    if (rst) begin
      dropping <= 1'b1;
    end else if (valid) begin
      dropping <= ~last & drop;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stored_valid <= 1'b0;
    end else if (valid & first & sent) begin
      stored_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid & first & sent) begin
      stored_id <= id_value;
      stored_over <= sent_over;
    end
  end

endmodule
