diff -ruN a/tb/galium_acq_tb.sv b/tb/galium_acq_tb.sv
--- a/tb/galium_acq_tb.sv	2026-12-25 15:11:47.696681557 +0000
+++ b/tb/galium_acq_tb.sv	2026-12-25 15:11:47.700949423 +0000
@@ -1392,9 +1392,47 @@
       wait_frame(frame_now() + 2);
       probe_state(400);
     end
+    lookback_zero_after_handoff();
     finish_test();
   endtask
 
+  // With a look-back of 0 the first coast keeps its state, and the search finds a carrier step of two bins. The
+  // demodulator then stays silent, so the timeout starts a second coast, which must start from the pre-fade state
+  // again and find the same bin, not one bin off from the state that the handoff corrected.
+  task automatic lookback_zero_after_handoff();
+    longint first;
+    longint window;
+    wait_replay_idle(20000);
+    both_resets();
+    samples_on = 1'b1;
+    rec_gaps = 1'b0;
+    setup_search(2048, 1, 3, 0, 2);
+    reg_write(ADDR_THRESHOLD, 32'h0030_0000);
+    jitter_t = 0;
+    jitter_f = 0;
+    jitter_p = 0;
+    carrier_rate = 32'h0;
+    start_signal(2048);
+    record_phase = 300;
+    wait_frame(4);
+
+    relock_on_handoff = 1'b0;
+    lost_sends_unlocked = 1'b0;
+    first = frame_now() + 1;
+    window = coast_first_window(first);
+    fade(first, window, 2 * BIN_STEP);
+    wait_handoff(int'(window - frame_now()) + 3);
+    if ($signed(handoff_seen[31:28]) != 2) fail($sformatf("look-back 0: first coast found bin %0d, expected +2", $signed(handoff_seen[31:28])));
+
+    relock_on_handoff = 1'b1;
+    wait_handoff(7);
+    if ($signed(handoff_seen[31:28]) != 2)
+      fail($sformatf("look-back 0: coast after the handoff found bin %0d, expected +2 as from the pre-fade state", $signed(handoff_seen[31:28])));
+    lost_sends_unlocked = 1'b1;
+    wait_frame(frame_now() + 3);
+    if (status !== 4'b0001) fail($sformatf("look-back 0: status %b after the second handoff", status));
+  endtask
+
   // capture and replay
 
   task automatic test_replay();
@@ -1864,6 +1902,7 @@
     ring_release_frames();
     reset_sweeps();
     core_held_in_reset();
+    status_at_lost_exit();
     finish_test();
   endtask
 
@@ -2175,6 +2214,7 @@
     wait_frame(frame_now() + 2);
     probe_state(400);
     second_coast();
+    frames_without_record();
     finish_test();
   endtask
 
@@ -2213,6 +2253,59 @@
     wait_frame(frame_now() + 3);
   endtask
 
+  // the header that X_T puts after the state's frame, against the true one
+  task automatic check_grid(longint frame, string what);
+    logic [31:0] value;
+    int error;
+    reg_read(ADDR_X_P + 3, value);
+    error = signed24(((value + 32'd128) >> 8) - 32'(header_at(frame)));
+    note($sformatf("%s: next header %0d samples from the true one", what, error));
+    if (error > 4 || error < -4) fail($sformatf("%s: X_T puts the next header %0d samples from the true one", what, error));
+  endtask
+
+  task automatic grid_settings();
+    wait_replay_idle(20000);
+    both_resets();
+    samples_on = 1'b1;
+    rec_gaps = 1'b0;
+    setup_search(2048, 1, 2, 4, 3);
+    jitter_t = 0;
+    jitter_f = 0;
+    jitter_p = 0;
+    carrier_rate = 32'h0;
+    start_signal(2048);
+    record_phase = 200;
+    lost_sends_unlocked = 1'b1;
+    relock_on_handoff = 1'b1;
+  endtask
+
+  // A frame that passes without a usable record must not shift the state off the header grid. First the record
+  // for the frame after a handoff is unlocked and ignored, and the next frame's locked record comes 200 samples
+  // after its header. Then, from a new start, a frame in track has no record at all. Every seed must stay on time.
+  task automatic frames_without_record();
+    longint detected;
+    longint missing;
+    grid_settings();
+    wait_frame(2);
+    fade_and_reacquire(1, 0);
+    detected = frame_now();
+    relock_frame = detected + 2;
+    wait_frame(detected + 2, record_phase + 300);
+    check_grid(detected + 3, "first locked record two frames after the handoff");
+
+    grid_settings();
+    missing = 4;
+    wait_frame(missing);
+    note($sformatf("frame %0d passes without a record", missing));
+    demod_state = DEMOD_OFF;
+    wait_frame(missing, record_phase + 100);
+    demod_state = DEMOD_TRACK;
+    wait_frame(missing + 1, record_phase + 300);
+    check_grid(missing + 2, "locked record after a frame without one");
+    wait_frame(frame_now() + 2);
+    if (status !== 4'b0001) fail($sformatf("status %b after frames without a record", status));
+  endtask
+
   // random mix
 
   task automatic random_settings();
@@ -2559,6 +2652,66 @@
     finish_test();
   endtask
 
+  // A STATUS read launched at a multiple of PHASE_RING_CYCLES takes its value READ_LANDING core cycles later, and the
+  // engine leaves a failed coast for idle LOST_EXIT core cycles after the window's last sample is driven. Only their
+  // difference is settled: with it, the read at offset 0 takes its value in the first cycle after that exit.
+  localparam int READ_LANDING = 39;
+  localparam int LOST_EXIT = 27;
+
+  // STATUS reads around the cycle where a search with limit 1 fails and control leaves the coast for idle. Samples
+  // held before the window put each read's core access a chosen number of cycles from that exit.
+  task automatic status_at_lost_exit();
+    int offsets [$];
+    bit got;
+    logic [7:0] code;
+    logic [31:0] value;
+    longint last_cycle;
+    longint target;
+    longint launch;
+    longint hold;
+    int coast_reads;
+    int lost_reads;
+    offsets = '{-1, 0, 1};
+    coast_reads = 0;
+    lost_reads = 0;
+    both_resets();
+    samples_on = 1'b1;
+    rec_gaps = 1'b0;
+    setup_search(2300, 1, 1, 4, 3);
+    start_signal(2300);
+    demod_state = DEMOD_OFF;
+    signal_enabled = 1'b0;
+    foreach (offsets[k]) begin
+      queue_record(measurement(frame_now(), 1'b1));
+      wait_status(4'b1011, 4'b0001, 2000, "track before a lost exit");
+      queue_record(measurement(frame_now(), 1'b0));
+      wait_model_coast(4 * frame_len_sig);
+
+      // core cycle of the access against the exit
+      last_cycle = core_cycle + longint'(signed24(window_last() - (n_acc & INDEX_MASK)));
+      target = last_cycle + LOST_EXIT + 1 + offsets[k];
+      launch = ((core_cycle + 200) / PHASE_CORE_CYCLES + 1) * PHASE_RING_CYCLES;
+      while (launch / PHASE_RING_CYCLES * PHASE_CORE_CYCLES + READ_LANDING < target) launch += PHASE_RING_CYCLES;
+      hold = launch / PHASE_RING_CYCLES * PHASE_CORE_CYCLES + READ_LANDING - target;
+      hold_first = core_cycle + 100;
+      hold_last = hold_first + hold - 1;
+      while (ring_cycle < launch) @(ring_tick);
+      if (core_cycle != launch / PHASE_RING_CYCLES * PHASE_CORE_CYCLES) fail($sformatf("STATUS read launched at core cycle %0d", core_cycle));
+      ring_access(1'b0, ADDR_STATUS, 32'h0, got, code, value);
+      if (!got || code !== RSP_OK) fail($sformatf("STATUS read at exit offset %0d not answered", offsets[k]));
+      note($sformatf("STATUS read at exit offset %0d: %h", offsets[k], value));
+      if (value[1:0] == 2'd2 && value[3]) fail($sformatf("STATUS read at exit offset %0d shows coast with lost: %h", offsets[k], value));
+      else if (value == 32'h0000_0002) coast_reads++;
+      else if (value == 32'h0000_0108) lost_reads++;
+      else fail($sformatf("STATUS read at exit offset %0d gave %h, expected 00000002 or 00000108", offsets[k], value));
+      wait_status(4'b1011, 4'b1000, 4000, "lost after a failed search");
+    end
+    if (coast_reads == 0 || lost_reads == 0) fail($sformatf("STATUS reads saw the coast %0d times and the lost idle %0d times", coast_reads, lost_reads));
+    hold_first = -1;
+    hold_last = -1;
+    signal_enabled = 1'b1;
+  endtask
+
   // memory test
 
   localparam int MBIST_MARCH_CYCLES = 5120;
