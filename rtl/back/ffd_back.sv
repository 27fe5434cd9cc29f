// Field decoder back end: decode lanes, dictionary and record formatter
//
// Each group from the sequencer passes XBR, PCK, OPR and WBK in the lanes and
// leaves from the output register four cycles after the group register. All
// stages, the bank reads and write-backs and the bypass and forwarding state
// advance together on adv, which the formatter drives from a register.
module ffd_back #(
  parameter int LANES = 8
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic                                grp_valid,
  input  logic [15:0]                         grp_template,
  input  logic [511:0]                        grp_bytes,
  input  ffd_pkg::lane_issue_t [LANES-1:0]    grp_lane,
  output logic                                adv,
  output logic [96*LANES-1:0]                 rec_data,
  output logic [LANES-1:0]                    rec_mask,
  output logic                                rec_valid,
  input  logic                                rec_ready,
  input  logic                                dict_req,
  input  logic                                dict_write,
  input  logic                                dict_string,
  input  logic [4:0]                          dict_bank,
  input  logic [6:0]                          dict_entry,
  input  logic [127:0]                        dict_wdata,
  input  logic                                dict_wempty,
  output logic                                dict_ack,
  output logic [127:0]                        dict_rdata,
  output logic                                dict_rempty,
  output logic [ffd_pkg::ERR_BITS-1:0]        err_event
);

  import ffd_pkg::*;

  // dictionary requests
  logic [LANES-1:0] read_request;
  logic [LANES-1:0][4:0] read_bank;
  logic [LANES-1:0][6:0] read_entry;
  logic [LANES-1:0] pck_read;
  logic [LANES-1:0][4:0] pck_bank;
  logic [LANES-1:0][6:0] pck_entry;
  logic [LANES-1:0] overwrite_pck;
  logic [LANES-1:0] overwrite_opr;
  logic [LANES-1:0] overwrite_wbk;
  logic [LANES-1:0][63:0] bank_data;
  logic [LANES-1:0] bank_empty;

  // results in flight
  logic [LANES-1:0] string_first_null;
  logic [LANES-1:0] lower_string_null;
  logic [LANES-1:0][11:0] opr_keys;
  logic [LANES-1:0] opr_writes;
  logic [LANES-1:0] opr_nulls;
  logic [LANES-1:0] empty_previous;
  logic [LANES-1:0] wbk_valid;
  logic [LANES-1:0] wbk_writes;
  logic [LANES-1:0][63:0] wbk_values;
  logic [LANES-1:0] wbk_nulls;
  logic [LANES-1:0] wbk_errors;
  logic [LANES-1:0] wbk_strings;
  logic [LANES-1:0][5:0] wbk_slots;
  logic [LANES-1:0] wbk_lasts;
  logic [LANES-1:0][11:0] wbk_keys;
  logic [LANES-1:0][4:0] wbk_banks;
  logic [LANES-1:0][6:0] wbk_entries;
  logic [LANES-1:0][63:0] retired_values;
  logic [LANES-1:0] retired_nulls;

  // group template and events
  logic [15:0] pck_template;
  logic [15:0] opr_template;
  logic [15:0] wbk_template;
  logic template_gclk;
  logic empty_event;

  // decode lanes
  // A string's second lane takes its null from the lane below, which holds the
  // string's first byte. Lane 0 never holds a second string lane.
  assign lower_string_null = {string_first_null[LANES-2:0], 1'b0};

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ffd_back_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk                (clk),
      .rst                (rst),
      .scan_en            (scan_en),
      .adv                (adv),
      .overwrite_pck      (overwrite_pck[l]),
      .overwrite_opr      (overwrite_opr[l]),
      .overwrite_wbk      (overwrite_wbk[l]),
      .grp_valid          (grp_valid),
      .grp_bytes          (grp_bytes),
      .issue              (grp_lane[l]),
      .read_request       (read_request[l]),
      .read_bank          (read_bank[l]),
      .read_entry         (read_entry[l]),
      .pck_read           (pck_read[l]),
      .pck_bank           (pck_bank[l]),
      .pck_entry          (pck_entry[l]),
      .bank_data          (bank_data[l]),
      .bank_empty         (bank_empty[l]),
      .lower_string_null  (lower_string_null[l]),
      .string_first_null  (string_first_null[l]),
      .opr_key            (opr_keys[l]),
      .opr_writes         (opr_writes[l]),
      .opr_null           (opr_nulls[l]),
      .opr_keys_all       (opr_keys),
      .opr_writes_all     (opr_writes),
      .opr_nulls_all      (opr_nulls),
      .wbk_keys_all       (wbk_keys),
      .wbk_writes_all     (wbk_writes),
      .wbk_values_all     (wbk_values),
      .wbk_nulls_all      (wbk_nulls),
      .retired_values_all (retired_values),
      .retired_nulls_all  (retired_nulls),
      .empty_previous     (empty_previous[l]),
      .wbk_valid          (wbk_valid[l]),
      .wbk_writes         (wbk_writes[l]),
      .wbk_value          (wbk_values[l]),
      .wbk_null           (wbk_nulls[l]),
      .wbk_error          (wbk_errors[l]),
      .wbk_string         (wbk_strings[l]),
      .wbk_slot           (wbk_slots[l]),
      .wbk_last           (wbk_lasts[l]),
      .wbk_key            (wbk_keys[l]),
      .retired_value      (retired_values[l]),
      .retired_null       (retired_nulls[l])
    );
  end

  // dictionary
  for (genvar l = 0; l < LANES; l++) begin : g_key
    assign wbk_banks[l] = wbk_keys[l][11:7];
    assign wbk_entries[l] = wbk_keys[l][6:0];
  end

  ffd_back_dict #(
    .LANES (LANES)
  ) u_dict (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .adv           (adv),
    .read_request  (read_request),
    .read_bank     (read_bank),
    .read_entry    (read_entry),
    .pck_read      (pck_read),
    .pck_bank      (pck_bank),
    .pck_entry     (pck_entry),
    .opr_keys      (opr_keys),
    .opr_writes    (opr_writes),
    .lane_data     (bank_data),
    .lane_empty    (bank_empty),
    .write_request (wbk_writes),
    .write_bank    (wbk_banks),
    .write_entry   (wbk_entries),
    .write_value   (wbk_values),
    .write_empty   (wbk_nulls),
    .dict_req      (dict_req),
    .dict_write    (dict_write),
    .dict_string   (dict_string),
    .dict_bank     (dict_bank),
    .dict_entry    (dict_entry),
    .dict_wdata    (dict_wdata),
    .dict_wempty   (dict_wempty),
    .dict_ack      (dict_ack),
    .dict_rdata    (dict_rdata),
    .dict_rempty   (dict_rempty),
    .overwrite_pck (overwrite_pck),
    .overwrite_opr (overwrite_opr),
    .overwrite_wbk (overwrite_wbk)
  );

  // template through the stages
  ffd_clock_gate u_template_gate (
    .clk     (clk),
    .enable  (adv | rst),
    .scan_en (scan_en),
    .gclk    (template_gclk)
  );

  always_ff @(posedge template_gclk) begin
    pck_template <= grp_template;
    opr_template <= pck_template;
    wbk_template <= opr_template;
  end

  // record formatter and stall
  ffd_back_format #(
    .LANES (LANES)
  ) u_format (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .adv          (adv),
    .wbk_valid    (wbk_valid),
    .wbk_template (wbk_template),
    .wbk_value    (wbk_values),
    .wbk_slot     (wbk_slots),
    .wbk_null     (wbk_nulls),
    .wbk_string   (wbk_strings),
    .wbk_last     (wbk_lasts),
    .wbk_error    (wbk_errors),
    .rec_data     (rec_data),
    .rec_mask     (rec_mask),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready)
  );

  // empty previous value, one pulse per group
  always_ff @(posedge clk) begin
    empty_event <= adv & |empty_previous;
  end

  always_comb begin
    err_event = '0;
    err_event[ERR_EMPTY_PREVIOUS] = empty_event;
  end

endmodule
