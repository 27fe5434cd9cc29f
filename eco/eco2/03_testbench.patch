diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -50,14 +50,14 @@
       "+test=fields",
       "+test=header",
       "+test=operators",
-      "+test=strings",
-      "+test=banks",
+      "+test=strings +then=banks",
       "+test=errors",
       "+test=backpressure +seed=1",
       "+test=core_reset",
       "+test=apb_reset",
       "+test=apb",
-      "+test=random +seed=7"
+      "+test=random +seed=7",
+      "+test=eco2_presence"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN a/tb/ffd_tb.sv b/tb/ffd_tb.sv
--- a/tb/ffd_tb.sv
+++ b/tb/ffd_tb.sv
@@ -32,6 +32,10 @@
   // accesses wait a little longer than that.
   localparam int HANDSHAKE_CYCLES = 12;
 
+  // irq_error follows ERR_STATUS through a core register, two synchronizer
+  // stages and an APB register, so an interrupt check waits this long.
+  localparam int IRQ_SETTLE_CYCLES = 8;
+
   // register offsets
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_ERR_STATUS = 12'h008;
@@ -114,6 +118,7 @@
 
   // run settings
   string test_name = "";
+  string then_name = "";
   string cases_dir = "tests/cases";
   int seed = 1;
   bit random_ready = 1'b0;
@@ -283,7 +288,7 @@
       if (!file_exists(path)) case_error($sformatf("%s not found", path));
       $readmemh(path, apb_words);
       for (int i = 0; i < n_apb; i++) begin
