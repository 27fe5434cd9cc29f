// Front end of the field decoder: ingress, field locator, window queue,
// message header, descriptor store and the sequencer's issue stage
module ffd_front
  import ffd_pkg::*;
  import ffd_front_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    cold_rst,
  input  logic                    scan_en,
  input  logic [255:0]            s_axis_tdata,
  input  logic [31:0]             s_axis_tkeep,
  input  logic                    s_axis_tlast,
  input  logic                    s_axis_tvalid,
  output logic                    s_axis_tready,
  input  logic                    adv,
  output logic                    grp_valid,
  output logic [15:0]             grp_template,
  output logic [511:0]            grp_bytes,
  output lane_issue_t [LANES-1:0] grp_lane,
  input  logic [32*32-1:0]        template_table,
  input  logic                    table_write,
  input  logic                    desc_req,
  input  logic                    desc_write,
  input  logic [7:0]              desc_row,
  input  logic [255:0]            desc_wdata,
  output logic                    desc_ack,
  output logic [255:0]            desc_rdata,
  output logic [ERR_BITS-1:0]     err_event
);

  localparam int QUEUE_DEPTH = 6;
  localparam int FIELD_CYCLES = 5;
  localparam int FIELD_MARGIN = 16;
  localparam int IDLE_CYCLES = 3;

  logic          in_valid;
  logic [255:0]  in_data;
  logic          in_last;
  logic [31:0]   in_kept;
  logic [31:0]   in_stop;
  logic [5:0]    in_count;
  logic          port_accept;
  logic [5:0]    port_count;
  logic [5:0]    port_kept_count;
  logic          port_key_ok;
  logic [15:0]   port_key;
  logic          queue_ready;

  logic          loc_valid;
  logic [255:0]  loc_data;
  logic          loc_last;
  logic          loc_first;
  field_t [31:0] loc_fields;
  window_t       loc_window;
  window_t       write_window;
  logic [5:0]    loc_count;
  logic          loc_trailing;

  header_t       hdr_header;
  logic          hdr_drop;
  logic          hdr_push;
  logic          hdr_unfinished;
  logic          hdr_unknown;
  logic          hdr_no_id;
  logic          hdr_map_long;
  logic          hdr_id_long;

  logic          a_valid;
  logic          b_valid;
  logic          c_valid;
  logic [255:0]  a_data;
  logic [255:0]  b_data;
  field_t [31:0] a_fields;
  field_t [31:0] b_fields;
  window_t       a_window;
  window_t       b_window;
  window_t       c_window;
  logic [1:0]    pop;
  logic          discarding;
  logic [6:0]    next_field;
  logic          group_valid;
  logic          group_full;
  logic          group_end;
  logic          group_text;
  logic [31:0]   const_blocks;
  logic [6:0]    hdr_absent_max;
  logic [3:0]    group_fields;
  logic          header_valid;
  header_t       header;
  logic          header_pop;

  row_t          row0;
  row_t          row1;
  logic          row0_valid;
  logic          row1_valid;
  logic [1:0]    row_consume;

  logic          missing_event;
  logic          long_event;
  logic          surplus_event;

  ffd_front_input u_input (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .ready         (s_axis_tready),
    .valid         (in_valid),
    .data          (in_data),
    .last          (in_last),
    .kept          (in_kept),
    .stop          (in_stop),
    .count         (in_count),
    .port_accept   (port_accept),
    .port_count    (port_count),
    .port_kept_count (port_kept_count),
    .port_key_ok   (port_key_ok),
    .port_key      (port_key)
  );

  ffd_front_locator u_locator (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_last     (in_last),
    .in_kept     (in_kept),
    .in_stop     (in_stop),
    .valid       (loc_valid),
    .data        (loc_data),
    .last        (loc_last),
    .first       (loc_first),
    .fields      (loc_fields),
    .window      (loc_window),
    .field_count (loc_count),
    .trailing    (loc_trailing)
  );

  ffd_front_header u_header (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_kept          (in_kept),
    .in_stop          (in_stop),
    .valid            (loc_valid),
    .first            (loc_first),
    .last             (loc_last),
    .trailing         (loc_trailing),
    .template_table   (template_table),
    .header           (hdr_header),
    .absent_max       (hdr_absent_max),
    .drop             (hdr_drop),
    .push             (hdr_push),
    .unfinished       (hdr_unfinished),
    .unknown_template (hdr_unknown),
    .no_template_id   (hdr_no_id),
    .map_too_long     (hdr_map_long),
    .id_too_long      (hdr_id_long)
  );

  always_comb begin
    write_window = loc_window;
    write_window.drop = hdr_drop;
  end

  ffd_front_queue #(
    .DEPTH        (QUEUE_DEPTH),
    .FIELD_CYCLES (FIELD_CYCLES),
    .FIELD_MARGIN (FIELD_MARGIN),
    .IDLE_CYCLES  (IDLE_CYCLES),
    .LANES        (LANES)
  ) u_queue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_count     (in_count),
    .port_accept  (port_accept),
    .port_last    (s_axis_tlast),
    .port_id_sent (s_axis_tdata[6]),
    .port_key_ok  (port_key_ok),
    .port_key     (port_key),
    .port_count   (port_count),
    .port_kept_count (port_kept_count),
    .ready        (queue_ready),
    .write        (loc_valid),
    .write_data   (loc_data),
    .write_fields (loc_fields),
    .write_window (write_window),
    .write_header (hdr_header),
    .write_absent (hdr_absent_max),
    .const_blocks (const_blocks),
    .write_count  (loc_count),
    .push         (hdr_push),
    .pop          (pop),
    .discarding       (discarding),
    .next_field   (next_field),
    .group_valid  (group_valid),
    .group_full   (group_full),
    .group_end    (group_end),
    .group_text   (group_text),
    .group_fields (group_fields),
    .config_write (table_write | (desc_req & desc_write)),
    .config_done  (table_write | (desc_ack & desc_write)),
    .idle         (~row0_valid),
    .a_valid      (a_valid),
    .b_valid      (b_valid),
    .c_valid      (c_valid),
    .a_data       (a_data),
    .b_data       (b_data),
    .a_fields     (a_fields),
    .b_fields     (b_fields),
    .a_window     (a_window),
    .b_window     (b_window),
    .c_window     (c_window),
    .header_valid (header_valid),
    .header       (header),
    .header_pop   (header_pop)
  );

  // The queue's ready register only clears on the edge after the core reset
  // takes hold, so the reset itself closes the port for that cycle.
  assign s_axis_tready = queue_ready & ~rst;

  ffd_front_desc #(
    .LANES (LANES)
  ) u_desc (
    .clk          (clk),
    .rst          (rst),
    .cold_rst     (cold_rst),
    .scan_en      (scan_en),
    .adv          (adv),
    .header_valid (header_valid),
    .header       (header),
    .header_pop   (header_pop),
    .row0         (row0),
    .row1         (row1),
    .row0_valid   (row0_valid),
    .row1_valid   (row1_valid),
    .row_consume  (row_consume),
    .desc_req     (desc_req),
    .desc_write   (desc_write),
    .desc_row     (desc_row),
    .desc_wdata   (desc_wdata),
    .desc_ack     (desc_ack),
    .desc_rdata   (desc_rdata),
    .const_blocks (const_blocks)
  );

  ffd_front_issue #(
    .LANES (LANES)
  ) u_issue (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .adv           (adv),
    .row0          (row0),
    .row1          (row1),
    .row0_valid    (row0_valid),
    .row1_valid    (row1_valid),
    .row_consume   (row_consume),
    .a_valid       (a_valid),
    .b_valid       (b_valid),
    .c_valid       (c_valid),
    .a_data        (a_data),
    .b_data        (b_data),
    .a_fields      (a_fields),
    .b_fields      (b_fields),
    .a_window      (a_window),
    .b_window      (b_window),
    .c_window      (c_window),
    .pop           (pop),
    .discarding        (discarding),
    .next_field    (next_field),
    .group_valid   (group_valid),
    .group_full    (group_full),
    .group_end     (group_end),
    .group_text    (group_text),
    .group_fields  (group_fields),
    .grp_valid     (grp_valid),
    .grp_template  (grp_template),
    .grp_bytes     (grp_bytes),
    .grp_lane      (grp_lane),
    .missing_event (missing_event),
    .long_event    (long_event),
    .surplus_event (surplus_event)
  );

  // error pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      err_event <= '0;
    end else begin
      err_event <= '0;
      err_event[ERR_UNFINISHED] <= hdr_unfinished;
      err_event[ERR_SURPLUS] <= surplus_event;
      err_event[ERR_MISSING] <= missing_event;
      err_event[ERR_UNKNOWN_TEMPLATE] <= hdr_unknown;
      err_event[ERR_NO_TEMPLATE_ID] <= hdr_no_id;
      err_event[ERR_PMAP_LONG] <= hdr_map_long;
      err_event[ERR_FIELD_LONG] <= long_event | hdr_id_long;
    end
  end

endmodule
