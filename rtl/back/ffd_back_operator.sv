// Field add and result registers (OPR)
//
// The result is base + addend. PCK has already settled the operator, the null
// and empty cases and the write flag, and gives the base as a one-hot select:
// one of the previous group's results when it wrote the same key, the base it
// read or forwarded itself, or none. So the one-cycle loop from the result
// registers back to them holds only that select and the adder. Results stay one
// more stage in the retired registers, because a group three behind reads the
// bank at the edge of their write.
module ffd_back_operator #(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    adv,
  input  logic                    overwrite_opr,
  input  logic                    overwrite_wbk,
  input  logic                    opr_valid,
  input  logic                    opr_null,
  input  logic                    opr_error,
  input  logic                    opr_writes,
  input  logic [LANES-1:0]        opr_bypass,
  input  logic                    opr_select_base,
  input  logic [63:0]             opr_base,
  input  logic [63:0]             opr_addend,
  input  logic                    opr_string,
  input  logic [5:0]              opr_slot,
  input  logic                    opr_last,
  input  logic [11:0]             opr_key,
  input  logic [LANES-1:0][63:0]  wbk_values_all,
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

  logic [63:0] base_value;
  logic [63:0] sum;
  logic wbk_gclk;
  logic retired_gclk;

  // base select and add
  always_comb begin
    base_value = {64{opr_select_base}} & opr_base;
    for (int m = 0; m < LANES; m++) begin
      base_value = base_value | ({64{opr_bypass[m]}} & wbk_values_all[m]);
    end
  end

  ffd_back_adder u_adder (
    .a   (base_value),
    .b   (opr_addend),
    .sum (sum)
  );

  // write-back stage registers
  ffd_clock_gate u_wbk_gate (
    .clk     (clk),
    .enable  (adv | rst),
    .scan_en (scan_en),
    .gclk    (wbk_gclk)
  );

  always_ff @(posedge wbk_gclk) begin
    if (rst) begin
      wbk_valid <= 1'b0;
    end else begin
      wbk_valid <= opr_valid;
    end
  end

  // write flag, which a register write to the key clears
  always_ff @(posedge clk) begin
    if (rst) begin
      wbk_writes <= 1'b0;
    end else if (adv) begin
      wbk_writes <= opr_writes & ~overwrite_opr;
    end else if (overwrite_wbk) begin
      wbk_writes <= 1'b0;
    end
  end

  always_ff @(posedge wbk_gclk) begin
    wbk_value <= sum;
    wbk_null <= opr_null;
    wbk_error <= opr_error;
    wbk_string <= opr_string;
    wbk_slot <= opr_slot;
    wbk_last <= opr_last;
    wbk_key <= opr_key;
  end

  // retired results, one stage past write-back
  ffd_clock_gate u_retired_gate (
    .clk     (clk),
    .enable  (adv | rst),
    .scan_en (scan_en),
    .gclk    (retired_gclk)
  );

  always_ff @(posedge retired_gclk) begin
    retired_value <= wbk_value;
    retired_null <= wbk_null;
  end

endmodule
