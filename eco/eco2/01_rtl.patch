diff -ruN a/rtl/ffd_pkg.sv b/rtl/ffd_pkg.sv
--- a/rtl/ffd_pkg.sv
+++ b/rtl/ffd_pkg.sv
@@ -42,7 +42,8 @@
   localparam int ERR_PMAP_LONG        = 5;
   localparam int ERR_FIELD_LONG       = 6;
   localparam int ERR_EMPTY_PREVIOUS   = 7;
-  localparam int ERR_BITS             = 8;
+  localparam int ERR_PMAP_EXCESS      = 8;
+  localparam int ERR_BITS             = 9;
 
   // one lane of an issued group, as registered at the end of SEQ
   typedef struct packed {
diff -ruN a/rtl/front/ffd_front.sv b/rtl/front/ffd_front.sv
--- a/rtl/front/ffd_front.sv
+++ b/rtl/front/ffd_front.sv
@@ -60,6 +60,7 @@
   logic          loc_trailing;
 
   header_t       hdr_header;
+  logic [3:0]    hdr_map_last;
   logic          hdr_drop;
   logic          hdr_push;
   logic          hdr_unfinished;
@@ -90,6 +91,7 @@
   logic [3:0]    group_fields;
   logic          header_valid;
   header_t       header;
+  logic [3:0]    map_last;
   logic          header_pop;
 
   row_t          row0;
@@ -101,6 +103,7 @@
   logic          missing_event;
   logic          long_event;
   logic          surplus_event;
+  logic          excess_event;
 
   ffd_front_input u_input (
     .clk           (clk),
@@ -157,6 +160,7 @@
     .trailing         (loc_trailing),
     .template_table   (template_table),
     .header           (hdr_header),
+    .map_last         (hdr_map_last),
     .absent_max       (hdr_absent_max),
     .drop             (hdr_drop),
     .push             (hdr_push),
@@ -197,6 +201,7 @@
     .write_fields (loc_fields),
     .write_window (write_window),
     .write_header (hdr_header),
+    .write_map_last (hdr_map_last),
     .write_absent (hdr_absent_max),
     .const_blocks (const_blocks),
     .write_count  (loc_count),
@@ -224,6 +229,7 @@
     .c_window     (c_window),
     .header_valid (header_valid),
     .header       (header),
+    .map_last     (map_last),
     .header_pop   (header_pop)
   );
 
@@ -241,6 +247,7 @@
     .adv          (adv),
     .header_valid (header_valid),
     .header       (header),
+    .map_last     (map_last),
     .header_pop   (header_pop),
     .row0         (row0),
     .row1         (row1),
@@ -253,7 +260,8 @@
     .desc_wdata   (desc_wdata),
     .desc_ack     (desc_ack),
     .desc_rdata   (desc_rdata),
-    .const_blocks (const_blocks)
+    .const_blocks (const_blocks),
+    .excess_event (excess_event)
   );
 
   ffd_front_issue #(
@@ -308,6 +316,7 @@
       err_event[ERR_NO_TEMPLATE_ID] <= hdr_no_id;
       err_event[ERR_PMAP_LONG] <= hdr_map_long;
       err_event[ERR_FIELD_LONG] <= long_event | hdr_id_long;
+      err_event[ERR_PMAP_EXCESS] <= excess_event;
     end
   end
 
diff -ruN a/rtl/front/ffd_front_desc.sv b/rtl/front/ffd_front_desc.sv
--- a/rtl/front/ffd_front_desc.sv
+++ b/rtl/front/ffd_front_desc.sv
@@ -6,7 +6,8 @@
 // whether it takes bytes, its message field number and the distance back to
 // the nearest earlier descriptor on the same dictionary bank, so that the
 // sequencer only adds and compares. The APB port takes the RAM in a cycle in
-// which the fetch does not read.
+// which the fetch does not read. At a message's last row the map is checked
+// against the presence bits that the template uses.
 module ffd_front_desc
   import ffd_pkg::*;
   import ffd_front_pkg::*;
@@ -20,6 +21,7 @@
   input  logic         adv,
   input  logic         header_valid,
   input  header_t      header,
+  input  logic [3:0]   map_last,
   output logic         header_pop,
   output row_t         row0,
   output row_t         row1,
@@ -32,7 +34,8 @@
   input  logic [255:0] desc_wdata,
   output logic         desc_ack,
   output logic [255:0] desc_rdata,
-  output logic [31:0]  const_blocks
+  output logic [31:0]  const_blocks,
+  output logic         excess_event
 );
 
   logic         fetch_clk;
@@ -59,6 +62,7 @@
   logic         slot_first;
   logic         slot_last;
   logic [68:0]  map;
+  logic [6:0]   map_room;
   logic [6:0]   field_count;
   logic [15:0]  template_id;
   logic [2:0]   last_column;
@@ -82,6 +86,10 @@
   logic [6:0]   field [8];
   logic [3:0]   consume_total;
   logic [3:0]   conflict [8];
