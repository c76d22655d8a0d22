diff -ruN a/model/acq_model_pkg.sv b/model/acq_model_pkg.sv
--- a/model/acq_model_pkg.sv	2026-12-25 15:25:00.670933080 +0000
+++ b/model/acq_model_pkg.sv	2026-12-25 15:25:00.875044063 +0000
@@ -203,7 +203,10 @@
     int snap_count;
     int wr_ptr;
     int restore_slot;
+    bit restore_none;
     bit post_handoff;
+    int unsigned track_seed;
+    bit track_seed_valid;
 
     longint cycles;
     bit coast_pending;
@@ -314,7 +317,10 @@
       snap_count = 0;
       wr_ptr = 0;
       restore_slot = -1;
+      restore_none = 1;
       post_handoff = 0;
+      track_seed = 0;
+      track_seed_valid = 0;
 
       cycles = 0;
       coast_pending = 0;
@@ -525,6 +531,12 @@
       load_seed(phase, freq, header_start() + distance);
     endfunction
 
+    function void seed_track();
+      seed_frame(reg_window_shift[15:0]);
+      track_seed = seed_sample;
+      track_seed_valid = 1;
+    endfunction
+
     function void write_snapshot();
       snap_x[wr_ptr][0] = x_p;
       snap_x[wr_ptr][1] = x_f;
@@ -565,7 +577,7 @@
       start_command();
       write_snapshot();
       predict();
-      seed_frame(reg_window_shift[15:0]);
+      seed_track();
     endfunction
 
     function void predictor_update(bit [95:0] record);
@@ -596,7 +608,14 @@
       start_command();
       write_snapshot();
       predict();
-      seed_frame(reg_window_shift[15:0]);
+      seed_track();
+    endfunction
+
+    // a frame passes in track with no record for it, so the state moves on to the next one
+    function void predictor_predict();
+      start_command();
+      predict();
+      seed_track();
     endfunction
 
     // capture and replay
@@ -812,17 +831,22 @@
     function void enter_coast(int unsigned entry_abs, longint entry_cycle);
       int lookback;
       state = ST_COAST;
+      track_seed_valid = 0;
       post_event(EV_COAST, entry_abs);
       coast_limit = search_limit_setting();
       searches_done = 0;
 
+      // with no look-back the coast keeps its state, and the coast after a handoff restores the last snapshot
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
@@ -837,7 +861,7 @@
       coast_pending = 1;
       coast_first = 1;
       coast_index_cycle = entry_cycle + 1;
-      coast_test_cycle = entry_cycle + ((restore_slot >= 0) ? TEST_AFTER_RESTORE : TEST_AFTER_NONE);
+      coast_test_cycle = entry_cycle + (restore_none ? TEST_AFTER_NONE : TEST_AFTER_RESTORE);
     endfunction
 
     // one test of the coast target. The first compares the restored frame with the count at the entry; each later one
@@ -923,7 +947,7 @@
       p_t = shrink(p_t, handoff_k_t);
       start_command();
       predict();
-      seed_frame(reg_window_shift[15:0]);
+      seed_track();
       finish_pending = 0;
       state = ST_TRACK;
       post_handoff = 1;
@@ -1014,6 +1038,11 @@
       end else if (state == ST_TRACK) begin
         // the handoff fires when the seed's own sample leaves the derotator, and the count starts after that. The
         // coast is entered in the cycle after the last counted sample, so E also passes the sample taken then.
+        // a sample in the 256 at or past the due point of the state's record predicts one frame, unless the timeout
+        // has hit; a state further behind waits for the coast
+        if (track_seed_valid && timeout_count < timeout_frames_setting() * frame_len()
+            && reached(index, track_seed + frame_len() - 511) && !reached(index, track_seed + frame_len() - 255))
+          predictor_predict();
         if (timeout_hold > 0) begin
           timeout_hold--;
         end else begin
