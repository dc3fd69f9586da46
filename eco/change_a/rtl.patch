diff -ruN a/rtl/rxe_slice.sv b/rtl/rxe_slice.sv
--- a/rtl/rxe_slice.sv
+++ b/rtl/rxe_slice.sv
@@ -138,6 +138,7 @@
   logic pdu_open;
   logic pdu_open_now;
   logic page_edge;
+  logic edge_pause;
   logic ready_next;
 
   // Register the page edge of the word that leaves the first compact stage. Nothing reads it here, and
@@ -151,8 +152,11 @@
       edge_seen <= !hold_back && page_edge;
   end
 
+  // Drop ready for one cycle at a page edge while the merge holds one skid entry
+  assign edge_pause = level[4:2] == 3'd1 && edge_seen;
+
   assign pdu_open_now = (fresh && in_word.valid) ? !in_word.last : pdu_open;
-  assign ready_next = rst_core_n && swept && !hold_front_next && (enable || (pdu_open_now && !pay_ready));
+  assign ready_next = rst_core_n && swept && !hold_front_next && !edge_pause && (enable || (pdu_open_now && !pay_ready));
 
   always_ff @(posedge clk_core) begin
     if (reset) begin
