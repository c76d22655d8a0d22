diff -ruN a/model/acq_model_pkg.sv b/model/acq_model_pkg.sv
--- a/model/acq_model_pkg.sv	2026-12-25 15:11:47.668177187 +0000
+++ b/model/acq_model_pkg.sv	2026-12-25 15:11:47.671902054 +0000
@@ -196,6 +196,7 @@
     int snap_count;
     int wr_ptr;
     int restore_slot;
+    bit restore_none;
     bit post_handoff;
 
     longint cycles;
@@ -314,7 +315,8 @@
       command_len = frame_len();
       snap_count = 0;
       wr_ptr = 0;
-      restore_slot = -1;
+      restore_slot = 0;
+      restore_none = 1;
       post_handoff = 0;
 
       cycles = 0;
@@ -879,13 +881,17 @@
       coast_limit = search_limit_setting();
       searches_done = 0;
 
+      // a coast from track that keeps its state marks the last snapshot, which the coast after a handoff restores
       if (!post_handoff) begin
         lookback = lookback_setting();
         if (snap_count < lookback) lookback = snap_count;
-        restore_slot = (lookback == 0) ? -1 : (wr_ptr - lookback + SNAPSHOT_SLOTS) % SNAPSHOT_SLOTS;
+        restore_none = lookback == 0;
+        restore_slot = (wr_ptr - ((lookback == 0) ? 1 : lookback) + SNAPSHOT_SLOTS) % SNAPSHOT_SLOTS;
+      end else begin
+        restore_none = 0;
       end
       post_handoff = 0;
-      if (restore_slot >= 0) restore_snapshot(restore_slot);
+      if (!restore_none) restore_snapshot(restore_slot);
 
       latch_search();
       start_command();
@@ -900,7 +906,7 @@
       coast_pending = 1;
       coast_first = 1;
       coast_index_cycle = entry_cycle + 1;
-      coast_test_cycle = entry_cycle + ((restore_slot >= 0) ? TEST_AFTER_RESTORE : TEST_AFTER_NONE);
+      coast_test_cycle = entry_cycle + (restore_none ? TEST_AFTER_NONE : TEST_AFTER_RESTORE);
     endfunction
 
     // one test of the coast target. The first compares the restored frame with the count at the entry; each later one
@@ -1077,6 +1083,14 @@
         end
         if (finish_pending && reached(index, finish_sample)) finish_handoff(sample_abs);
       end else if (state == ST_TRACK) begin
+        // a sample in the 256 at or past the point where the record was due advances the state by a prediction,
+        // and the prediction's own seed moves that point a frame on; a state further behind waits for the coast
+        if (reached(index, (seed_sample + frame_len() - 511) & INDEX_MASK)
+            && !reached(index, (seed_sample + frame_len() - 255) & INDEX_MASK)) begin
+          start_command();
+          predict();
+          seed_frame(reg_window_shift[15:0]);
+        end
         // the handoff fires when the seed's own sample leaves the derotator, and the count starts after that. The
         // coast is entered in the cycle after the last counted sample, so E also passes the sample taken then.
         if (timeout_hold > 0) begin
