diff -ruN a/tb/galium_acq_tb.sv b/tb/galium_acq_tb.sv
--- a/tb/galium_acq_tb.sv	2026-12-25 15:25:00.673563464 +0000
+++ b/tb/galium_acq_tb.sv	2026-12-25 15:25:00.691744489 +0000
@@ -1390,9 +1390,50 @@
       wait_frame(frame_now() + 2);
       probe_state(400);
     end
+    lookback_zero_timeout();
     finish_test();
   endtask
 
+  // With a look-back of 0 the first coast keeps the prediction from before the fade. The demodulator then sends no
+  // record, and the timeout's coast after the handoff must start from that state again, not from the corrected one.
+  task automatic lookback_zero_timeout();
+    longint first;
+    longint window;
+    both_resets();
+    samples_on = 1'b1;
+    rec_gaps = 1'b0;
+    setup_search(2048, 1, 3, 0, 2);
+    reg_write(ADDR_THRESHOLD, 32'h0030_0000);
+    jitter_t = 0;
+    jitter_f = 0;
+    jitter_p = 0;
+    start_signal(2048);
+    carrier_rate = 32'h0;
+    record_phase = 300;
+    demod_state = DEMOD_OFF;
+
+    first = frame_now() + 1;
+    for (int k = 0; k < 4; k++) begin
+      wait_frame(first + k, record_phase);
+      queue_record(measurement(first + k, 1'b1));
+    end
+    window = coast_first_window(first + 4);
+    fade(first + 4, window, 2 * BIN_STEP);
+    wait_frame(first + 4, record_phase);
+    queue_record(measurement(first + 4, 1'b0));
+    wait_handoff(int'(window - frame_now()) + 3);
+    if ($signed(handoff_seen[31:28]) != 2) fail($sformatf("look-back 0: first search found bin %0d, expected 2", $signed(handoff_seen[31:28])));
+
+    wait_handoff(6);
+    note($sformatf("look-back 0: coast after the handoff found bin %0d at offset %0d", $signed(handoff_seen[31:28]), handoff_seen[39:32]));
+    if ($signed(handoff_seen[31:28]) != 2 || model.peak_lane != 2)
+      fail($sformatf("look-back 0: coast after the handoff found bin %0d (model %0d), expected 2 from the state before the fade",
+                     $signed(handoff_seen[31:28]), model.peak_lane));
+    demod_state = DEMOD_TRACK;
+    relock_frame = frame_now() + 1;
+    wait_frame(frame_now() + 3);
+  endtask
+
   // capture and replay
 
   task automatic test_replay();
@@ -1859,9 +1900,59 @@
     ring_release_frames();
     reset_sweeps();
     core_held_in_reset();
+    lost_status_reads();
     finish_test();
   endtask
 
+  // STATUS reads across the end of a lost search, one per search. A read's core access moves in steps of a ring cycle
+  // with its launch, so a sample pause before each window also moves the window's last sample over six phases of the
+  // ring clock, and the reads' core accesses cover every cycle around the one in which control leaves the coast for
+  // idle.
+  localparam int STATUS_READS = 18;
+  localparam int STATUS_LAUNCH = -13;
+
+  task automatic lost_status_reads();
+    bit got;
+    logic [7:0] code;
+    logic [31:0] value;
+    longint first;
+    longint last;
+    longint phase;
+    int coast_reads;
+    int lost_reads;
+    coast_reads = 0;
+    lost_reads = 0;
+    wait_replay_idle(20000);
+    both_resets();
+    samples_on = 1'b1;
+    rec_gaps = 1'b0;
+    setup_search(2048, 1, 1, 4, 3);
+    start_signal(2048);
+    relock_on_idle = 1'b1;
+    wait_frame(3);
+    for (int k = 0; k < STATUS_READS; k++) begin
+      first = frame_now() + 1;
+      fade(first, coast_first_window(first) + 1);
+      wait_model_coast(4 * 2048);
+      last = window_last();
+      phase = (core_cycle + 1 + last - n_acc) % PHASE_CORE_CYCLES;
+      samples_on = 1'b0;
+      cycles(int'((PHASE_CORE_CYCLES - phase + k % 6) % PHASE_CORE_CYCLES));
+      samples_on = 1'b1;
+      wait_sample(last + 1 + STATUS_LAUNCH + 3 * (k / 6));
+      ring_access(1'b0, ADDR_STATUS, 32'h0, got, code, value, 120);
+      if (!got || code !== RSP_OK) fail($sformatf("STATUS read at the end of a lost search answered %h", code));
+      else if (value[1:0] == 2'd2 && value[3]) fail($sformatf("STATUS read %h shows coast together with lost", value));
+      else if (value[1:0] == 2'd2) coast_reads++;
+      else if (value[3:0] == 4'h8) lost_reads++;
+      wait_status(4'b1011, 4'b0001, 4 * 2048 * 2, "track after a lost search");
+      wait_frame(frame_now() + 2);
+    end
+    relock_on_idle = 1'b0;
+    note($sformatf("STATUS at the end of a lost search: %0d reads in coast, %0d lost in idle", coast_reads, lost_reads));
+    if (coast_reads == 0 || lost_reads == 0) fail("STATUS reads did not straddle the exit to idle");
+  endtask
+
   // resets alone and together
 
   task automatic bring_up(int length = 2300, int reg_length = 0);
@@ -2150,9 +2241,76 @@
     wait_frame(frame_now() + 2);
     probe_state(400);
     second_coast();
+    missed_frames();
     finish_test();
   endtask
 
+  // X_T after the update on a record for the frame before frame, against the true header of frame. The read waits
+  // for the update and comes well before the next record is due.
+  task automatic grid_check(string what, longint frame);
+    logic [31:0] value;
+    int error;
+    wait_frame(frame - 1, record_phase + 600);
+    reg_read(ADDR_X_P + 3, value);
+    error = int'($signed(value - 32'(header_at(frame) << 8))) / 256;
+    note($sformatf("%s: next header %0d samples from the true one", what, error));
+    if (error > 4 || error < -4) fail($sformatf("%s: X_T puts the next header %0d samples from the true one", what, error));
+  endtask
+
+  // a locked record for a later frame than the state describes: after an ignored loss-of-lock record in the interval
+  // after a handoff, and after a frame without a record in track
+  task automatic missed_frames();
+    longint first;
+    longint window;
+    wait_replay_idle(20000);
+    both_resets();
+    samples_on = 1'b1;
+    rec_gaps = 1'b0;
+    setup_search(2048, 1, 2, 4, 3);
+    jitter_t = 0;
+    jitter_f = 0;
+    jitter_p = 0;
+    start_signal(2048);
+    carrier_rate = 32'h0;
+    record_phase = 200;
+    demod_state = DEMOD_OFF;
+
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
+    wait_frame(window + 1, record_phase);
+    queue_record(measurement(window + 1, 1'b0));
+    wait_frame(window + 2, record_phase);
+    queue_record(measurement(window + 2, 1'b1));
+    grid_check("locked record after an ignored one", window + 3);
+
+    both_resets();
+    samples_on = 1'b1;
+    setup_search(2048, 1, 2, 4, 3);
+    start_signal(2048);
+    carrier_rate = 32'h0;
+    record_phase = 200;
+    demod_state = DEMOD_OFF;
+    first = frame_now() + 1;
+    for (int k = 0; k < 4; k++) begin
+      wait_frame(first + k, record_phase);
+      queue_record(measurement(first + k, 1'b1));
+    end
+    wait_frame(first + 5, record_phase);
+    queue_record(measurement(first + 5, 1'b1));
+    grid_check("locked record after a frame without one", first + 6);
+    demod_state = DEMOD_TRACK;
+    relock_frame = frame_now() + 1;
+    wait_frame(frame_now() + 3);
+  endtask
+
   // a detection whose demodulator does not lock, so the timeout starts a second coast, which restores the snapshot
   // of the first and needs 153 predictions
   task automatic second_coast();
