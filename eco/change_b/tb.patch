--- a/tb/rxe_top_tb.sv
+++ b/tb/rxe_top_tb.sv
@@ -204,6 +204,12 @@
   int errors = 0;
   longint watchdog_cycles = 1000000;
 
+  // Case folder, which sign-off points at A1's cases
+`ifndef CASE_ROOT
+`define CASE_ROOT "tests/cases/"
+`endif
+  string case_root = `CASE_ROOT;
+
   // Case contents
   string case_name;
   logic [31:0] meta [64];
@@ -304,6 +310,23 @@
                u_host.bursts_taken);
   end
 
+  // Edges at which the register slave raised its write and read responses
+  // A write and a read answered at one edge act in one clk_cfg cycle, so a read paired with a clear of STATUS
+  // returns the flags or ESC_COUNT[N] as that cycle's escapes and the clear left them.
+  longint write_answered_at = -1;
+  longint read_answered_at = -1;
+  bit bvalid_last = 0;
+  bit rvalid_last = 0;
+
+  always @(posedge clk_core) begin
+    if (s_axil_bvalid && !bvalid_last)
+      write_answered_at = cycle;
+    if (s_axil_rvalid && !rvalid_last)
+      read_answered_at = cycle;
+    bvalid_last = s_axil_bvalid;
+    rvalid_last = s_axil_rvalid;
+  end
+
   // Register operations
   typedef enum int {OP_WRITE, OP_EXPECT, OP_READ, OP_WAIT_IDLE} operation_kind_t;
 
@@ -419,15 +442,21 @@
   endfunction
 
   task automatic load_case(input string name);
-    string folder = {"tests/cases/", name, "/"};
+    string folder = {case_root, name, "/"};
     logic [255:0] ctx_other [512];
     logic [38:0] pfl_other [2048];
     case_name = name;
     if (!readable({folder, "meta.hex"})) begin
-      error($sformatf("case %s not found under tests/cases", name));
+      error($sformatf("case %s not found under %s", name, case_root));
       return;
     end
