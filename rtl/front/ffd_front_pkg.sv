// Records passed between the units of the front end
package ffd_front_pkg;

  // one field of a window
  typedef struct packed {
    logic [4:0] start;
    logic [3:0] size;
    logic       long;
  } field_t;

  // message header, found in the first window
  typedef struct packed {
    logic [69:0] pmap;
    logic [15:0] template_id;
    logic [7:0]  first_row;
    logic [5:0]  last_desc;
    logic [4:0]  table_index;
  } header_t;

  // window flags and field numbering
  typedef struct packed {
    logic       drop;
    logic       first;
    logic       last;
    logic       carry_out;
    logic       straddle;
    logic       keep_prev;
    logic       has_fields;
    logic [6:0] base;
    logic [6:0] limit;
  } window_t;

  // descriptor as the sequencer takes it
  typedef struct packed {
    logic       valid;
    logic       last;
    logic [2:0] ftype;
    logic [2:0] op;
    logic       nullable;
    logic [4:0] bank;
    logic [6:0] entry;
    logic [5:0] slot;
    logic       present;
    logic       consume;
    logic       text;
    logic [3:0] conflict;
    logic [6:0] field;
  } desc_t;

  // descriptor row
  typedef struct packed {
    logic        last_row;
    logic [15:0] template_id;
    desc_t [7:0] desc;
  } row_t;

endpackage
