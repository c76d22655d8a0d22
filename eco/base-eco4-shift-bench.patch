diff -ruN a/tb/galium_acq_tb.sv b/tb/galium_acq_tb.sv
--- a/tb/galium_acq_tb.sv	2026-12-25 18:26:24.523985368 +0000
+++ b/tb/galium_acq_tb.sv	2026-12-25 18:35:43.636691814 +0000
@@ -2215,6 +2215,9 @@
     probe_state(400);
     second_coast();
     frames_without_record();
+    shift_write_before_missed(439, -382);
+    shift_write_before_missed(511, -512);
+    shift_write_after_handoff(100, -512);
     finish_test();
   endtask
 
@@ -2263,12 +2266,12 @@
     if (error > 4 || error < -4) fail($sformatf("%s: X_T puts the next header %0d samples from the true one", what, error));
   endtask
 
-  task automatic grid_settings();
+  task automatic grid_settings(int shift = 0);
     wait_replay_idle(20000);
     both_resets();
     samples_on = 1'b1;
     rec_gaps = 1'b0;
-    setup_search(2048, 1, 2, 4, 3);
+    setup_search(2048, 1, 2, 4, 3, shift);
     jitter_t = 0;
     jitter_f = 0;
     jitter_p = 0;
@@ -2306,6 +2309,42 @@
     if (status !== 4'b0001) fail($sformatf("status %b after frames without a record", status));
   endtask
 
+  // A ring write of WINDOW_SHIFT in track, lowering it, must not move the seeds of track. The write comes after the
+  // last update before a frame without a record, or after a handoff whose next frame has an ignored record. Every
+  // seed must stay on time and X_T on the header grid.
+  task automatic shift_write_before_missed(int shift_from, int shift_to);
+    longint missing;
+    grid_settings(shift_from);
+    missing = 4;
+    wait_frame(missing - 1, record_phase + 700);
+    note($sformatf("WINDOW_SHIFT %0d to %0d in track, frame %0d passes without a record", shift_from, shift_to, missing));
+    reg_write(ADDR_WINDOW_SHIFT, 32'(shift_to) & 32'h0000_FFFF);
+    demod_state = DEMOD_OFF;
+    wait_frame(missing, record_phase + 100);
+    demod_state = DEMOD_TRACK;
+    wait_frame(missing + 1, record_phase + 300);
+    check_grid(missing + 2, $sformatf("shift %0d to %0d, locked record after a frame without one", shift_from, shift_to));
+    wait_frame(frame_now() + 2);
+    if (status !== 4'b0001) fail($sformatf("status %b after a shift written in track", status));
+  endtask
+
+  // the search's shift keeps the header inside the window, so that the search detects it
+  task automatic shift_write_after_handoff(int shift_from, int shift_to);
+    longint detected;
+    grid_settings(shift_from);
+    wait_frame(2);
+    fade_and_reacquire(1, 0);
+    detected = frame_now();
+    relock_frame = detected + 2;
+    wait_sample(n_acc + 1000);
+    note($sformatf("WINDOW_SHIFT %0d to %0d after the handoff", shift_from, shift_to));
+    reg_write(ADDR_WINDOW_SHIFT, 32'(shift_to) & 32'h0000_FFFF);
+    wait_frame(detected + 2, record_phase + 300);
+    check_grid(detected + 3, $sformatf("shift %0d to %0d after a handoff, first locked record two frames on", shift_from, shift_to));
+    wait_frame(frame_now() + 2);
+    if (status !== 4'b0001) fail($sformatf("status %b after a shift written after a handoff", status));
+  endtask
+
   // random mix
 
   task automatic random_settings();
