--- a/rtl/rxe_regs.sv
+++ b/rtl/rxe_regs.sv
@@ -391,9 +391,8 @@
       end
 
   // Keep the escape flags of STATUS, cleared by writing 1
-  // They change on the counters' edges. Nothing sets them in this stepping, so they read 0 from the register
-  // reset on. The flags, their clear and their read select are built now so that a metal change can add the
-  // set term with a few spare gates.
+  // They change on the counters' edges and take the same events. An escape that meets a clear of its flag in
+  // one clk_cfg cycle leaves the flag set.
   assign status_write = write_now && write_address == ADDRESS_STATUS && write_strobe[0];
   assign status_clear = {SLICES{status_write}} & write_data[SLICES-1:0];
 
@@ -402,7 +401,7 @@
       if (cfg_reset)
         escape_flag <= '0;
       else
-        escape_flag <= escape_flag & ~status_clear;
+        escape_flag <= (escape_flag & ~status_clear) | esc_seen | counter_parked[SLICES-1:0];
     end
 
 endmodule
