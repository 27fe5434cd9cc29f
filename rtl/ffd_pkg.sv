// Shared codes and formats of the field decoder
package ffd_pkg;

  // field types
  localparam logic [2:0] TYPE_UINT32 = 3'd0;
  localparam logic [2:0] TYPE_INT32  = 3'd1;
  localparam logic [2:0] TYPE_UINT64 = 3'd2;
  localparam logic [2:0] TYPE_INT64  = 3'd3;
  localparam logic [2:0] TYPE_ASCII  = 3'd4;

  // operators
  localparam logic [2:0] OP_NONE      = 3'd0;
  localparam logic [2:0] OP_CONSTANT  = 3'd1;
  localparam logic [2:0] OP_DEFAULT   = 3'd2;
  localparam logic [2:0] OP_COPY      = 3'd3;
  localparam logic [2:0] OP_INCREMENT = 3'd4;
  localparam logic [2:0] OP_DELTA     = 3'd5;

  // descriptor word
  localparam int DESC_TYPE_LSB     = 0;
  localparam int DESC_OP_LSB       = 3;
  localparam int DESC_NULLABLE_BIT = 6;
  localparam int DESC_BANK_LSB     = 8;
  localparam int DESC_ENTRY_LSB    = 13;

  // record
  localparam int REC_BITS         = 96;
  localparam int REC_VALUE_LSB    = 0;
  localparam int REC_TEMPLATE_LSB = 64;
  localparam int REC_SLOT_LSB     = 80;
  localparam int REC_NULL_BIT     = 86;
  localparam int REC_STRING_BIT   = 87;
  localparam int REC_LAST_BIT     = 88;
  localparam int REC_ERROR_BIT    = 89;

  // sticky error status bits
  localparam int ERR_UNFINISHED       = 0;
  localparam int ERR_SURPLUS          = 1;
  localparam int ERR_MISSING          = 2;
  localparam int ERR_UNKNOWN_TEMPLATE = 3;
  localparam int ERR_NO_TEMPLATE_ID   = 4;
  localparam int ERR_PMAP_LONG        = 5;
  localparam int ERR_FIELD_LONG       = 6;
  localparam int ERR_EMPTY_PREVIOUS   = 7;
  localparam int ERR_BITS             = 8;

  // one lane of an issued group, as registered at the end of SEQ
  typedef struct packed {
    logic       valid;
    logic [2:0] ftype;
    logic [2:0] op;
    logic       nullable;
    logic [4:0] bank;
    logic [6:0] entry;
    logic       present;
    logic [5:0] start;
    logic [4:0] length;
    logic       string_high;
    logic [5:0] slot;
    logic       last;
    logic       error;
  } lane_issue_t;

endpackage