-        if (apb_words[i][63:56] < 8'h01 || apb_words[i][63:56] > 8'h05 || apb_words[i][55:44] != 0)
+        if (apb_words[i][63:56] < 8'h01 || apb_words[i][63:56] > 8'h06 || apb_words[i][55:44] != 0)
           case_error($sformatf("%s line %0d is not an operation (%016h)", path, i, apb_words[i]));
       end
       if (n_apb < MAX_APB && apb_words[n_apb] != '1) case_error($sformatf("%s holds more than %0d lines", path, n_apb));
@@ -711,6 +716,10 @@
       kind = apb_words[i][63:56];
       address = apb_words[i][43:32];
       data = apb_words[i][31:0];
+      if (kind == 8'h06) begin
+        irq_check(i, data[0]);
+        continue;
+      end
       write = kind == 8'h01 || kind == 8'h02;
       apb_transfer(write, address, data, read_data, error);
       case (kind)
@@ -727,6 +736,13 @@
     apb_idle();
   endtask
 
+  task automatic irq_check(input int number, input logic expected);
+    apb_idle();
+    repeat (IRQ_SETTLE_CYCLES) @(posedge clk_apb);
+    if (irq_error !== expected)
+      fail($sformatf("APB operation %0d: irq_error %b, expected %b", number, irq_error, expected));
+  endtask
+
   // single checked access outside the case files
   task automatic apb_check(input bit write, input logic [11:0] address, input logic [31:0] data, input bit refused,
                            input string when);
@@ -1867,39 +1883,22 @@
       miss($sformatf("a window of up to eight fields took %0d cycles, limit %0d", largest, LATENCY_LIMIT));
   endtask
 
-  // main sequence
-  initial begin
-    void'($value$plusargs("period_ns=%f", period_ns));
-    if (!$value$plusargs("test=%s", test_name)) fail("no +test= plusarg");
-    void'($value$plusargs("cases=%s", cases_dir));
-    void'($value$plusargs("seed=%d", seed));
-    void'($urandom(seed));
-    case (test_name)
+  function automatic void select_test(string name);
+    random_ready = 1'b0;
+    random_gaps = 1'b0;
+    case (name)
       "workload", "fields", "header", "operators", "strings", "banks", "errors", "core_reset", "apb_reset",
-      "apb": ;
+      "apb", "eco2_presence": ;
       "backpressure": random_ready = 1'b1;
       "random": begin
         random_ready = 1'b1;
         random_gaps = 1'b1;
       end
-      default: fail($sformatf("unknown test %s", test_name));
+      default: fail($sformatf("unknown test %s", name));
     endcase
-    $display("test %s, seed %0d, core clock %0.3f ns, cases in %s", test_name, seed, period_ns, cases_dir);
-    load_meta();
-
-    // both resets for 6 APB cycles, released apart and off the clock edges
-    #60.0;
-    @(negedge clk_apb);
-    #2.0;
-    apb_rst_n = 1'b1;
-    @(negedge clk_core);
-    #(period_ns / 4.0);
-    core_rst_n = 1'b1;
-    drop_pending = 1'b1;
-    repeat (HANDSHAKE_CYCLES) @(posedge clk_apb);
-    apb_check(1'b0, ADDR_ID, ID_VALUE, 1'b0, "ID after power-up reset");
-    if (random_ready) ready_mode = READY_RANDOM;
+  endfunction
 
+  task automatic run_case();
     for (int number = 0; number < n_phases; number++) begin
       phase = number;
       load_phase(number);
@@ -1928,6 +1927,58 @@
     end
     if (test_name == "workload" && n_phases < 26) case_error("the workload run ends before phase 25");
     if (test_name == "core_reset" && n_phases < 12) case_error("the core_reset run ends before phase 11");
+  endtask
+
+  // A second case (+then=NAME) starts from a core reset, as the first one did
+  // from power-up, so two short runs share one simulation.
+  task automatic next_case();
+    @(negedge clk_core);
+    #(period_ns / 4.0);
+    core_rst_n = 1'b0;
+    repeat (8) @(posedge clk_apb);
+    @(negedge clk_core);
+    #(period_ns / 4.0);
+    core_rst_n = 1'b1;
+    drop_pending = 1'b1;
+    repeat (HANDSHAKE_CYCLES) @(posedge clk_apb);
+    test_name = then_name;
+    select_test(test_name);
+    ready_mode = random_ready ? READY_RANDOM : READY_ALWAYS;
+    $display("test %s follows, cases in %s (cycle %0d)", test_name, cases_dir, cycle);
+    load_meta();
+  endtask
+
+  // main sequence
+  initial begin
+    void'($value$plusargs("period_ns=%f", period_ns));
+    if (!$value$plusargs("test=%s", test_name)) fail("no +test= plusarg");
+    void'($value$plusargs("then=%s", then_name));
+    void'($value$plusargs("cases=%s", cases_dir));
+    void'($value$plusargs("seed=%d", seed));
+    void'($urandom(seed));
+    if (then_name != "") select_test(then_name);
+    select_test(test_name);
+    $display("test %s, seed %0d, core clock %0.3f ns, cases in %s", test_name, seed, period_ns, cases_dir);
+    load_meta();
+
+    // both resets for 6 APB cycles, released apart and off the clock edges
+    #60.0;
+    @(negedge clk_apb);
+    #2.0;
+    apb_rst_n = 1'b1;
+    @(negedge clk_core);
+    #(period_ns / 4.0);
+    core_rst_n = 1'b1;
+    drop_pending = 1'b1;
+    repeat (HANDSHAKE_CYCLES) @(posedge clk_apb);
+    apb_check(1'b0, ADDR_ID, ID_VALUE, 1'b0, "ID after power-up reset");
+    if (random_ready) ready_mode = READY_RANDOM;
+
+    run_case();
+    if (then_name != "") begin
+      next_case();
+      run_case();
+    end
 
     repeat (4 * DRAIN_CYCLES) @(posedge clk_core);
     $display("%0d transfers, %0d of them empty, %0d stalled cycles", transfers, empty_transfers, stall_cycles);
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -17,7 +17,7 @@
      - one per phase: [79:64] flags, [63:48] APB operations, [47:32] windows, [31:16] records, [15:0] messages. Flag bit 0: the APB operations run beside the windows. Flag bit 1: the first message is sacrificial. Flag bit 2: paced, each message is offered only once every record before it has left and the block has been idle for a few cycles
    * - ``pN_apb.hex``
      - 64
-     - [63:56] kind, [43:32] address, [31:0] data. Kinds: 01 write, 02 write refused (``pslverr``), 03 read compared with the data, 04 read refused, 05 read not compared
+     - [63:56] kind, [43:32] address, [31:0] data. Kinds: 01 write, 02 write refused (``pslverr``), 03 read compared with the data, 04 read refused, 05 read not compared, 06 ``irq_error`` compared with data bit 0 after 8 APB cycles (address 0)
    * - ``pN_win.hex``
      - 296
      - [255:0] ``tdata``, [287:256] ``tkeep``, [288] ``tlast``
@@ -30,6 +30,8 @@
 
 The message and window counts include a sacrificial message. The record count covers ``pN_rec.hex`` only.
 
+A run may name a second case with ``+then=NAME``. The testbench then resets the core for 8 APB cycles after the first case's last phase and runs the second case as it would after power-up, which keeps the bench within twelve runs.
+
 Conventions
 -----------
 
@@ -70,3 +72,5 @@
      - p0 register map: ``ID``, ``CONFIG``, unmapped addresses, refused writes, reserved bits, descriptor row and dictionary read-back, template table read-back, then configuration. p1 loads rows, templates and entries that its own traffic does not use, beside that traffic (flag bit 0). p2 traffic on what p1 loaded, with one ``EMPTY_PREVIOUS``. p3 ``ERR_STATUS``, ``ERR_MASK`` and clearing. p4 to p6 clear ``ERR_STATUS`` twice, each time ahead of an ``UNKNOWN_TEMPLATE`` message whose error must then read as set. p7 integer reads of ``DICT_CMD`` (integer bank 3, entry 5) must leave ``DICT_DATA2`` and ``3`` as written, and after a string read as that read left them.
    * - ``random``
      - p0 configuration of six random templates. p1 54 random messages with random ``tkeep`` on windows before the last, random bytes and ``tkeep`` bits past the end of the last window, and empty last windows. p2 checks ``ERR_STATUS``.
+   * - ``eco2_presence``
+     - p0 configuration of templates that use 4, 7, 8, 1, 14, 9, 4 and 65 presence bits, template ID bit included. The 14 bits are counted over three descriptor rows, and one template of three fields shares a row with one of eight, whose five further descriptors use presence bits. p1 maps of the used length and shorter, with and without the template ID. p2 to p12 each read ``ERR_STATUS`` for the message before (``PMAP_EXCESS`` or 0), clear it, and send one map with a padding byte too many or a set bit past the used ones: four bits, the template ID bit alone, seven bits in two bytes, eight in three, the three-row template, the cut row and 65 bits. p13 to p15 set the mask bit and check ``irq_error`` as the bit is set, cleared, masked and unmasked, and p15 sends a map too long in a message with a surplus field. p17 to p33 send random maps one message a phase, each checked in the next phase.
