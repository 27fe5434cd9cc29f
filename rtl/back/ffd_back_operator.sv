// Field operator and result registers (OPR)
//
// The base is replaced by the previous group's result when that group wrote the
// same key, which closes the one-cycle loop from the result registers through
// the lane select and the adder back to the result registers. The select was
// registered at PCK with the write flag folded in, so the loop holds no compare.
// Results stay one more stage in the retired registers, because a group three
// behind reads the bank at the edge of their write.
module ffd_back_operator #(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    adv,
  input  logic                    opr_valid,
  input  logic                    opr_error_in,
  input  logic                    opr_null_direct,
  input  logic                    opr_take_wire,
  input  logic                    opr_take_base,
  input  logic                    opr_checked,
  input  logic                    opr_increment,
  input  logic                    opr_delta,
  input  logic                    opr_write_wire,
  input  logic [63:0]             opr_operand,
  input  logic [63:0]             opr_base,
  input  logic                    opr_base_empty,
  input  logic [LANES-1:0]        opr_bypass,
  input  logic                    opr_bypass_hit,
  input  logic                    opr_nullable,
  input  logic                    opr_string,
  input  logic [5:0]              opr_slot,
  input  logic                    opr_last,
  input  logic [11:0]             opr_key,
  input  logic [LANES-1:0][63:0]  wbk_values_all,
  input  logic [LANES-1:0]        wbk_nulls_all,
  output logic                    writes_next,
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

  logic [63:0] bypass_value;
  logic [63:0] base_value;
  logic base_empty;
  logic [63:0] sum;
  logic empty_hit;
  logic select_base;
  logic select_sum;
  logic result_null;
  logic [63:0] result_value;
  logic wbk_gclk;
  logic retired_gclk;

  // next-window bypass
  always_comb begin
    bypass_value = '0;
    for (int m = 0; m < LANES; m++) begin
      bypass_value = bypass_value | ({64{opr_bypass[m]}} & wbk_values_all[m]);
    end
  end

  assign base_value = opr_bypass_hit ? bypass_value : opr_base;
  assign base_empty = opr_bypass_hit ? |(opr_bypass & wbk_nulls_all) : opr_base_empty;

  ffd_back_adder u_adder (
    .a   (base_value),
    .b   (opr_operand),
    .sum (sum)
  );

  // operator result
  assign empty_hit = (opr_checked | opr_increment) & base_empty;
  assign select_base = opr_take_base | (opr_checked & ~base_empty);
  assign select_sum = (opr_increment | opr_delta) & ~base_empty;
  assign result_null = opr_null_direct | (empty_hit & opr_nullable);
  assign empty_previous = (empty_hit & ~opr_nullable) | (opr_delta & base_empty);
  assign writes_next = opr_write_wire | select_sum;
  assign result_value = ({64{opr_take_wire}} & opr_operand) | ({64{select_base}} & base_value) | ({64{select_sum}} & sum);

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
      wbk_writes <= 1'b0;
    end else begin
      wbk_valid <= opr_valid;
      wbk_writes <= writes_next;
    end
  end

  always_ff @(posedge wbk_gclk) begin
    wbk_value <= result_value;
    wbk_null <= result_null;
    wbk_error <= opr_error_in | empty_previous;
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
