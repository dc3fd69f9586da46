diff -ruN a/rtl/rxe_slice.sv b/rtl/rxe_slice.sv
--- a/rtl/rxe_slice.sv
+++ b/rtl/rxe_slice.sv
@@ -142,6 +142,7 @@
   logic ends_block;
   logic ends_unknown;
   logic tail_gap;
+  logic edge_pause;
   logic ready_next;
   logic ready_gated;
 
@@ -156,6 +157,9 @@
       edge_seen <= !hold_back && page_edge;
   end
 
+  // Drop ready for one cycle at a page edge while the merge holds one skid entry
+  assign edge_pause = level[4:2] == 3'd1 && edge_seen;
+
   // Leave a gap behind a PDU's last data word when its last PI will stall the aligner, so that the
   // stall's input hold falls before the next PDU rather than inside it. A front hold in the gap's cycle
   // would close it, so the input stays stopped until the input register has taken the gap.
@@ -171,7 +175,7 @@
   end
 
   assign pdu_open_now = (fresh && in_word.valid) ? !in_word.last : pdu_open;
-  assign ready_next = rst_core_n && swept && !hold_front_next && !tail_gap && (enable || (pdu_open_now && !pay_ready));
+  assign ready_next = rst_core_n && swept && !hold_front_next && !tail_gap && !edge_pause && (enable || (pdu_open_now && !pay_ready));
 
   always_ff @(posedge clk_core) begin
     if (reset) begin