-    $readmemh({folder, "meta.hex"}, meta, 0, 38);
+
+    // Count list, with STATUS after the case at index 39
+    // A0's cases hold 39 values, so index 39 is preset to a value that no STATUS can read.
+    meta[39] = '1;
+    $readmemh({folder, "meta.hex"}, meta, 0, 39);
+    if (meta[39] > 32'hF)
+      error($sformatf("case %s has no STATUS line in %smeta.hex, so it was written for A0", name, folder));
 
     // Payload streams
     for (int slice = 0; slice < 4; slice++) begin
@@ -718,12 +747,42 @@
     read_counters(counter_base);
   endtask
 
-  // Check STATUS after a case
-  // No escape sets a STATUS bit in this stepping, and writing 1 to the reserved bits changes nothing.
+  // Check STATUS after a case against the model's flags
+  // A run that restarted the case counts only an upper bound, so its flags are held to a subset. A write of 0
+  // and a write without the strobe of byte 0 must leave the flags alone. They are then cleared two at a time.
   task automatic check_status(input bit exact);
-    reg_expect(REG_STATUS, 32'h0, "STATUS after the case's escapes");
-    reg_write(REG_STATUS, 32'hF);
-    reg_expect(REG_STATUS, 32'h0, "STATUS after writing 1 to its bits");
+    logic [31:0] flags;
+    logic [31:0] due;
+    logic [1:0] resp;
+    bit aborted;
+    due = meta[39];
+    reg_read(REG_STATUS);
+    registers_done();
+    flags = readings.pop_front();
+    if (exact && flags != due)
+      error($sformatf("STATUS reads %h after the case, expected %h", flags, due));
+    if (!exact && (flags & ~due) != 0)
+      error($sformatf("STATUS reads %h after the case, expected a subset of %h", flags, due));
+    $display("cycle %0d: STATUS %h after the case, expected %h", cycle, flags, due);
+    reg_write(REG_STATUS, 32'h0);
+    reg_expect(REG_STATUS, flags, "STATUS after writing 0");
+    registers_done();
+    u_lite.write(REG_STATUS, 32'hF, 4'hE, resp, aborted);
+    if (aborted || resp != 2'b00)
+      error("write to STATUS without the strobe of byte 0 failed");
+    reg_expect(REG_STATUS, flags, "STATUS after writing 1 without the strobe of byte 0");
+    reg_write(REG_STATUS, 32'h5);
+    reg_expect(REG_STATUS, flags & 32'hA, "STATUS after clearing bits 0 and 2");
+    reg_write(REG_STATUS, 32'hA);
+    reg_expect(REG_STATUS, 32'h0, "STATUS after clearing bits 1 and 3");
+    registers_done();
+  endtask
+
+  // Hold STATUS through an idle stretch after a clear
+  task automatic check_status_clear(input string what);
+    repeat (2000)
+      @(negedge clk_core);
+    reg_expect(REG_STATUS, 32'h0, what);
     registers_done();
   endtask
 
@@ -979,7 +1038,7 @@
       int pdu_of_previous = -1;
       if (count < 2)
         continue;
-      $readmemh($sformatf("tests/cases/workload/blocks%0d.hex", slice), blocks, 0, count - 1);
+      $readmemh($sformatf("%sworkload/blocks%0d.hex", case_root, slice), blocks, 0, count - 1);
       for (int index = 0; index <= count; index++) begin
         int pdu = -1;
         if (index < count)
@@ -1024,10 +1083,10 @@
       set_payload(0, 0);
       set_axi(100, 0, 0, 20, 100);
       if (round != 0) begin
-        u_pay0.load({"tests/cases/", name, "/pay0.hex"}, pay_lines[0]);
-        u_pay1.load({"tests/cases/", name, "/pay1.hex"}, pay_lines[1]);
-        u_pay2.load({"tests/cases/", name, "/pay2.hex"}, pay_lines[2]);
-        u_pay3.load({"tests/cases/", name, "/pay3.hex"}, pay_lines[3]);
+        u_pay0.load({case_root, name, "/pay0.hex"}, pay_lines[0]);
+        u_pay1.load({case_root, name, "/pay1.hex"}, pay_lines[1]);
+        u_pay2.load({case_root, name, "/pay2.hex"}, pay_lines[2]);
+        u_pay3.load({case_root, name, "/pay3.hex"}, pay_lines[3]);
       end
       arm_case();
       enable_payload(1);
@@ -1110,10 +1169,10 @@
       repeat (8) @(negedge clk_core);
       rst_core_n = 1;
       $display("cycle %0d: core reset released with write responses held", cycle);
-      u_pay0.load({"tests/cases/", name, "/pay0.hex"}, pay_lines[0]);
-      u_pay1.load({"tests/cases/", name, "/pay1.hex"}, pay_lines[1]);
-      u_pay2.load({"tests/cases/", name, "/pay2.hex"}, pay_lines[2]);
-      u_pay3.load({"tests/cases/", name, "/pay3.hex"}, pay_lines[3]);
+      u_pay0.load({case_root, name, "/pay0.hex"}, pay_lines[0]);
+      u_pay1.load({case_root, name, "/pay1.hex"}, pay_lines[1]);
+      u_pay2.load({case_root, name, "/pay2.hex"}, pay_lines[2]);
+      u_pay3.load({case_root, name, "/pay3.hex"}, pay_lines[3]);
       u_pay0.enabled = round != 2;
       u_pay1.enabled = round != 2;
       u_pay2.enabled = round != 2;
@@ -1263,16 +1322,154 @@
     // Run the case again to count exactly
     $display("cycle %0d: second pass", cycle);
     arm_case();
-    u_pay0.load({"tests/cases/", name, "/pay0.hex"}, pay_lines[0]);
-    u_pay1.load({"tests/cases/", name, "/pay1.hex"}, pay_lines[1]);
-    u_pay2.load({"tests/cases/", name, "/pay2.hex"}, pay_lines[2]);
-    u_pay3.load({"tests/cases/", name, "/pay3.hex"}, pay_lines[3]);
+    u_pay0.load({case_root, name, "/pay0.hex"}, pay_lines[0]);
+    u_pay1.load({case_root, name, "/pay1.hex"}, pay_lines[1]);
+    u_pay2.load({case_root, name, "/pay2.hex"}, pay_lines[2]);
+    u_pay3.load({case_root, name, "/pay3.hex"}, pay_lines[3]);
     enable_payload(1);
     wait_case_done(case_budget());
     enable_payload(0);
     check_case(1);
   endtask
 
+  // Keep the escape flags through a core reset and lose them in a register reset
+  task automatic check_status_resets();
+    load_case("random");
+    if (meta[39] == 0)
+      error("case random sets no STATUS flag");
+    program_case(0);
+    arm_case();
+    enable_payload(1);
+    wait_case_done(case_budget());
+    enable_payload(0);
+    check_counters(1);
+    check_host();
+    reg_expect(REG_STATUS, meta[39], "STATUS after the case");
+    registers_done();
+
+    assert_core_reset();
+    repeat (12) @(negedge clk_core);
+    rst_core_n = 1;
+    end_drain();
+    reg_expect(REG_STATUS, meta[39], "STATUS after a core reset");
+    registers_done();
+
+    rst_cfg_n = 0;
+    repeat (12) @(negedge clk_core);
+    rst_cfg_n = 1;
+    first_access("after a register reset with STATUS flags set");
+    reg_expect(REG_STATUS, 32'h0, "STATUS after a register reset");
+    registers_done();
+  endtask
+
+  int probe_reads = 0;
+  int probe_quiet = 0;
+  int probe_meetings = 0;
+
+  // Run a case with each write to STATUS paired with a read, of ESC_COUNT[slice] or of STATUS
+  // A paired read sees its own write, so a flag reads 1 at its clear only when an escape met that clear. Every
+  // fourth read is of the count, whose rise bounds those reads of the slice's flag in between. The case's
+  // escapes bound them for every slice.
+  task automatic probe_status(input int slice, input bit random_writes);
+    logic [3:0] cleared [$];
+    logic [31:0] answers [$];
+    logic [3:0] held = '0;
+    int met [4] = '{0, 0, 0, 0};
+    bit stop = 0;
+
+    // Clear and read until the case is done
+    arm_case();
+    enable_payload(1);
+    fork
+      for (int step = 0; !stop; step++) begin
+        logic [31:0] value = random_writes ? 32'($urandom_range(15)) : 32'hF;
+        logic [3:0] strobes = random_writes ? 4'($urandom_range(15)) : 4'hF;
+        logic [11:0] address = step % 4 == 0 ? REG_COUNTERS + 12'(4 * slice) : REG_STATUS;
+        logic [31:0] data;
+        logic [1:0] write_resp;
+        logic [1:0] read_resp;
+        bit write_aborted;
+        bit read_aborted;
+        fork
+          u_lite.write(REG_STATUS, value, strobes, write_resp, write_aborted);
+          u_lite.read(address, data, read_resp, read_aborted);
+        join
+        if (write_aborted || read_aborted || write_resp != 2'b00 || read_resp != 2'b00)
+          error($sformatf("write to STATUS or read of %h failed", address));
+        if (write_answered_at != read_answered_at)
+          error($sformatf("write to STATUS answered at cycle %0d, read of %h at cycle %0d", write_answered_at,
+                          address, read_answered_at));
+        cleared.push_back(strobes[0] ? value[3:0] : 4'h0);
+        answers.push_back(data);
+      end
+      begin
+        wait_case_done(case_budget());
+        stop = 1;
+      end
+    join
+    enable_payload(0);
+    check_counters(1);
+    check_host();
+
+    // Judge the STATUS reads between each two count reads
+    // With no rise of the count, the flag must read 0 from its first clear on.
+    for (int first = 0; first + 4 < answers.size(); first += 4) begin
+      logic [31:0] escaped = answers[first + 4] - answers[first];
+      int shown = 0;
+      bit zeroed = 0;
+      held &= ~cleared[first];
+      for (int step = first + 1; step < first + 4; step++) begin
+        logic [31:0] flags = answers[step];
+        held &= ~cleared[step];
+        probe_reads++;
+        if (flags[31:4] != 0)
+          error($sformatf("STATUS reads %h, with reserved bits set", flags));
+        if ((held & ~flags[3:0]) != 0)
+          error($sformatf("STATUS reads %h, flags %b lost without a write of 1", flags, held & ~flags[3:0]));
+        held |= flags[3:0];
+        for (int other = 0; other < 4; other++)
+          if (cleared[step][other] && flags[other])
+            met[other]++;
+        if (cleared[step][slice]) begin
+          zeroed |= escaped == 0;
+          probe_quiet += escaped == 0;
+          shown += flags[slice];
+        end
+        if (zeroed && flags[slice])
+          error($sformatf("STATUS bit %0d reads 1 after its clear, with ESC_COUNT[%0d] at %0d throughout", slice,
+                          slice, answers[first]));
+      end
+      if (shown > escaped)
+        error($sformatf("STATUS bit %0d reads 1 at %0d of its clears, with ESC_COUNT[%0d] up by %0d", slice, shown,
+                        slice, escaped));
+    end
+    for (int other = 0; other < 4; other++) begin
+      if (met[other] > meta[19 + other])
+        error($sformatf("STATUS bit %0d reads 1 at %0d of its clears, with %0d escapes in the case", other,
+                        met[other], meta[19 + other]));
+      probe_meetings += met[other];
+    end
+    $display("cycle %0d: slice %0d counted, %0d paired accesses, escapes met a clear %0d %0d %0d %0d", cycle, slice,
+             answers.size(), met[0], met[1], met[2], met[3]);
+  endtask
+
+  // Probe each slice with clears of every flag, then with random values and strobes
+  task automatic test_status_traffic();
+    set_payload(5, 0);
+    set_axi(100, 0, 0, 16, 100);
+    load_case("checks");
+    program_case(0);
+    for (int pass = 0; pass < 8; pass++) begin
+      if (pass > 0)
+        load_case("checks");
+      probe_status(pass % 4, pass >= 4);
+    end
+    $display("cycle %0d: %0d STATUS reads paired with a write, %0d clears with no escape near, %0d escapes met a clear",
+             cycle, probe_reads, probe_quiet, probe_meetings);
+    if (probe_meetings == 0)
+      error("no escape met a clear of its flag in one clk_cfg cycle");
+  endtask
+
   // Data registers with their writable bits
   localparam int DATA_REGS = 13;
   localparam logic [11:0] DATA_ADDRESS [DATA_REGS] = '{
@@ -1384,7 +1581,7 @@
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
-    $display("test %s, seed %0d, SKID_DEPTH %0d", test, seed, SKID_DEPTH);
+    $display("test %s, seed %0d, SKID_DEPTH %0d, cases in %s", test, seed, SKID_DEPTH, case_root);
     power_up();
 
     // Set each run's traffic
@@ -1422,8 +1619,14 @@
     if (test != "reset_core" && test != "reset_cfg" && total_errors() == 0)
       run_case(test == "stalls" ? "workload" : test == "reset_both" || test == "write_error" ? "formats" : test,
                test == "formats" || test == "pages");
-    if (test == "checks" && total_errors() == 0)
+    if (test == "checks" && total_errors() == 0) begin
+      check_status_clear("STATUS 2000 cycles after its clear");
       run_case("errors", 1);
+    end
+    if (test == "checks" && total_errors() == 0)
+      test_status_traffic();
+    if (test == "random" && total_errors() == 0)
+      check_status_resets();
     if (test == "invalid" && total_errors() == 0)
       run_case("connections", 0);
     if (test == "write_error") begin
