diff -ruN a/tb/galium_acq_tb.sv b/tb/galium_acq_tb.sv
--- a/tb/galium_acq_tb.sv	2026-12-25 18:26:24.631728048 +0000
+++ b/tb/galium_acq_tb.sv	2026-12-25 18:35:52.786656934 +0000
@@ -2242,6 +2242,9 @@
     probe_state(400);
     second_coast();
     missed_frames();
+    shift_write_before_missed(439, -382);
+    shift_write_before_missed(511, -512);
+    shift_write_after_handoff(100, -512);
     finish_test();
   endtask
 
@@ -2309,6 +2312,70 @@
     demod_state = DEMOD_TRACK;
     relock_frame = frame_now() + 1;
     wait_frame(frame_now() + 3);
+  endtask
+
+  // WINDOW_SHIFT lowered by a ring write in track: between the last update and a frame without a record, or between
+  // a handoff and an ignored record for the frame after it. Every seed must stay on time and X_T on the header grid.
+  task automatic shift_write_settings(int shift);
+    wait_replay_idle(20000);
+    both_resets();
+    samples_on = 1'b1;
+    rec_gaps = 1'b0;
+    setup_search(2048, 1, 2, 4, 3, shift);
+    jitter_t = 0;
+    jitter_f = 0;
+    jitter_p = 0;
+    start_signal(2048);
+    carrier_rate = 32'h0;
+    record_phase = 200;
+    demod_state = DEMOD_OFF;
+  endtask
+
+  task automatic shift_write_before_missed(int shift_from, int shift_to);
+    longint first;
+    shift_write_settings(shift_from);
+    first = frame_now() + 1;
+    for (int k = 0; k < 4; k++) begin
+      wait_frame(first + k, record_phase);
+      queue_record(measurement(first + k, 1'b1));
+    end
+    wait_frame(first + 3, record_phase + 700);
+    note($sformatf("WINDOW_SHIFT %0d to %0d in track before a frame without a record", shift_from, shift_to));
+    reg_write(ADDR_WINDOW_SHIFT, 32'(shift_to) & 32'h0000_FFFF);
+    wait_frame(first + 5, record_phase);
+    queue_record(measurement(first + 5, 1'b1));
+    grid_check($sformatf("shift %0d to %0d, locked record after a frame without one", shift_from, shift_to), first + 6);
+    demod_state = DEMOD_TRACK;
+    relock_frame = frame_now() + 1;
+    wait_frame(frame_now() + 3);
+  endtask
+
+  // the search's shift keeps the header inside the window, so that the search detects it
+  task automatic shift_write_after_handoff(int shift_from, int shift_to);
+    longint first;
+    longint window;
+    shift_write_settings(shift_from);
+    first = frame_now() + 1;
+    for (int k = 0; k < 3; k++) begin
+      wait_frame(first + k, record_phase);
+      queue_record(measurement(first + k, 1'b1));
+    end
+    window = coast_first_window(first + 3);
+    fade(first + 3, window);
+    wait_frame(first + 3, record_phase);
+    queue_record(measurement(first + 3, 1'b0));
+    wait_handoff(int'(window - frame_now()) + 3);
+    wait_sample(n_acc + 1000);
+    note($sformatf("WINDOW_SHIFT %0d to %0d after the handoff", shift_from, shift_to));
+    reg_write(ADDR_WINDOW_SHIFT, 32'(shift_to) & 32'h0000_FFFF);
+    wait_frame(window + 1, record_phase);
+    queue_record(measurement(window + 1, 1'b0));
+    wait_frame(window + 2, record_phase);
+    queue_record(measurement(window + 2, 1'b1));
+    grid_check($sformatf("shift %0d to %0d after a handoff, locked record after an ignored one", shift_from, shift_to), window + 3);
+    demod_state = DEMOD_TRACK;
+    relock_frame = frame_now() + 1;
+    wait_frame(frame_now() + 3);
   endtask
 
   // a detection whose demodulator does not lock, so the timeout starts a second coast, which restores the snapshot
