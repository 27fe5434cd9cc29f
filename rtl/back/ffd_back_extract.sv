// Lane byte select, dictionary read request and forwarding compare (XBR)
//
// An integer is taken as the ten bytes that end at its last byte, so its last
// 7-bit group always lands in byte 9 and packing needs no shift. A string is
// taken from its byte 0 (first lane) or byte 8 (second lane), and bytes outside
// the field are masked at PCK. The key is also compared with the groups that
// will be at write-back and one stage past it when this group reaches PCK, and
// the hits are registered for the forwarding there.
module ffd_back_extract #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 adv,
  input  logic                 grp_valid,
  input  logic [511:0]         grp_bytes,
  input  ffd_pkg::lane_issue_t issue,
  input  logic [LANES-1:0][11:0] opr_keys,
  input  logic [LANES-1:0]     opr_writes,
  input  logic [LANES-1:0][11:0] wbk_keys,
  input  logic [LANES-1:0]     wbk_writes,
  output logic                 read_request,
  output logic [4:0]           read_bank,
  output logic [6:0]           read_entry,
  output logic                 pck_valid,
  output logic                 pck_read,
  output logic [69:0]          pck_groups,
  output logic [2:0]           pck_ftype,
  output logic [2:0]           pck_op,
  output logic                 pck_nullable,
  output logic                 pck_present,
  output logic [4:0]           pck_length,
  output logic                 pck_string_high,
  output logic [5:0]           pck_slot,
  output logic                 pck_last,
  output logic                 pck_error,
  output logic [11:0]          pck_key,
  output logic [LANES-1:0]     pck_wbk_hit,
  output logic [LANES-1:0]     pck_retired_hit
);

  import ffd_pkg::*;

  localparam logic [4:0] STRING_BANK_BASE = 5'(2 * LANES);
  localparam int WINDOW_BYTES = 90;
  localparam int BLOCK_BYTES = 34;

  logic lane_valid;
  logic is_string;
  logic [WINDOW_BYTES-1:0][6:0] window;
  logic [BLOCK_BYTES-1:0][6:0] block;
  logic [4:0] offset;
  logic [4:0] fine_offset;
  logic [9:0][6:0] groups;
  logic [11:0] key;
  logic [LANES-1:0] wbk_hit;
  logic [LANES-1:0] retired_hit;
  logic gclk;

  assign lane_valid = grp_valid & issue.valid;
  assign is_string = issue.ftype == TYPE_ASCII;

  // byte select, 7-bit groups only
  // The window has nine zero bytes below byte 0, so that a short integer near
  // the start of grp_bytes still has ten bytes to take. The ten bytes begin at
  // window byte start + offset. The start's eight-byte block needs no add and
  // is selected first, while its low bits are added to the offset, so no carry
  // sits ahead of the wide select.
  for (genvar i = 0; i < WINDOW_BYTES; i++) begin : g_window
    if (i >= 9 && i < 73) begin : g_byte
      assign window[i] = grp_bytes[8*(i-9) +: 7];
    end else begin : g_zero
      assign window[i] = 7'd0;
    end
  end

  assign block = window[{issue.start[5:3], 3'b000} +: BLOCK_BYTES];

  // An integer of 16 bytes or more is an error, whose bytes are not used.
  always_comb begin
    if (is_string) begin
      offset = issue.string_high ? 5'd17 : 5'd9;
    end else begin
      offset = {1'b0, issue.length[3:0] - 4'd1};
    end
  end

  assign fine_offset = 5'(issue.start[2:0]) + offset;
  assign groups = block[fine_offset +: 10];

  // dictionary key and read
  assign read_bank = is_string ? STRING_BANK_BASE + {3'd0, issue.bank[0], issue.string_high} : issue.bank;
  assign read_entry = issue.entry;
  assign read_request = lane_valid & (issue.op != OP_NONE);
  assign key = {read_bank, read_entry};

  // results still in flight when this group reaches PCK
  // The group now at OPR reaches write-back and the group now at write-back is
  // retired by then. Both write their banks no earlier than this group's read.
  for (genvar m = 0; m < LANES; m++) begin : g_compare
    assign wbk_hit[m] = opr_writes[m] & (opr_keys[m] == key);
    assign retired_hit[m] = wbk_writes[m] & (wbk_keys[m] == key);
  end

  // PCK stage registers
  ffd_clock_gate u_gate (
    .clk     (clk),
    .enable  (adv | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      pck_valid <= 1'b0;
      pck_read <= 1'b0;
    end else begin
      pck_valid <= lane_valid;
      pck_read <= read_request;
    end
  end

  always_ff @(posedge gclk) begin
    pck_groups <= groups;
    pck_ftype <= issue.ftype;
    pck_op <= issue.op;
    pck_nullable <= issue.nullable;
    pck_present <= issue.present;
    pck_length <= issue.length;
    pck_string_high <= issue.string_high;
    pck_slot <= issue.slot;
    pck_last <= issue.last;
    pck_error <= issue.error;
    pck_key <= key;
    pck_wbk_hit <= wbk_hit;
    pck_retired_hit <= retired_hit;
  end

endmodule
