// Bastia-FFD field decoder
module ffd_top #(
  parameter int LANES = 8
) (
  input  logic                  clk_core,
  input  logic                  clk_apb,
  input  logic                  core_rst_n,
  input  logic                  apb_rst_n,

  input  logic [255:0]          s_axis_tdata,
  input  logic [31:0]           s_axis_tkeep,
  input  logic                  s_axis_tlast,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,

  output logic [96*LANES-1:0]   rec_data,
  output logic [LANES-1:0]      rec_mask,
  output logic                  rec_valid,
  input  logic                  rec_ready,

  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,
  output logic                  irq_error,

  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  logic core_rst;
  logic core_peer_rst;
  logic apb_rst;
  logic apb_peer_rst;

  logic        req_toggle;
  logic [9:0]  req_word;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        irq_core;
  logic        apb_ready;

  logic [32*32-1:0] template_table;
  logic             table_write;
  logic             desc_req;
  logic             desc_write;
  logic [7:0]       desc_row;
  logic [255:0]     desc_wdata;
  logic             desc_ack;
  logic [255:0]     desc_rdata;
  logic             dict_req;
  logic             dict_write;
  logic             dict_string;
  logic [4:0]       dict_bank;
  logic [6:0]       dict_entry;
  logic [127:0]     dict_wdata;
  logic             dict_wempty;
  logic             dict_ack;
  logic [127:0]     dict_rdata;
  logic             dict_rempty;

  logic [ffd_pkg::ERR_BITS-1:0] front_err;
  logic [ffd_pkg::ERR_BITS-1:0] back_err;

  logic                               adv;
  logic                               grp_valid;
  logic [15:0]                        grp_template;
  logic [511:0]                       grp_bytes;
  ffd_pkg::lane_issue_t [LANES-1:0]   grp_lane;

  // Reset synchronizers, each raw reset into both clocks
  ffd_reset_sync u_core_reset (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  ffd_reset_sync u_core_peer_reset (
    .clk   (clk_core),
    .rst_n (apb_rst_n),
    .rst   (core_peer_rst)
  );

  ffd_reset_sync u_apb_reset (
    .clk   (clk_apb),
    .rst_n (apb_rst_n),
    .rst   (apb_rst)
  );

  ffd_reset_sync u_apb_peer_reset (
    .clk   (clk_apb),
    .rst_n (core_rst_n),
    .rst   (apb_peer_rst)
  );

  // Register access
  ffd_apb_slave u_apb (
    .clk        (clk_apb),
    .rst        (apb_rst),
    .peer_rst   (apb_peer_rst),
    .scan_en    (scan_en),
    .psel       (apb_psel),
    .penable    (apb_penable),
    .pwrite     (apb_pwrite),
    .paddr      (apb_paddr),
    .pwdata     (apb_pwdata),
    .prdata     (apb_prdata),
    .pready     (apb_ready),
    .pslverr    (apb_pslverr),
    .req_toggle (req_toggle),
    .req_word   (req_word),
    .req_write  (req_write),
    .req_wdata  (req_wdata),
    .ack_toggle (ack_toggle),
    .ack_rdata  (ack_rdata),
    .ack_error  (ack_error),
    .irq_core   (irq_core),
    .irq_error  (irq_error)
  );

  // The slave's pready register only clears on the edge after the APB reset
  // takes hold, so the reset itself closes the port for that cycle.
  assign apb_pready = apb_ready & ~apb_rst;

  ffd_regfile #(.LANES(LANES)) u_regs (
    .clk            (clk_core),
    .rst            (core_rst),
    .peer_rst       (core_peer_rst),
    .scan_en        (scan_en),
    .req_toggle     (req_toggle),
    .req_word       (req_word),
    .req_write      (req_write),
    .req_wdata      (req_wdata),
    .ack_toggle     (ack_toggle),
    .ack_rdata      (ack_rdata),
    .ack_error      (ack_error),
    .err_event      (front_err | back_err),
    .irq_core       (irq_core),
    .template_table (template_table),
    .table_write    (table_write),
    .desc_req       (desc_req),
    .desc_write     (desc_write),
    .desc_row       (desc_row),
    .desc_wdata     (desc_wdata),
    .desc_ack       (desc_ack),
    .desc_rdata     (desc_rdata),
    .dict_req       (dict_req),
    .dict_write     (dict_write),
    .dict_string    (dict_string),
    .dict_bank      (dict_bank),
    .dict_entry     (dict_entry),
    .dict_wdata     (dict_wdata),
    .dict_wempty    (dict_wempty),
    .dict_ack       (dict_ack),
    .dict_rdata     (dict_rdata),
    .dict_rempty    (dict_rempty)
  );

  // Decode pipeline
  ffd_front #(.LANES(LANES)) u_front (
    .clk            (clk_core),
    .rst            (core_rst),
    .cold_rst       (core_rst & core_peer_rst),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .adv            (adv),
    .grp_valid      (grp_valid),
    .grp_template   (grp_template),
    .grp_bytes      (grp_bytes),
    .grp_lane       (grp_lane),
    .template_table (template_table),
    .table_write    (table_write),
    .desc_req       (desc_req),
    .desc_write     (desc_write),
    .desc_row       (desc_row),
    .desc_wdata     (desc_wdata),
    .desc_ack       (desc_ack),
    .desc_rdata     (desc_rdata),
    .err_event      (front_err)
  );

  ffd_back #(.LANES(LANES)) u_back (
    .clk          (clk_core),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .grp_valid    (grp_valid),
    .grp_template (grp_template),
    .grp_bytes    (grp_bytes),
    .grp_lane     (grp_lane),
    .adv          (adv),
    .rec_data     (rec_data),
    .rec_mask     (rec_mask),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .dict_req     (dict_req),
    .dict_write   (dict_write),
    .dict_string  (dict_string),
    .dict_bank    (dict_bank),
    .dict_entry   (dict_entry),
    .dict_wdata   (dict_wdata),
    .dict_wempty  (dict_wempty),
    .dict_ack     (dict_ack),
    .dict_rdata   (dict_rdata),
    .dict_rempty  (dict_rempty),
    .err_event    (back_err)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
