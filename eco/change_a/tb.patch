--- a/designs/rxe_slice.json
+++ b/designs/rxe_slice.json
@@ -51,7 +51,8 @@
       "+test=hold",
       "+test=ctx_slow",
       "+test=reset",
-      "+test=random"
+      "+test=random",
+      "+test=edge_pause"
     ]
   },
   "spec": "doc/plan.rst",
--- a/tb/rxe_slice_tb.sv
+++ b/tb/rxe_slice_tb.sv
@@ -103,6 +103,12 @@
   int errors = 0;
   longint watchdog_cycles = 300000;
 
+  // Case folder, which sign-off points at A1's cases
+`ifndef CASE_ROOT
+`define CASE_ROOT "tests/cases/"
+`endif
+  string case_root = `CASE_ROOT;
+
   // Case contents for the stream under test
   string case_name;
   logic [31:0] meta [64];
@@ -145,6 +151,20 @@
   int latency_word = 0;
   longint last_output = 0;
 
+  // Page edges of the host words, with the level, ready and offered word of the last cycles
+  localparam int HISTORY = 256;
+  logic [4:0] level_seen [HISTORY];
+  bit ready_seen [HISTORY];
+  bit offered_seen [HISTORY];
+  int word_seen [HISTORY];
+  bit edge_watch = 0;
+  int edge_count = 0;
+  int edge_paused = 0;
+  int edge_held = 0;
+  int edge_held_paused = 0;
+  int paused_at [WORDS_MAX];
+  longint reference_at [WORDS_MAX];
+
   // Reset tracking
   int reset_edges = 0;
   longint released_at = 0;
@@ -217,6 +237,37 @@
     end
   end
 
