diff -ruN a/rtl/back/ffd_back_adder.sv b/rtl/back/ffd_back_adder.sv
--- a/rtl/back/ffd_back_adder.sv
+++ b/rtl/back/ffd_back_adder.sv
@@ -3,10 +3,12 @@
 // Both words are Kogge-Stone trees. The upper tree starts at bit 32 as if its
 // carry in were zero, and carry_32 joins it only at the end, so every upper sum
 // bit is two gates behind carry_32. Gates can then be put on carry_32 alone
-// without touching either tree.
+// without touching either tree. With wrap_32 set the carry is cut, so the low
+// word wraps at 2^32 and the upper word is the sum of the upper words alone.
 module ffd_back_adder (
   input  logic [63:0] a,
   input  logic [63:0] b,
+  input  logic        wrap_32,
   output logic [63:0] sum
 );
 
@@ -40,7 +42,7 @@
   end
 
   // carries
-  assign carry_32 = span_generate[LEVELS][31];
+  assign carry_32 = span_generate[LEVELS][31] & ~wrap_32;
   assign carry[0] = 1'b0;
   assign carry[31:1] = span_generate[LEVELS][30:0];
   assign carry[32] = carry_32;
diff -ruN a/rtl/back/ffd_back_lane.sv b/rtl/back/ffd_back_lane.sv
--- a/rtl/back/ffd_back_lane.sv
+++ b/rtl/back/ffd_back_lane.sv
@@ -71,6 +71,7 @@
   logic opr_select_base;
   logic [63:0] opr_base;
   logic [63:0] opr_addend;
+  logic opr_uint32;
   logic opr_string;
   logic [5:0] opr_slot;
   logic opr_last;
@@ -155,6 +156,7 @@
     .opr_select_base    (opr_select_base),
     .opr_base           (opr_base),
     .opr_addend         (opr_addend),
+    .opr_uint32         (opr_uint32),
     .opr_string         (opr_string),
     .opr_slot          (opr_slot),
     .opr_last          (opr_last),
@@ -178,6 +180,7 @@
     .opr_select_base (opr_select_base),
     .opr_base        (opr_base),
     .opr_addend      (opr_addend),
+    .opr_uint32      (opr_uint32),
     .opr_string      (opr_string),
     .opr_slot        (opr_slot),
     .opr_last        (opr_last),
diff -ruN a/rtl/back/ffd_back_operator.sv b/rtl/back/ffd_back_operator.sv
--- a/rtl/back/ffd_back_operator.sv
+++ b/rtl/back/ffd_back_operator.sv
@@ -24,6 +24,7 @@
   input  logic                    opr_select_base,
   input  logic [63:0]             opr_base,
   input  logic [63:0]             opr_addend,
+  input  logic                    opr_uint32,
   input  logic                    opr_string,
   input  logic [5:0]              opr_slot,
   input  logic                    opr_last,
@@ -56,9 +57,10 @@
   end
 
   ffd_back_adder u_adder (
-    .a   (base_value),
-    .b   (opr_addend),
-    .sum (sum)
+    .a       (base_value),
+    .b       (opr_addend),
+    .wrap_32 (opr_uint32),
+    .sum     (sum)
   );
 
   // write-back stage registers
diff -ruN a/rtl/back/ffd_back_pack.sv b/rtl/back/ffd_back_pack.sv
--- a/rtl/back/ffd_back_pack.sv
+++ b/rtl/back/ffd_back_pack.sv
@@ -51,6 +51,7 @@
   output logic                    opr_select_base,
   output logic [63:0]             opr_base,
   output logic [63:0]             opr_addend,
+  output logic                    opr_uint32,
   output logic                    opr_string,
   output logic [5:0]              opr_slot,
   output logic                    opr_last,
@@ -62,6 +63,7 @@
   logic is_string;
   logic is_signed;
   logic is_32bit;
+  logic is_uint32;
   logic [9:0][6:0] group_from_end;
   logic [9:0] in_field;
   logic sign;
@@ -123,6 +125,7 @@
   assign is_string = pck_ftype == TYPE_ASCII;
   assign is_signed = (pck_ftype == TYPE_INT32) | (pck_ftype == TYPE_INT64);
   assign is_32bit = (pck_ftype == TYPE_UINT32) | (pck_ftype == TYPE_INT32);
+  assign is_uint32 = pck_ftype == TYPE_UINT32;
 
   // integer groups, last group first
   for (genvar j = 0; j < 10; j++) begin : g_group
@@ -160,7 +163,9 @@
   assign adjusted = decrement ? zero_filled - 64'd1 : decoded;
 
   // 32-bit types
-  assign delta_sign_extend = (pck_op == OP_DELTA) & is_32bit;
+  // A uint32 delta is zero-extended, and OPR cuts the carry into the upper
+  // word, so increment and delta of a uint32 wrap at 2^32.
+  assign delta_sign_extend = (pck_op == OP_DELTA) & is_32bit & ~is_uint32;
   assign upper_fill = (is_signed | delta_sign_extend) & adjusted[31];
   assign integer_value = is_32bit ? {{32{upper_fill}}, adjusted[31:0]} : adjusted;
 
@@ -306,6 +311,7 @@
   always_ff @(posedge gclk) begin
     opr_base <= base;
     opr_addend <= addend;
+    opr_uint32 <= is_uint32;
     opr_string <= is_string;
     opr_slot <= pck_slot;
     opr_last <= pck_last;
