// Control and status registers in clk_core. A request from the APB slave is
// captured when the synchronized req_toggle differs from ack_toggle, executed in
// the next cycle, and answered by flipping ack_toggle with the read data and
// error held in registers. DESC_CMD and DICT_CMD hold their level request to the
// front or back end until its one-cycle ack, and only then answer. The handshake
// reset drops a command that still waits for its RAM port.
module ffd_regfile #(
  parameter int LANES = 8
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         peer_rst,
  input  logic                         scan_en,

  input  logic                         req_toggle,
  input  logic [9:0]                   req_word,
  input  logic                         req_write,
  input  logic [31:0]                  req_wdata,
  output logic                         ack_toggle,
  output logic [31:0]                  ack_rdata,
  output logic                         ack_error,

  input  logic [ffd_pkg::ERR_BITS-1:0] err_event,
  output logic                         irq_core,

  output logic [32*32-1:0]             template_table,
  output logic                         table_write,

  output logic                         desc_req,
  output logic                         desc_write,
  output logic [7:0]                   desc_row,
  output logic [255:0]                 desc_wdata,
  input  logic                         desc_ack,
  input  logic [255:0]                 desc_rdata,

  output logic                         dict_req,
  output logic                         dict_write,
  output logic                         dict_string,
  output logic [4:0]                   dict_bank,
  output logic [6:0]                   dict_entry,
  output logic [127:0]                 dict_wdata,
  output logic                         dict_wempty,
  input  logic                         dict_ack,
  input  logic [127:0]                 dict_rdata,
  input  logic                         dict_rempty
);

  import ffd_pkg::*;

  localparam int BANKS = 2 * LANES;
  localparam logic [31:0] ID_VALUE = 32'h4646_4401;
  localparam logic [31:0] CONFIG_VALUE = {22'h0, 6'(BANKS), 4'(LANES)};
  localparam logic [19:0] DESC_MASK = 20'hF_FF7F;

  // word addresses
  localparam logic [9:0] WORD_ID         = 10'h000;
  localparam logic [9:0] WORD_CONFIG     = 10'h001;
  localparam logic [9:0] WORD_ERR_STATUS = 10'h002;
  localparam logic [9:0] WORD_ERR_MASK   = 10'h003;
  localparam logic [9:0] WORD_DESC_ROW   = 10'h004;
  localparam logic [9:0] WORD_DESC_CMD   = 10'h005;
  localparam logic [9:0] WORD_DICT_SEL   = 10'h010;
  localparam logic [9:0] WORD_DICT_CMD   = 10'h011;
  localparam logic [9:0] WORD_DICT_FLAGS = 10'h012;

  logic handshake_rst;
  logic req_seen;
  logic open;
  logic accept;
  logic execute;
  logic exec_valid;
  logic command_busy;
  logic command_start;
  logic command_done;
  logic answer;
  logic capture_clk;
  logic answer_clk;

  logic [9:0]  word_q;
  logic        write_q;
  logic [31:0] wdata_q;

  logic        hit_stage;
  logic        hit_dict_data;
  logic        hit_template;
  logic        mapped;
  logic        refused;
  logic [31:0] read_data;
  logic        desc_word_bad;
  logic        dict_sel_bad;
  logic        command_both;
  logic        write_ok;
  logic [2:0]  new_type;
  logic [2:0]  new_op;
  logic [4:0]  new_bank;
  logic [6:0]  new_entry;

  logic [ERR_BITS-1:0] err_status;
  logic [ERR_BITS-1:0] err_mask;
  logic [ERR_BITS-1:0] err_clear;
  logic [7:0]          row;
  logic [6:0]          sel_entry;
  logic [4:0]          sel_bank;
  logic                sel_string;
  logic                dict_flags;
  logic [19:0]         stage [8];
  logic [31:0]         dict_data [4];
  logic [31:0]         template_valid;
  logic [29:0]         template_fields [32];

  // Handshake reset and request synchronizer
  ffd_reset_stretch #(.CYCLES(16)) u_handshake_reset (
    .clk   (clk),
    .rst_a (rst),
    .rst_b (peer_rst),
    .rst   (handshake_rst)
  );

  ffd_sync_clear #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .clear (handshake_rst),
    .d     (req_toggle),
    .q     (req_seen)
  );

  // Request capture
  assign command_busy = desc_req | dict_req;
  assign accept = ~handshake_rst & (req_seen != ack_toggle) & ~open & ~command_busy;
  assign execute = exec_valid & ~handshake_rst;

  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      open <= 1'b0;
      exec_valid <= 1'b0;
    end else begin
      open <= accept | (open & ~answer);
      exec_valid <= accept;
    end
  end

  ffd_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (accept) begin
      word_q <= req_word;
      write_q <= req_write;
      wdata_q <= req_wdata;
    end
  end

  // Address decode
  assign hit_stage = (word_q[9:3] == 7'h01);
  assign hit_dict_data = (word_q[9:2] == 8'h05);
  assign hit_template = (word_q[9:5] == 5'h02);

  always_comb begin
    read_data = '0;
    mapped = 1'b1;
    if (hit_stage) begin
      read_data = {12'h0, stage[word_q[2:0]]};
    end else if (hit_dict_data) begin
      read_data = dict_data[word_q[1:0]];
    end else if (hit_template) begin
      read_data = {template_valid[word_q[4:0]], 1'b0, template_fields[word_q[4:0]]};
    end else begin
      case (word_q)
        WORD_ID: read_data = ID_VALUE;
        WORD_CONFIG: read_data = CONFIG_VALUE;
        WORD_ERR_STATUS: read_data = 32'(err_status);
        WORD_ERR_MASK: read_data = 32'(err_mask);
        WORD_DESC_ROW: read_data = {24'h0, row};
        WORD_DESC_CMD: read_data = '0;
        WORD_DICT_SEL: read_data = {15'h0, sel_string, 3'h0, sel_bank, 1'b0, sel_entry};
        WORD_DICT_CMD: read_data = '0;
        WORD_DICT_FLAGS: read_data = {31'h0, dict_flags};
        default: mapped = 1'b0;
      endcase
    end
  end

  // Write checks
  assign new_type = wdata_q[DESC_TYPE_LSB +: 3];
  assign new_op = wdata_q[DESC_OP_LSB +: 3];
  assign new_bank = wdata_q[DESC_BANK_LSB +: 5];
  assign new_entry = wdata_q[DESC_ENTRY_LSB +: 7];

  always_comb begin
    desc_word_bad = 1'b0;
    if (new_type > TYPE_ASCII) begin
      desc_word_bad = 1'b1;
    end
    if (new_op > OP_DELTA) begin
      desc_word_bad = 1'b1;
    end
    if (new_type == TYPE_ASCII) begin
      if (new_op == OP_INCREMENT || new_op == OP_DELTA || new_bank > 5'd1 || new_entry > 7'd63) begin
        desc_word_bad = 1'b1;
      end
    end else if (32'(new_bank) >= BANKS) begin
      desc_word_bad = 1'b1;
    end
  end

  always_comb begin
    if (wdata_q[16]) begin
      dict_sel_bad = (wdata_q[12:8] > 5'd1) || (wdata_q[6:0] > 7'd63);
    end else begin
      dict_sel_bad = (32'(wdata_q[12:8]) >= BANKS);
    end
  end

  assign command_both = (wdata_q[1:0] == 2'b11);

  always_comb begin
    refused = ~mapped;
    if (write_q) begin
      if (word_q == WORD_ID || word_q == WORD_CONFIG) begin
        refused = 1'b1;
      end
      if (hit_stage && desc_word_bad) begin
        refused = 1'b1;
      end
      if (word_q == WORD_DICT_SEL && dict_sel_bad) begin
        refused = 1'b1;
      end
      if ((word_q == WORD_DESC_CMD || word_q == WORD_DICT_CMD) && command_both) begin
        refused = 1'b1;
      end
    end
  end

  assign write_ok = execute & write_q & ~refused;
  assign table_write = write_ok & hit_template;

  // Error status and interrupt
  assign err_clear = (write_ok && word_q == WORD_ERR_STATUS) ? wdata_q[ERR_BITS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      err_status <= '0;
      err_mask <= '0;
      irq_core <= 1'b0;
    end else begin
      err_status <= (err_status & ~err_clear) | err_event;
      if (write_ok && word_q == WORD_ERR_MASK) begin
        err_mask <= wdata_q[ERR_BITS-1:0];
      end
      irq_core <= |(err_status & err_mask);
    end
  end

  // Row and dictionary select
  always_ff @(posedge clk) begin
    if (rst) begin
      row <= '0;
      sel_entry <= '0;
      sel_bank <= '0;
      sel_string <= 1'b0;
    end else begin
      if (write_ok && word_q == WORD_DESC_ROW) begin
        row <= wdata_q[7:0];
      end
      if (write_ok && word_q == WORD_DICT_SEL) begin
        sel_entry <= wdata_q[6:0];
        sel_bank <= wdata_q[12:8];
        sel_string <= wdata_q[16];
      end
    end
  end

  // Commands
  assign command_start = write_ok & (word_q == WORD_DESC_CMD || word_q == WORD_DICT_CMD) & (wdata_q[1:0] != 2'b00);
  assign command_done = (desc_req & desc_ack) | (dict_req & dict_ack);

  // The handshake reset withdraws a command that waits for its RAM port. An ack
  // can trail the request by two cycles, and the reset lasts 16, so a late ack
  // is ignored and never taken for the next command.
  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      desc_req <= 1'b0;
      dict_req <= 1'b0;
    end else begin
      if (command_start && word_q == WORD_DESC_CMD) begin
        desc_req <= 1'b1;
      end else if (desc_ack) begin
        desc_req <= 1'b0;
      end
      if (command_start && word_q == WORD_DICT_CMD) begin
        dict_req <= 1'b1;
      end else if (dict_ack) begin
        dict_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_start) begin
      desc_write <= wdata_q[0];
      dict_write <= wdata_q[0];
    end
  end

  assign desc_row = row;
  assign dict_entry = sel_entry;
  assign dict_bank = sel_bank;
  assign dict_string = sel_string;
  assign dict_wempty = dict_flags;

  // Descriptor staging words
  for (genvar w = 0; w < 8; w++) begin : g_stage
    logic write_word;
    logic load_word;
    logic stage_clk;
    logic [19:0] value;

    assign write_word = write_ok & hit_stage & (word_q[2:0] == 3'(w));
    assign load_word = desc_req & desc_ack & ~desc_write;

    ffd_clock_gate u_gate (
      .clk     (clk),
      .enable  (write_word | load_word),
      .scan_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (write_word) begin
        value <= wdata_q[19:0] & DESC_MASK;
      end else if (load_word) begin
        value <= desc_rdata[32*w +: 20] & DESC_MASK;
      end
    end

    assign stage[w] = value;
    assign desc_wdata[32*w +: 32] = {12'h0, value};
  end

  // Dictionary data and flags
  for (genvar w = 0; w < 4; w++) begin : g_dict_data
    logic write_word;
    logic load_word;
    logic data_clk;
    logic [31:0] value;

    // an integer read loads words 0 and 1 only
    assign write_word = write_ok & hit_dict_data & (word_q[1:0] == 2'(w));
    assign load_word = dict_req & dict_ack & ~dict_write & ((w < 2) | dict_string);

    ffd_clock_gate u_gate (
      .clk     (clk),
      .enable  (write_word | load_word),
      .scan_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (write_word) begin
        value <= wdata_q;
      end else if (load_word) begin
        value <= dict_rdata[32*w +: 32];
      end
    end

    assign dict_data[w] = value;
    assign dict_wdata[32*w +: 32] = value;
  end

  always_ff @(posedge clk) begin
    if (write_ok && word_q == WORD_DICT_FLAGS) begin
      dict_flags <= wdata_q[0];
    end else if (dict_req && dict_ack && !dict_write) begin
      dict_flags <= dict_rempty;
    end
  end

  // Template table
  for (genvar t = 0; t < 32; t++) begin : g_template
    logic write_word;
    logic template_clk;
    logic valid;
    logic [29:0] fields;

    assign write_word = write_ok & hit_template & (word_q[4:0] == 5'(t));

    ffd_clock_gate u_gate (
      .clk     (clk),
      .enable  (write_word),
      .scan_en (scan_en),
      .gclk    (template_clk)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else if (write_word) begin
        valid <= wdata_q[31];
      end
    end

    always_ff @(posedge template_clk) begin
      if (write_word) begin
        fields <= wdata_q[29:0];
      end
    end

    assign template_valid[t] = valid;
    assign template_fields[t] = fields;
    assign template_table[32*t +: 32] = {valid, 1'b0, fields};
  end

  // Answer
  assign answer = (execute & ~command_start) | (command_done & open);

  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      ack_toggle <= 1'b0;
    end else if (answer) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  ffd_clock_gate u_answer_gate (
    .clk     (clk),
    .enable  (answer),
    .scan_en (scan_en),
    .gclk    (answer_clk)
  );

  // The answer is held through a reset, because the APB side may be taking
  // it at that moment.
  always_ff @(posedge answer_clk) begin
    if (answer) begin
      ack_rdata <= (execute && !write_q && mapped) ? read_data : '0;
      ack_error <= execute & refused;
    end
  end

endmodule