+  logic [3:0]   uses_kept;
+  logic [6:0]   map_room_left;
+  logic [8:0]   map_above;
+  logic         excess;
   row_t         row_next;
 
   // packed, because each row has a clock gate of its own
@@ -237,6 +245,26 @@
     end
   end
 
+  // Presence map longer than the template needs. map_room starts as the map
+  // bits ahead of its last byte, 7 * (bytes - 1), template ID bit included,
+  // and loses the bits that each row uses, so a last byte that holds no used
+  // bit leaves it above 0 at the last row. The bits left in the shifted map
+  // past that row's own are all unused.
+  always_comb begin
+    uses_kept = '0;
+    for (int j = 0; j < 8; j++) begin
+      uses_kept = uses_kept + {3'd0, uses[j] & in_message[j]};
+    end
+    map_above[8] = |map[68:8];
+    for (int k = 7; k >= 0; k--) begin
+      map_above[k] = map[k] | map_above[k + 1];
+    end
+  end
+
+  assign map_room_left = map_room - {3'd0, uses_kept};
+  assign excess = map_above[uses_kept] | (~map_room_left[6] & (map_room_left[5:0] != 6'd0));
+  assign excess_event = adv & transfer & slot_last & excess;
+
   // message field number of each byte-consuming descriptor
   always_comb begin
     field[0] = field_count;
@@ -288,11 +316,13 @@
   always_ff @(posedge fetch_clk) begin
     if (start) begin
       map <= header.pmap[69:1];
+      map_room <= 7'd7 * 7'(map_last);
       field_count <= 7'd0;
       template_id <= header.template_id;
       last_column <= header.last_desc[2:0];
     end else if (transfer) begin
       map <= map >> uses_total;
+      map_room <= map_room_left;
       field_count <= field_count + {3'd0, consume_total};
     end
     if (transfer) begin
diff -ruN a/rtl/front/ffd_front_header.sv b/rtl/front/ffd_front_header.sv
--- a/rtl/front/ffd_front_header.sv
+++ b/rtl/front/ffd_front_header.sv
@@ -21,6 +21,7 @@
   input  logic          trailing,
   input  logic [1023:0] template_table,
   output header_t       header,
+  output logic [3:0]    map_last,
   output logic [6:0]    absent_max,
   output logic          drop,
   output logic          push,
@@ -37,6 +38,7 @@
   logic [9:0]  map_open;
   logic [9:0]  map_end;
   logic [69:0] map_next;
+  logic [3:0]  map_last_next;
   logic [6:0]  absent_next;
   logic [7:0]  id_byte_next [11];
   logic [10:0] id_kept_next;
@@ -108,6 +110,14 @@
     .clear   (absent_next)
   );
 
+  // index of the map's last byte
+  always_comb begin
+    map_last_next = '0;
+    for (int b = 0; b < 10; b++) begin
+      map_last_next = map_last_next | (map_end[b] ? 4'(b) : 4'd0);
+    end
+  end
+
   // up to ten template ID bytes after the map, and an eleventh to tell a
   // long ID from a cut one
   always_comb begin
@@ -139,6 +149,7 @@
 
   always_ff @(posedge stage_clk) begin
     pmap <= map_next;
+    map_last <= map_last_next;
     absent_max <= absent_next;
     map_found <= |map_stop;
     map_long <= ~(|map_stop) & in_kept[10];
diff -ruN a/rtl/front/ffd_front_queue.sv b/rtl/front/ffd_front_queue.sv
--- a/rtl/front/ffd_front_queue.sv
+++ b/rtl/front/ffd_front_queue.sv
@@ -37,6 +37,7 @@
   input  field_t [31:0] write_fields,
   input  window_t       write_window,
   input  header_t       write_header,
+  input  logic [3:0]    write_map_last,
   input  logic [6:0]    write_absent,
   input  logic [31:0]   const_blocks,
   input  logic [5:0]    write_count,
@@ -64,6 +65,7 @@
   output window_t       c_window,
   output logic          header_valid,
   output header_t       header,
+  output logic [3:0]    map_last,
   input  logic          header_pop
 );
 
@@ -75,6 +77,7 @@
   field_t [DEPTH-1:0][31:0] fields_q;
   window_t [DEPTH-1:0]      window_q;
   header_t [DEPTH-1:0]      header_q;
+  logic [DEPTH-1:0][3:0]    map_last_q;
   logic [DEPTH-1:0][5:0]    count_q;
 
   logic [PW-1:0] read_index;
@@ -239,6 +242,7 @@
       fields_q[e] <= write_fields;
       window_q[e] <= write_window;
       header_q[e] <= write_header;
+      map_last_q[e] <= write_map_last;
       count_q[e] <= write_count;
     end
   end
@@ -292,6 +296,7 @@
 
   assign header_valid = start_used != '0;
   assign header = header_q[start_q[start_head]];
+  assign map_last = map_last_q[start_q[start_head]];
 
   // Entries for the templates of the last RATE_ENTRIES messages, each with
   // its table index and what was measured of it: the group rate, the fewest
