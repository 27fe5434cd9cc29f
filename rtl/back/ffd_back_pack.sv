// Field pack, dictionary base and operator (PCK)
//
// The lane's bytes are stripped of their stop bits and packed to the field's
// type. The base is the bank word unless the hits registered at XBR show that
// one of the two groups ahead wrote the key. Their write-back lands on or after
// the edge of this group's bank read, so their results come from the write-back
// and retired registers instead. When the group now at OPR writes the key, OPR
// takes its result as the base (the bypass). Its null and write flags are
// registers already, so the operator is settled here whatever the base, and OPR
// only adds the base it selects and the addend given to it.
module ffd_back_pack #(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    adv,
  input  logic                    overwrite_pck,
  input  logic                    overwrite_opr,
  input  logic                    pck_valid,
  input  logic [69:0]             pck_groups,
  input  logic [2:0]              pck_ftype,
  input  logic [2:0]              pck_op,
  input  logic                    pck_nullable,
  input  logic                    pck_present,
  input  logic [4:0]              pck_length,
  input  logic                    pck_string_high,
  input  logic [5:0]              pck_slot,
  input  logic                    pck_last,
  input  logic                    pck_error,
  input  logic [11:0]             pck_key,
  input  logic [LANES-1:0]        pck_wbk_hit,
  input  logic [LANES-1:0]        pck_retired_hit,
  input  logic                    lower_string_null,
  output logic                    string_first_null,
  input  logic [63:0]             bank_data,
  input  logic                    bank_empty,
  input  logic [LANES-1:0][11:0]  opr_keys,
  input  logic [LANES-1:0]        opr_writes_all,
  input  logic [LANES-1:0]        opr_nulls,
  input  logic [LANES-1:0][63:0]  wbk_values,
  input  logic [LANES-1:0]        wbk_nulls,
  input  logic [LANES-1:0][63:0]  retired_values,
  input  logic [LANES-1:0]        retired_nulls,
  output logic                    opr_valid,
  output logic                    opr_null,
  output logic                    opr_error,
  output logic                    opr_empty_previous,
  output logic                    opr_writes,
  output logic [LANES-1:0]        opr_bypass,
  output logic                    opr_select_base,
  output logic [63:0]             opr_base,
  output logic [63:0]             opr_addend,
  output logic                    opr_string,
  output logic [5:0]              opr_slot,
  output logic                    opr_last,
  output logic [11:0]             opr_key
);

  import ffd_pkg::*;

  logic is_string;
  logic is_signed;
  logic is_32bit;
  logic [9:0][6:0] group_from_end;
  logic [9:0] in_field;
  logic sign;
  logic fill;
  logic [8:0][6:0] field_groups;
  logic [9:0][6:0] masked_groups;
  logic wire_zero;
  logic integer_null;
  logic decrement;
  logic [63:0] decoded;
  logic [63:0] zero_filled;
  logic [63:0] adjusted;
  (* keep *) logic delta_sign_extend;
  logic upper_fill;
  logic [63:0] integer_value;
  logic [63:0] string_value;
  logic string_null;
  logic [63:0] wire_value;
  logic wire_null;
  logic live;
  logic op_none;
  logic op_constant;
  logic op_default;
  logic op_copy;
  logic op_increment;
  logic op_delta;
  logic take_wire;
  logic take_increment;
  logic take_delta;
  logic constant_null;
  logic pck_fresh;
  logic opr_write_flag;
  logic opr_dropped;
  logic [LANES-1:0] wbk_hit;
  logic [LANES-1:0] retired_hit;
  logic [LANES-1:0] bypass_select;
  logic bypass_hit;
  logic bypass_empty;
  logic [63:0] wbk_value;
  logic [63:0] retired_value;
  logic [63:0] base;
  logic base_empty;
  logic read_empty;
  logic null_direct;
  logic wire_taken;
  logic constant_taken;
  logic checked;
  logic delta;
  logic write_wire;
  logic base_used;
  logic empty_hit;
  logic select_sum;
  logic result_null;
  logic empty_previous;
  logic writes;
  logic [63:0] addend;
  logic gclk;

  assign is_string = pck_ftype == TYPE_ASCII;
  assign is_signed = (pck_ftype == TYPE_INT32) | (pck_ftype == TYPE_INT64);
  assign is_32bit = (pck_ftype == TYPE_UINT32) | (pck_ftype == TYPE_INT32);

  // integer groups, last group first
  for (genvar j = 0; j < 10; j++) begin : g_group
    assign group_from_end[j] = pck_groups[7*(9-j) +: 7];
    assign in_field[j] = pck_length > 5'(j);
    assign masked_groups[j] = in_field[j] ? group_from_end[j] : 7'd0;
  end

  // the low 64 bits of the field, sign-filled above its first group
  for (genvar j = 0; j < 9; j++) begin : g_fill
    assign field_groups[j] = in_field[j] ? group_from_end[j] : {7{fill}};
  end

  assign decoded = {in_field[9] ? group_from_end[9][0] : fill, field_groups};

  // sign from bit 6 of the field's first byte, on signed types and every delta
  always_comb begin
    sign = 1'b0;
    for (int j = 0; j < 10; j++) begin
      sign |= (pck_length == 5'(j + 1)) & group_from_end[j][6];
    end
  end

  assign fill = (is_signed | op_delta) & sign;

  // nullable adjust
  // Null and sign are judged on the whole field, not on the low 64 bits, so a
  // ten-byte field that wraps past 2^64 still decodes as FAST defines it.
  // A value to decrement has no sign fill, so the subtract takes the zero-filled
  // field and does not wait for the sign.
  assign wire_zero = masked_groups == '0;
  assign integer_null = pck_nullable & wire_zero;
  assign decrement = pck_nullable & ~wire_zero & ~fill;
  assign zero_filled = 64'(masked_groups);
  assign adjusted = decrement ? zero_filled - 64'd1 : decoded;

  // 32-bit types
  assign delta_sign_extend = (pck_op == OP_DELTA) & is_32bit;
  assign upper_fill = (is_signed | delta_sign_extend) & adjusted[31];
  assign integer_value = is_32bit ? {{32{upper_fill}}, adjusted[31:0]} : adjusted;

  // string characters
  for (genvar i = 0; i < 8; i++) begin : g_char
    logic char_in_field;
    assign char_in_field = pck_length > 5'({pck_string_high, 3'(i)});
    assign string_value[8*i +: 8] = char_in_field ? {1'b0, pck_groups[7*i +: 7]} : 8'd0;
  end

  // A string's null is seen by its first lane, which holds byte 0.
  assign string_first_null = pck_nullable & (pck_length == 5'd1) & (pck_groups[6:0] == 7'd0);
  assign string_null = pck_string_high ? lower_string_null : string_first_null;

  assign wire_value = is_string ? string_value : integer_value;
  assign wire_null = is_string ? string_null : integer_null;

  // operator selects
  assign live = pck_valid & ~pck_error;
  assign op_none = pck_op == OP_NONE;
  assign op_constant = pck_op == OP_CONSTANT;
  assign op_default = pck_op == OP_DEFAULT;
  assign op_copy = pck_op == OP_COPY;
  assign op_increment = pck_op == OP_INCREMENT;
  assign op_delta = pck_op == OP_DELTA;

  assign take_wire = live & (op_none | ((op_default | op_copy | op_increment) & pck_present));
  assign take_increment = live & op_increment & ~pck_present;
  assign take_delta = live & op_delta;
  assign constant_null = pck_nullable & ~pck_present;

  // forwarding from the write-back and retired registers
  // A register write to the key during a stall leaves the bank word as the base.
  assign wbk_hit = pck_wbk_hit & {LANES{~pck_fresh}};
  assign retired_hit = pck_retired_hit & {LANES{~pck_fresh}};

  always_comb begin
    wbk_value = '0;
    retired_value = '0;
    for (int m = 0; m < LANES; m++) begin
      wbk_value = wbk_value | ({64{wbk_hit[m]}} & wbk_values[m]);
      retired_value = retired_value | ({64{retired_hit[m]}} & retired_values[m]);
    end
  end

  always_comb begin
    if (|wbk_hit) begin
      base = wbk_value;
      read_empty = |(wbk_hit & wbk_nulls);
    end else if (|retired_hit) begin
      base = retired_value;
      read_empty = |(retired_hit & retired_nulls);
    end else begin
      base = bank_data;
      read_empty = bank_empty;
    end
  end

  // bypass from the group now at OPR
  // A null it writes leaves the value 0 with the empty flag, as in the bank.
  for (genvar m = 0; m < LANES; m++) begin : g_bypass
    assign bypass_select[m] = opr_writes_all[m] & (opr_keys[m] == pck_key);
  end

  assign bypass_hit = |bypass_select;
  assign bypass_empty = |(bypass_select & opr_nulls);
  assign base_empty = bypass_hit ? bypass_empty : read_empty;

  // operator result
  // The base select and the addend do not wait for the empty flag. Where the
  // flag matters the record is null or an error and nothing is written, and the
  // formatter clears the value of such records.
  assign null_direct = ((take_wire | take_delta) & wire_null) | (live & op_constant & constant_null);
  assign wire_taken = take_wire & ~wire_null;
  assign constant_taken = live & op_constant & ~constant_null;
  assign checked = live & (op_default | op_copy) & ~pck_present;
  assign delta = take_delta & ~wire_null;
  assign write_wire = live & (op_copy | op_increment) & pck_present;

  assign base_used = constant_taken | checked | take_increment | delta;
  assign empty_hit = (checked | take_increment) & base_empty;
  assign select_sum = (take_increment | delta) & ~base_empty;
  assign result_null = null_direct | (empty_hit & pck_nullable);
  assign empty_previous = (empty_hit & ~pck_nullable) | (delta & base_empty);
  assign writes = write_wire | select_sum;

  always_comb begin
    if (wire_taken | delta) begin
      addend = wire_value;
    end else if (take_increment) begin
      addend = 64'd1;
    end else begin
      addend = '0;
    end
  end

  // OPR stage registers
  ffd_clock_gate u_gate (
    .clk     (clk),
    .enable  (adv | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      opr_valid <= 1'b0;
      opr_null <= 1'b0;
      opr_error <= 1'b0;
      opr_empty_previous <= 1'b0;
      opr_write_flag <= 1'b0;
      opr_bypass <= '0;
      opr_select_base <= 1'b0;
    end else begin
      opr_valid <= pck_valid;
      opr_null <= result_null;
      opr_error <= (pck_valid & pck_error) | empty_previous;
      opr_empty_previous <= empty_previous;
      opr_write_flag <= writes;
      opr_bypass <= bypass_select & {LANES{base_used}};
      opr_select_base <= base_used & ~bypass_hit;
    end
  end

  // write-back given up to a register write
  // In a stall the group at OPR drops its write and the group at PCK takes the
  // new entry. Otherwise the group at PCK drops its write as it moves on.
  always_ff @(posedge clk) begin
    if (rst) begin
      pck_fresh <= 1'b0;
      opr_dropped <= 1'b0;
    end else if (adv) begin
      pck_fresh <= 1'b0;
      opr_dropped <= overwrite_pck;
    end else begin
      pck_fresh <= pck_fresh | overwrite_pck;
      opr_dropped <= opr_dropped | overwrite_opr;
    end
  end

  assign opr_writes = opr_write_flag & ~opr_dropped;

  always_ff @(posedge gclk) begin
    opr_base <= base;
    opr_addend <= addend;
    opr_string <= is_string;
    opr_slot <= pck_slot;
    opr_last <= pck_last;
    opr_key <= pck_key;
  end

endmodule
