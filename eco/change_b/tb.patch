--- a/designs/rxe_top.json
+++ b/designs/rxe_top.json
@@ -80,7 +80,8 @@
       "+test=reset_cfg",
       "+test=reset_both",
       "+test=random",
-      "+test=write_error"
+      "+test=write_error",
+      "+test=status"
     ]
   },
   "spec": "doc/plan.rst",
--- a/tb/rxe_top_tb.sv
+++ b/tb/rxe_top_tb.sv
@@ -304,6 +304,81 @@
                u_host.bursts_taken);
   end
 
+  // STATUS flags as the interface defines them, kept from the slices' esc_valid and the register ports
+  // An escape acts at the middle clk_core edge of the clk_cfg cycle that begins at the first clk_cfg edge at or
+  // after the edge that samples esc_valid. A write of 1 clears at the middle edge of the cycle at whose end
+  // bvalid rises, and loses to an escape at the same edge. A read returns the flags as they stand after the
+  // middle edge of the cycle at whose end rvalid rises.
+  bit status_watch = 0;
+  logic [3:0] status_model = '0;
+  logic [3:0] status_met = '0;
+  logic [3:0] escape_last [2] = '{'0, '0};
+  logic [3:0] set_last = '0;
+  bit phase_last = 0;
+  bit bvalid_last = 0;
+  bit rvalid_last = 0;
+  logic [11:0] watch_awaddr;
+  logic [31:0] watch_wdata;
+  logic [3:0] watch_wstrb;
+  logic [11:0] watch_araddr;
+  int status_escapes = 0;
+  int status_clears = 0;
+  int status_reads = 0;
+  int status_meetings = 0;
+  int status_meetings_read = 0;
+
+  always @(posedge clk_core) begin
+    automatic logic [3:0] escape = {dut.u_slice3.esc_valid, dut.u_slice2.esc_valid, dut.u_slice1.esc_valid,
+                                    dut.u_slice0.esc_valid};
+    automatic logic [3:0] set;
+    automatic logic [3:0] cleared;
+
+    // Take the write and the read at their clk_cfg edges
+    if (cfg_phase) begin
+      if (s_axil_awvalid && s_axil_awready)
+        watch_awaddr = s_axil_awaddr;
+      if (s_axil_wvalid && s_axil_wready) begin
+        watch_wdata = s_axil_wdata;
+        watch_wstrb = s_axil_wstrb;
+      end
+      if (s_axil_arvalid && s_axil_arready)
+        watch_araddr = s_axil_araddr;
+    end
+
+    // Clear, compare and set at each middle edge
+    if (!cfg_phase) begin
+      if (!status_watch) begin
+        status_model = '0;
+        status_met = '0;
+      end
+      if (status_watch && s_axil_bvalid && !bvalid_last && watch_awaddr == REG_STATUS && watch_wstrb[0]) begin
+        cleared = watch_wdata[3:0];
+        status_clears++;
+        status_meetings += $countones(cleared & set_last);
+        status_met = (status_met & ~cleared) | (cleared & set_last);
+        status_model &= ~cleared | set_last;
+      end
+      if (status_watch && s_axil_rvalid && !rvalid_last && watch_araddr == REG_STATUS) begin
+        status_reads++;
+        if (s_axil_rdata !== {28'd0, status_model})
+          error($sformatf("STATUS read returns %h, expected %h (flags whose escape met their clear %b)",
+                          s_axil_rdata, status_model, status_met));
+        status_meetings_read += $countones(status_met);
+        status_met = '0;
+      end
+      set = escape_last[0] | (escape_last[1] & {4{phase_last}});
+      status_model |= set;
+      set_last = set;
+      bvalid_last = s_axil_bvalid;
+      rvalid_last = s_axil_rvalid;
+    end
+    if (status_watch)
+      status_escapes += $countones(escape);
+    escape_last[1] = escape_last[0];
+    escape_last[0] = escape;
+    phase_last = cfg_phase;
+  end
+
   // Register operations
   typedef enum int {OP_WRITE, OP_EXPECT, OP_READ, OP_WAIT_IDLE} operation_kind_t;
 
@@ -427,7 +502,7 @@
       error($sformatf("case %s not found under tests/cases", name));
       return;
     end
-    $readmemh({folder, "meta.hex"}, meta, 0, 38);
+    $readmemh({folder, "meta.hex"}, meta, 0, 39);
 
     // Payload streams
     for (int slice = 0; slice < 4; slice++) begin
@@ -718,12 +793,42 @@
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
 
@@ -1273,6 +1378,82 @@
     check_case(1);
   endtask
 
+  // STATUS through a core reset and a register reset, then with clears and reads during escapes
+  task automatic test_status();
+    logic [1:0] write_resp;
+    logic [1:0] read_resp;
+    bit write_aborted;
+    bit read_aborted;
+    logic [31:0] value;
+    bit stop;
+
+    // Set flags on slices 0, 1 and 3, keep them through a core reset, lose them in a register reset
+    load_case("random");
+    program_case(0);
+    arm_case();
+    enable_payload(1);
+    wait_case_done(case_budget());
+    enable_payload(0);
+    check_counters(1);
+    check_host();
+    reg_expect(REG_STATUS, meta[39], "STATUS after the case");
+    registers_done();
+    assert_core_reset();
+    repeat (12) @(negedge clk_core);
+    rst_core_n = 1;
+    end_drain();
+    reg_expect(REG_STATUS, meta[39], "STATUS after a core reset");
+    registers_done();
+    rst_cfg_n = 0;
+    repeat (12) @(negedge clk_core);
+    rst_cfg_n = 1;
+    first_access("after a register reset with STATUS flags set");
+    reg_expect(REG_STATUS, 32'h0, "STATUS after a register reset");
+    registers_done();
+
+    // Clear and read all along the checks case, with a wider spread of clear timing each pass
+    load_case("checks");
+    program_case(0);
+    for (int pass = 0; pass < 4; pass++) begin
+      if (pass > 0) begin
+        u_pay0.load({"tests/cases/", case_name, "/pay0.hex"}, pay_lines[0]);
+        u_pay1.load({"tests/cases/", case_name, "/pay1.hex"}, pay_lines[1]);
+        u_pay2.load({"tests/cases/", case_name, "/pay2.hex"}, pay_lines[2]);
+        u_pay3.load({"tests/cases/", case_name, "/pay3.hex"}, pay_lines[3]);
+      end
+      arm_case();
+      status_watch = 1;
+      stop = 0;
+      enable_payload(1);
+      fork
+        while (!stop) begin
+          u_lite.write(REG_STATUS, pass == 3 ? 32'($urandom_range(15)) : 32'hF, 4'hF, write_resp, write_aborted);
+          if (write_aborted || write_resp != 2'b00)
+            error("write to STATUS failed");
+          repeat ($urandom_range(pass)) @(negedge clk_core);
+        end
+        while (!stop) begin
+          u_lite.read(REG_STATUS, value, read_resp, read_aborted);
+          if (read_aborted || read_resp != 2'b00)
+            error("read of STATUS failed");
+          repeat ($urandom_range(3)) @(negedge clk_core);
+        end
+        begin
+          wait_case_done(case_budget());
+          stop = 1;
+        end
+      join
+      enable_payload(0);
+      status_watch = 0;
+      check_counters(1);
+      check_host();
+    end
+    $display("cycle %0d: %0d escapes, %0d clears, %0d reads of STATUS; %0d escapes met a clear of their flag, %0d of them read back",
+             cycle, status_escapes, status_clears, status_reads, status_meetings, status_meetings_read);
+    if (status_meetings_read == 0)
+      error("no escape met a clear of its flag in one clk_cfg cycle and was read back");
+  endtask
+
   // Data registers with their writable bits
   localparam int DATA_REGS = 13;
   localparam logic [11:0] DATA_ADDRESS [DATA_REGS] = '{
@@ -1410,6 +1591,11 @@
       end
       "reset_core": test_reset_core();
       "reset_cfg": test_reset_cfg();
+      "status": begin
+        set_payload(5, 0);
+        set_axi(100, 0, 0, 16, 100);
+        test_status();
+      end
       "reset_both": begin
         test_reset_both();
         set_payload(10, 1);
@@ -1419,11 +1605,13 @@
     endcase
 
     // Whole case with every check
-    if (test != "reset_core" && test != "reset_cfg" && total_errors() == 0)
+    if (test != "reset_core" && test != "reset_cfg" && test != "status" && total_errors() == 0)
       run_case(test == "stalls" ? "workload" : test == "reset_both" || test == "write_error" ? "formats" : test,
                test == "formats" || test == "pages");
-    if (test == "checks" && total_errors() == 0)
+    if (test == "checks" && total_errors() == 0) begin
+      check_status_clear("STATUS 2000 cycles after its clear");
       run_case("errors", 1);
+    end
     if (test == "invalid" && total_errors() == 0)
       run_case("connections", 0);
     if (test == "write_error") begin