+  // Check pay_ready at each page edge
+  // The edge word left the compactor's first stage two cycles after the last cycle, c - 4 or earlier, in
+  // which the level was at most HW_HOLD_LEVEL. Ready must be low two cycles after that if the level read one
+  // skid entry when the word left. The word offered then is charged with the pause.
+  always @(posedge clk_core) begin
+    automatic int slot = int'(cycle % HISTORY);
+    level_seen[slot] = hw_skid_level;
+    ready_seen[slot] = pay_ready;
+    offered_seen[slot] = pay_valid;
+    word_seen[slot] = u_pay.next;
+    if (edge_watch && hw_valid && hw_word == 8'hFF && hw_strb[15]) begin
+      automatic longint left = cycle - 2;
+      while (level_seen[int'((left - 2) % HISTORY)] > 5'(HW_HOLD_LEVEL) && left > cycle - HISTORY + 4)
+        left--;
+      edge_count++;
+      if (left != cycle - 2)
+        edge_held++;
+      if (level_seen[int'(left % HISTORY)][4:2] == 3'd1) begin
+        automatic int pause = int'((left + 2) % HISTORY);
+        edge_paused++;
+        if (left != cycle - 2)
+          edge_held_paused++;
+        if (ready_seen[pause])
+          error($sformatf("page edge of page %0d: pay_ready high in cycle %0d, hw_skid_level %0d two cycles before",
+                          hw_page, left + 2, level_seen[int'(left % HISTORY)]));
+        if (offered_seen[pause])
+          paused_at[word_seen[pause]]++;
+      end
+    end
+  end
+
   // Nothing taken or given from a reset reaching the ports to the end of the sweep
   always @(posedge clk_core) begin
     reset_edges = rst_core_n ? 0 : reset_edges + 1;
@@ -253,10 +304,10 @@
 
   // Read the case and its context entries
   task automatic load_case(input string name);
-    string folder = {"tests/cases/", name, "/"};
+    string folder = {case_root, name, "/"};
     case_name = name;
     if (!readable({folder, "meta.hex"})) begin
-      error($sformatf("case %s not found under tests/cases", name));
+      error($sformatf("case %s not found under %s", name, case_root));
       return;
     end
     $readmemh({folder, "meta.hex"}, meta, 0, 38);
@@ -268,7 +319,7 @@
 
   // Read one slice's stream and attribute the done events to its PDUs
   task automatic load_stream(input int slice);
-    string folder = {"tests/cases/", case_name, "/"};
+    string folder = {case_root, case_name, "/"};
     int pdu;
     int done_index;
     int request;
@@ -411,22 +462,69 @@
              int'(hw_expected[latency_word][179:164]), hw_pdu[latency_word]);
   endtask
 
-  // Run every stream of a case through the slice, each after a reset
+  // Run one stream through the slice after a reset
+  task automatic run_stream(input int slice);
+    u_pay.enabled = 0;
+    checking = 0;
+    reset_slice(10);
+    load_stream(slice);
+    arm_stream();
+    @(negedge clk_core);
+    u_pay.enabled = 1;
+    wait_stream(watchdog_cycles / 2);
+  endtask
+
+  // Run every stream of a case through the slice
   task automatic run_case(input string name);
     load_case(name);
     if (total_errors() > 0)
       return;
+    for (int slice = 0; slice < 4; slice++)
+      if (meta[slice] != 0)
+        run_stream(slice);
+  endtask
+
+  // Run each stream with the level at 0, then with a level drawn from 0 to 7 each cycle, then from 0 to 11
+  // No level of the second pass holds the slice, so it must take each word as many cycles later than the first
+  // as page edge pauses have met the words up to it. A stall of the aligner can move by a word after a pause,
+  // so the count is compared at the first word of each PDU and at the last word. The third pass adds holds.
+  task automatic run_edge_pause(input string name);
+    load_case(name);
+    if (total_errors() > 0)
+      return;
     for (int slice = 0; slice < 4; slice++) begin
+      int paused = 0;
+      int edges_before = edge_count;
+      int paused_before = edge_paused;
       if (meta[slice] == 0)
         continue;
-      u_pay.enabled = 0;
-      checking = 0;
-      reset_slice(10);
-      load_stream(slice);
-      arm_stream();
-      @(negedge clk_core);
-      u_pay.enabled = 1;
-      wait_stream(watchdog_cycles / 2);
+      u_merge.free_high = 0;
+      run_stream(slice);
+      for (int line = 0; line < pay_lines; line++) begin
+        reference_at[line] = u_pay.accepted_at[line];
+        paused_at[line] = 0;
+      end
+
+      u_merge.free_high = 7;
+      edge_watch = 1;
+      run_stream(slice);
+      edge_watch = 0;
+      for (int line = 1; line < pay_lines; line++) begin
+        longint later = u_pay.accepted_at[line] - u_pay.accepted_at[0] - reference_at[line] + reference_at[0];
+        paused += paused_at[line];
+        if ((u_pay.words[line][142] || line == pay_lines - 1) && later != longint'(paused))
+          error($sformatf("stream %0d word %0d: taken %0d cycles later than with the level at 0, after %0d page edge pauses",
+                          slice, line, later, paused));
+      end
+      $display("case %s stream %0d: %0d page edges, %0d with one skid entry, %0d pauses met an offered word",
+               name, slice, edge_count - edges_before, edge_paused - paused_before, paused);
+
+      // Add holds with levels up to three above the hold level, checking the pauses alone
+      u_merge.free_high = HW_HOLD_LEVEL + 3;
+      edge_watch = 1;
+      run_stream(slice);
+      edge_watch = 0;
+      u_merge.free_high = 0;
     end
   endtask
 
@@ -463,7 +561,7 @@
       reset_slice(12);
       checking = 0;
       arm_stream();
-      u_pay.load($sformatf("tests/cases/%s/pay%0d.hex", case_name, slice), pay_lines);
+      u_pay.load($sformatf("%s%s/pay%0d.hex", case_root, case_name, slice), pay_lines);
       @(negedge clk_core);
       u_pay.enabled = 1;
       wait_stream(watchdog_cycles / 2);
@@ -476,7 +574,8 @@
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
-    $display("test %s, seed %0d, HW_HOLD_LEVEL %0d, HW_ROOM %0d", test, seed, HW_HOLD_LEVEL, HW_ROOM);
+    $display("test %s, seed %0d, HW_HOLD_LEVEL %0d, HW_ROOM %0d, cases in %s", test, seed, HW_HOLD_LEVEL, HW_ROOM,
+             case_root);
 
     // Apply the settings after the models' own initial values
     @(negedge clk_core);
@@ -529,6 +628,17 @@
         set_traffic(15, 2, 0, 60, 3, 3, 20);
         run_case("random");
       end
+      "edge_pause": begin
+        set_traffic(0, 0, 1, 100, 0, 0, 3);
+        run_edge_pause("pages");
+        run_edge_pause("formats");
+        run_edge_pause("checks");
+        run_edge_pause("random");
+        $display("%0d page edges, ready dropped at %0d; %0d edges held, ready dropped at %0d of them", edge_count,
+                 edge_paused, edge_held, edge_held_paused);
+        if (edge_paused == 0 || edge_paused == edge_count || edge_held_paused == 0 || edge_held_paused == edge_held)
+          error("the page edges did not meet each level, with and without a hold");
+      end
       default: error($sformatf("unknown test %s", test));
     endcase
 
--- a/tb/rxe_tb_merge.sv
+++ b/tb/rxe_tb_merge.sv
@@ -21,6 +21,10 @@
   int raise_per_mille = 0;
   int raise_max = 40;
 
+  // Level shown while free, drawn each cycle from free_low to free_high
+  int free_low = 0;
+  int free_high = 0;
+
   // Held words, as beats of one 64-byte line each
   int beats [$];
   bit closed [$];
@@ -114,7 +118,12 @@
       raise_left--;
     else if (raise_per_mille > 0 && $urandom_range(999) < raise_per_mille)
       raise_left = $urandom_range(raise_max, 3);
-    shown = free ? 0 : stored + (raise_left > 0 ? HW_ROOM : 0);
+    if (!free)
+      shown = stored + (raise_left > 0 ? HW_ROOM : 0);
+    else if (free_high > free_low)
+      shown = $urandom_range(free_high, free_low);
+    else
+      shown = free_low;
     level <= 5'(shown > 31 ? 31 : shown);
   end
 
