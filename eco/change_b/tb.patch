--- a/tb/rxe_top_tb.sv
+++ b/tb/rxe_top_tb.sv
@@ -719,11 +719,34 @@
   endtask
 
   // Check STATUS after a case
-  // No escape sets a STATUS bit in this stepping, and writing 1 to the reserved bits changes nothing.
+  // Each slice whose ESC_COUNT moved must have set its flag. A run that restarted the case counts only
+  // an upper bound, so its flags are held to a subset. The flags are then cleared two at a time.
   task automatic check_status(input bit exact);
-    reg_expect(REG_STATUS, 32'h0, "STATUS after the case's escapes");
-    reg_write(REG_STATUS, 32'hF);
-    reg_expect(REG_STATUS, 32'h0, "STATUS after writing 1 to its bits");
+    logic [31:0] flags;
+    logic [31:0] due;
+    due = '0;
+    for (int slice = 0; slice < 4; slice++)
+      due[slice] = meta[19 + slice] != 0;
+    reg_read(REG_STATUS);
+    registers_done();
+    flags = readings.pop_front();
+    if (exact && flags != due)
+      error($sformatf("STATUS reads %h after the case, expected %h", flags, due));
+    if (!exact && (flags & ~due) != 0)
+      error($sformatf("STATUS reads %h after the case, expected a subset of %h", flags, due));
+    $display("cycle %0d: STATUS %h after the case, escapes on slices %b", cycle, flags, due[3:0]);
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
 
@@ -1422,8 +1445,10 @@
     if (test != "reset_core" && test != "reset_cfg" && total_errors() == 0)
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
