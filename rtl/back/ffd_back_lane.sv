// One decode lane: extract, pack and operator
module ffd_back_lane #(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    adv,
  input  logic                    overwrite_pck,
  input  logic                    overwrite_opr,
  input  logic                    overwrite_wbk,
  input  logic                    grp_valid,
  input  logic [511:0]            grp_bytes,
  input  ffd_pkg::lane_issue_t    issue,
  output logic                    read_request,
  output logic [4:0]              read_bank,
  output logic [6:0]              read_entry,
  output logic                    pck_read,
  output logic [4:0]              pck_bank,
  output logic [6:0]              pck_entry,
  input  logic [63:0]             bank_data,
  input  logic                    bank_empty,
  input  logic                    lower_string_null,
  output logic                    string_first_null,
  output logic [11:0]             opr_key,
  output logic                    opr_writes,
  output logic                    opr_null,
  input  logic [LANES-1:0][11:0]  opr_keys_all,
  input  logic [LANES-1:0]        opr_writes_all,
  input  logic [LANES-1:0]        opr_nulls_all,
  input  logic [LANES-1:0][11:0]  wbk_keys_all,
  input  logic [LANES-1:0]        wbk_writes_all,
  input  logic [LANES-1:0][63:0]  wbk_values_all,
  input  logic [LANES-1:0]        wbk_nulls_all,
  input  logic [LANES-1:0][63:0]  retired_values_all,
  input  logic [LANES-1:0]        retired_nulls_all,
  output logic                    empty_previous,
  output logic                    wbk_valid,
  output logic                    wbk_writes,
  output logic [63:0]             wbk_value,
  output logic                    wbk_null,
  output logic                    wbk_error,
  output logic                    wbk_string,
  output logic [5:0]              wbk_slot,
  output logic                    wbk_last,
  output logic [11:0]             wbk_key,
  output logic [63:0]             retired_value,
  output logic                    retired_null
);

  // PCK stage
  logic pck_valid;
  logic [69:0] pck_groups;
  logic [2:0] pck_ftype;
  logic [2:0] pck_op;
  logic pck_nullable;
  logic pck_present;
  logic [4:0] pck_length;
  logic pck_string_high;
  logic [5:0] pck_slot;
  logic pck_last;
  logic pck_error;
  logic [11:0] pck_key;
  logic [LANES-1:0] pck_wbk_hit;
  logic [LANES-1:0] pck_retired_hit;

  // OPR stage
  logic opr_valid;
  logic opr_error;
  logic [LANES-1:0] opr_bypass;
  logic opr_select_base;
  logic [63:0] opr_base;
  logic [63:0] opr_addend;
  logic opr_string;
  logic [5:0] opr_slot;
  logic opr_last;

  assign pck_bank = pck_key[11:7];
  assign pck_entry = pck_key[6:0];

  ffd_back_extract #(
    .LANES (LANES)
  ) u_extract (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .adv             (adv),
    .grp_valid       (grp_valid),
    .grp_bytes       (grp_bytes),
    .issue           (issue),
    .opr_keys        (opr_keys_all),
    .opr_writes      (opr_writes_all),
    .wbk_keys        (wbk_keys_all),
    .wbk_writes      (wbk_writes_all),
    .read_request    (read_request),
    .read_bank       (read_bank),
    .read_entry      (read_entry),
    .pck_valid       (pck_valid),
    .pck_read        (pck_read),
    .pck_groups      (pck_groups),
    .pck_ftype       (pck_ftype),
    .pck_op          (pck_op),
    .pck_nullable    (pck_nullable),
    .pck_present     (pck_present),
    .pck_length      (pck_length),
    .pck_string_high (pck_string_high),
    .pck_slot        (pck_slot),
    .pck_last        (pck_last),
    .pck_error       (pck_error),
    .pck_key         (pck_key),
    .pck_wbk_hit     (pck_wbk_hit),
    .pck_retired_hit (pck_retired_hit)
  );

  ffd_back_pack #(
    .LANES (LANES)
  ) u_pack (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .adv               (adv),
    .overwrite_pck     (overwrite_pck),
    .overwrite_opr     (overwrite_opr),
    .pck_valid         (pck_valid),
    .pck_groups        (pck_groups),
    .pck_ftype         (pck_ftype),
    .pck_op            (pck_op),
    .pck_nullable      (pck_nullable),
    .pck_present       (pck_present),
    .pck_length        (pck_length),
    .pck_string_high   (pck_string_high),
    .pck_slot          (pck_slot),
    .pck_last          (pck_last),
    .pck_error         (pck_error),
    .pck_key           (pck_key),
    .pck_wbk_hit       (pck_wbk_hit),
    .pck_retired_hit   (pck_retired_hit),
    .lower_string_null (lower_string_null),
    .string_first_null (string_first_null),
    .bank_data         (bank_data),
    .bank_empty        (bank_empty),
    .opr_keys          (opr_keys_all),
    .opr_writes_all    (opr_writes_all),
    .opr_nulls         (opr_nulls_all),
    .wbk_values        (wbk_values_all),
    .wbk_nulls         (wbk_nulls_all),
    .retired_values    (retired_values_all),
    .retired_nulls     (retired_nulls_all),
    .opr_valid          (opr_valid),
    .opr_null           (opr_null),
    .opr_error          (opr_error),
    .opr_empty_previous (empty_previous),
    .opr_writes         (opr_writes),
    .opr_bypass         (opr_bypass),
    .opr_select_base    (opr_select_base),
    .opr_base           (opr_base),
    .opr_addend         (opr_addend),
    .opr_string         (opr_string),
    .opr_slot          (opr_slot),
    .opr_last          (opr_last),
    .opr_key           (opr_key)
  );

  ffd_back_operator #(
    .LANES (LANES)
  ) u_operator (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .adv             (adv),
    .overwrite_opr   (overwrite_opr),
    .overwrite_wbk   (overwrite_wbk),
    .opr_valid       (opr_valid),
    .opr_null        (opr_null),
    .opr_error       (opr_error),
    .opr_writes      (opr_writes),
    .opr_bypass      (opr_bypass),
    .opr_select_base (opr_select_base),
    .opr_base        (opr_base),
    .opr_addend      (opr_addend),
    .opr_string      (opr_string),
    .opr_slot        (opr_slot),
    .opr_last        (opr_last),
    .opr_key         (opr_key),
    .wbk_values_all  (wbk_values_all),
    .wbk_valid       (wbk_valid),
    .wbk_writes      (wbk_writes),
    .wbk_value       (wbk_value),
    .wbk_null        (wbk_null),
    .wbk_error       (wbk_error),
    .wbk_string      (wbk_string),
    .wbk_slot        (wbk_slot),
    .wbk_last        (wbk_last),
    .wbk_key         (wbk_key),
    .retired_value   (retired_value),
    .retired_null    (retired_null)
  );

endmodule
