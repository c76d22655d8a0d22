diff --git a/tb/galium_acq_tb.sv b/tb/galium_acq_tb.sv
index 7527f3b..33bb7bc 100644
--- a/tb/galium_acq_tb.sv
+++ b/tb/galium_acq_tb.sv
@@ -17,6 +17,8 @@ module galium_acq_tb;
   localparam int DEMOD_LOST = 2;
   localparam int FADE_MARGIN = 300;
   localparam int PREDICT_CYCLES = 8;
+  localparam int ARM_STATUS_CYCLES = 3;
+  localparam int LOW_OFFSET_LANE = 2;
 
   // a ring read reaches the lanes 34 to 40 cycles after it is launched, so it can fail because of the window only if the
   // window closed RING_REQUEST_CYCLES or more after the launch. Reads launched from NEIGHBOUR_LAUNCH cycles after the
@@ -259,6 +261,9 @@ module galium_acq_tb;
   int losts_seen = 0;
   int event_count [8];
   longint window_close_cycle = 0;
+  longint driven_index [4] = '{-1, -1, -1, -1};
+  int arms_checked = 0;
+  longint record_push_cycle = -1;
 
   // helpers
 
@@ -603,7 +608,10 @@ module galium_acq_tb;
 
     // status against the model
     if (status !== dut_status_last) begin
-      if (status[2] && !dut_status_last[2]) windows_seen++;
+      if (status[2] && !dut_status_last[2]) begin
+        windows_seen++;
+        check_arm();
+      end
       if (!status[2] && dut_status_last[2]) window_close_cycle = core_cycle;
       if (status[1] && !dut_status_last[1]) begin
         coasts_seen++;
@@ -633,6 +641,16 @@ module galium_acq_tb;
     end
   endfunction
 
+  // the sample that reaches the arm point is registered at the input, arms the lanes in the next cycle and shows on
+  // status[2] one cycle later, so a window opening at the pins names the sample driven ARM_STATUS_CYCLES before
+  function automatic void check_arm();
+    longint index;
+    index = driven_index[(core_cycle - ARM_STATUS_CYCLES) % 4];
+    arms_checked++;
+    if (index < 0) fail($sformatf("window opened with no sample %0d cycles before", ARM_STATUS_CYCLES));
+    else if (24'(index) != 24'(model.arm_point)) fail($sformatf("window armed at sample %0d, model arm point %0d", index, model.arm_point));
+  endfunction
+
   function automatic void status_changed(logic [3:0] value);
     longint lag;
     if (change_value.size() > 0 && value == change_value[0]) begin
@@ -735,6 +753,7 @@ module galium_acq_tb;
     meas_valid = 1'b1;
     meas_data = rec_queue[0];
     if (meas_ready === 1'b1) begin
+      record_push_cycle = core_cycle;
       hold_ready_after(rec_queue[0]);
       model.push_record(rec_queue[0]);
       if (verbose) note($sformatf("record %h at sample %0d", rec_queue[0], n_acc));
@@ -756,6 +775,7 @@ module galium_acq_tb;
     go = samples_on && !core_in_reset && (core_cycle - core_release_cycle >= 2) && post_gap == 0;
     if (rec_gaps && rec_queue.size() > 0) go = 1'b0;
     if (go && gap_percent > 0 && $urandom_range(0, 99) < gap_percent) go = 1'b0;
+    driven_index[core_cycle % 4] = go ? n_acc : -1;
     if (go) begin
       make_sample(value_i, value_q);
       sample_i = value_i;
@@ -787,6 +807,8 @@ module galium_acq_tb;
       core_release_at = -1;
       core_release_time = $realtime;
     end
+    model.cycle();
+    note_model_status();
     check_core_outputs();
     drive_replay();
     drive_record();
@@ -1250,6 +1272,7 @@ module galium_acq_tb;
     $display("summary %s: handoff latency %0d..%0d cycles, events track %0d coast %0d lost %0d handoff %0d",
              test_name, (handoffs > 0) ? min_latency : 0, max_latency, event_count[EV_TRACK], event_count[EV_COAST],
              event_count[EV_LOST], event_count[EV_HANDOFF]);
+    $display("summary %s: %0d window arms checked against the model's arm point", test_name, arms_checked);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -2126,9 +2149,44 @@ module galium_acq_tb;
     lost_sends_unlocked = 1'b1;
     wait_frame(frame_now() + 2);
     probe_state(400);
+    second_coast();
     finish_test();
   endtask
 
+  // a detection whose demodulator does not lock, so the timeout starts a second coast, which restores the snapshot
+  // of the first and needs 153 predictions
+  task automatic second_coast();
+    longint last_locked_frame;
+    int predictions;
+    wait_replay_idle(20000);
+    both_resets();
+    samples_on = 1'b1;
+    setup_search(2660, 4, 15, 63, 15);
+    start_signal(2660);
+    record_phase = 200;
+    last_locked_frame = 66;
+    wait_frame(last_locked_frame + 1);
+    demod_state = DEMOD_LOST;
+    lost_sends_unlocked = 1'b0;
+    relock_on_handoff = 1'b0;
+    fade(last_locked_frame + 1, last_locked_frame + 72);
+    wait_handoff(80);
+    if (model.searches_done != 15 || handoff_seen[3:2] != 2'd3)
+      fail($sformatf("first coast found its header in search %0d with %0d headers, expected 15 and 4", model.searches_done, handoff_seen[3:2] + 1));
+
+    wait_model_coast(20 * 2660);
+    predictions = int'(model.frame - model.snap_frame[model.restore_slot]);
+    note($sformatf("second coast: %0d predictions, first window at frame %0d", predictions,
+                   floor_div(longint'(model.window_centre) - shift_tb - frame_origin, longint'(frame_len_sig))));
+    if (model.window_centre != 32'((header_at(last_locked_frame + 91) + shift_tb) & INDEX_MASK))
+      fail($sformatf("second coast window centre %0d, expected frame %0d at %0d", model.window_centre, last_locked_frame + 91,
+                     header_at(last_locked_frame + 91) + shift_tb));
+    relock_on_handoff = 1'b1;
+    wait_handoff(8);
+    lost_sends_unlocked = 1'b1;
+    wait_frame(frame_now() + 3);
+  endtask
+
   // random mix
 
   task automatic random_settings();
@@ -2226,11 +2284,20 @@ module galium_acq_tb;
     return {32'(header_at(frame) << 8), carrier_freq, phase[31:8], 7'($urandom), 1'b1};
   endfunction
 
-  task automatic wait_model_coast(longint samples);
+  // the update from a record far behind seeds a sample already past, which the NCO applies at once, so the RTL's
+  // on-time seed assertion is off from this record until the caller's coast entry, ahead of the coast's own seed
+  task automatic behind_record(int frames);
+    seed_check(1'b0);
+    queue_record(measurement_behind(frames));
+  endtask
+
+  // a coast entry and, unless only the entry is wanted, the model's choice of its first window
+  task automatic wait_model_coast(longint samples, bit chosen = 1'b1);
     longint limit;
     limit = n_acc + samples;
-    while (model.state != ST_COAST && n_acc < limit) @(core_tick);
+    while ((model.state != ST_COAST || (chosen && model.coast_pending)) && n_acc < limit) @(core_tick);
     if (model.state != ST_COAST) fail("model never entered a coast");
+    else if (chosen && model.coast_pending) fail("model chose no first window");
   endtask
 
   // last sample of the window of a one-header search
@@ -2238,52 +2305,46 @@ module galium_acq_tb;
     return longint'((model.window_centre + 254) & INDEX_MASK);
   endfunction
 
-  // a window armed late: a record far behind the samples keeps the predictor busy past the arm point. The bench
-  // stops the samples before the predictor can finish, so the window arms on the sample where they resume, and
-  // the delay line scores from the 128th sample on.
-  task automatic late_search(int lowest, int header_offset, int strength);
+  // a record far behind the samples keeps the predictor busy for 1000 predictions, and the samples pause for 12000
+  // cycles at offset stop_offset of the frame the first-term rule gives. The predictor goes on until its seed point is
+  // also ahead of the live count, so the window of the frame after is armed on time and every offset is scored.
+  task automatic late_search(int stop_offset, int header_offset, int strength);
     longint entry;
-    longint resume;
+    longint rule_frame;
+    longint stop;
     int lane;
     reg_write(ADDR_WINDOW_SHIFT, 32'(128 - header_offset));
     entry = header_at(frame_now() + 2) + shift_tb - 256 - 1024;
     demod_state = DEMOD_OFF;
     amplitude = strength;
     wait_sample(entry - 400);
-
-    // the seeds of a state far behind, and the seed of a late arm, are loaded after their sample by definition, so the
-    // RTL's on-time seed assertion is switched off from this record until the late seed has been applied
-    seed_check(1'b0);
-    queue_record(measurement_behind(1000));
+    behind_record(1000);
     wait_sample(entry);
     queue_record(measurement(frame_now(), 1'b0));
-    wait_model_coast(200);
-    void'(window_frame_after(n_acc));
+    seed_check(1'b1);
+    wait_model_coast(200, 1'b0);
+    rule_frame = window_frame_after(n_acc);
 
-    resume = longint'((model.window_base + lowest - 127) & INDEX_MASK);
-    if (resume < n_acc + 1000) fail($sformatf("late arm at sample %0d, too close to sample %0d", resume, n_acc));
-    model.arm_late(int'(resume));
-    wait_sample(resume);
+    stop = header_at(rule_frame) + shift_tb - 1 + stop_offset - 127;
+    note($sformatf("samples pause at sample %0d, first-term frame %0d", stop, rule_frame));
+    wait_sample(stop);
     samples_on = 1'b0;
     cycles(12000);
     samples_on = 1'b1;
-    wait_sample(resume + 20);
-    seed_check(1'b1);
     wait_handoff(3);
 
     lane = model.peak_lane;
-    expect_peak($sformatf("window from offset %0d", lowest), header_offset, 0);
-    if (model.lane_lowest[lane] != lowest) fail($sformatf("lowest offset %0d, expected %0d", model.lane_lowest[lane], lowest));
-    if (header_offset == lowest) begin
-      if (record_timing_fraction() != 0) fail("timing fraction at the first scored offset");
-      if (model.energy[lane][lowest - 1] <= model.lane_max[lane]) fail("no larger stale word below the peak");
-    end else if (record_timing_fraction() == 0) begin
-      fail("no timing fraction above the first scored offset");
-    end
+    if (model.window_centre != 32'((header_at(rule_frame + 1) + shift_tb) & INDEX_MASK))
+      fail($sformatf("window centre %0d, expected the frame after the first-term rule's at %0d", model.window_centre, header_at(rule_frame + 1) + shift_tb));
+    expect_peak($sformatf("samples paused at offset %0d", stop_offset), header_offset, 0);
+    if (model.lane_lowest[lane] != 0 || model.lane_lowest[LOW_OFFSET_LANE] != 0)
+      fail($sformatf("lowest offsets %0d and %0d, expected 0", model.lane_lowest[lane], model.lane_lowest[LOW_OFFSET_LANE]));
+    if (record_timing_fraction() == 0) fail("no timing fraction with both neighbours of the peak scored");
+    if (model.energy[lane][header_offset - 1] >= model.lane_max[lane]) fail("energy word below the peak outweighs it");
     demod_state = DEMOD_TRACK;
     relock_frame = frame_now() + 1;
     wait_replay_idle(20000);
-    for (int k = -2; k <= 1; k++) reg_check(ADDR_ENERGY + 32'(lane << 8) + 32'(lowest + k));
+    for (int k = -2; k <= 1; k++) reg_check(ADDR_ENERGY + 32'(lane << 8) + 32'(header_offset + k));
     wait_frame(frame_now() + 3);
   endtask
 
@@ -2546,6 +2607,7 @@ module galium_acq_tb;
       "bins": bin_searches();
       "neighbours": neighbour_sweep();
       "interrupts": interrupt_sweep();
+      "late_window": late_windows();
       default: begin
         stale_searches();
         restart();
@@ -2556,11 +2618,225 @@ module galium_acq_tb;
         neighbour_sweep();
         restart();
         interrupt_sweep();
+        restart();
+        late_windows();
       end
     endcase
     finish_test();
   endtask
 
+  // records far from the sample count
+
+  localparam int BEHIND_LEAD = 64;
+  localparam int FAR_AHEAD = (1 << 23) - 4000;
+  localparam int LENGTH_PASS = 4;
+  localparam int LENGTH_BEHIND = 40;
+
+  // ring and core clocks return to the same phase every 73 ring cycles, which are 400 core cycles at 7.30 ns. A write
+  // launched at a multiple of 73 ring cycles is seen in the core WRITE_LANDING core cycles later.
+  localparam int PHASE_RING_CYCLES = 73;
+  localparam int PHASE_CORE_CYCLES = 400;
+  localparam int WRITE_LANDING = 61;
+
+  // the restored frame's first test comes 29 cycles after the entry, and pass j starts 30 + 8j cycles after it
+  localparam int PASS_START = 30;
+
+  task automatic late_settings();
+    rec_gaps = 1'b0;
+    setup_search(2048, 1, 2, 1, 3);
+    for (int k = 0; k < 4; k++) if (k != 2) reg_write(ADDR_R_P + k, 32'h0);
+    pair_percent = 50;
+    noise_level = 3;
+    amplitude = 110;
+    start_signal(2048);
+    carrier_rate = 32'h0;
+    wait_frame(3);
+  endtask
+
+  // a failed part leaves the engine in an unknown state, so the next part starts from a core reset
+  task automatic late_recover(int errors_before);
+    if (errors == errors_before) return;
+    note("core reset after a failed part");
+    wait_replay_idle(20000);
+    core_reset_pulse();
+    samples_on = 1'b1;
+    late_settings();
+  endtask
+
+  // the coast from the record in the queue must choose frame window, arm it on time and end its search
+  task automatic first_window(longint window, int handoffs_before, string what);
+    longint start;
+    longint deadline;
+    bit ended;
+    start = core_cycle;
+    wait_model_coast(40000);
+    if (model.window_centre != 32'((header_at(window) + shift_tb) & INDEX_MASK))
+      fail($sformatf("%s: model window centre %0d, expected frame %0d at %0d", what, model.window_centre, window, header_at(window) + shift_tb));
+    deadline = longint'(window_last()) + 300;
+    wait_sample(deadline);
+
+    // the lanes are still busy while status[2] is set
+    ended = status[2] === 1'b0 && window_close_cycle > start;
+    if (status[2] === 1'b1) fail($sformatf("%s: window still open at sample %0d, 300 after the model's window", what, deadline));
+    else if (!ended) fail($sformatf("%s: no window end by sample %0d, 300 after the model's window", what, deadline));
+    if (handoffs == handoffs_before) fail($sformatf("%s: no handoff by sample %0d", what, deadline));
+    if (!ended || handoffs == handoffs_before) return;
+    note($sformatf("%s: frame %0d searched", what, window));
+    demod_state = DEMOD_TRACK;
+    relock_frame = frame_now() + 1;
+    wait_replay_idle(20000);
+    wait_frame(frame_now() + 3);
+  endtask
+
+  // a record for the frame passes predictions before the first-term frame, whose seed point is lead samples past the
+  // rule; later is the frame the coast must choose after that one
+  task automatic behind_search(int passes, int later, string what, int lead = BEHIND_LEAD);
+    longint target;
+    longint entry;
+    int earlier;
+    int errors_before;
+    errors_before = errors;
+    target = frame_now() + 3;
+    entry = header_at(target) + shift_tb - 256 - 2048 - lead;
+    demod_state = DEMOD_OFF;
+    wait_sample(entry - 400);
+    behind_record(int'(frame_now() + 1 - target + passes));
+    wait_sample(entry);
+    earlier = handoffs;
+    queue_record(measurement(frame_now(), 1'b0));
+    seed_check(1'b1);
+    first_window(target + later, earlier, what);
+    late_recover(errors_before);
+  endtask
+
+  // a locked record for a frame ahead whose seed point is 400 samples past the rule, so the first test decides
+  task automatic ahead_search();
+    longint target;
+    longint entry;
+    int earlier;
+    int errors_before;
+    errors_before = errors;
+    target = frame_now() + 3;
+    entry = header_at(target) + shift_tb - 256 - 2048 - 400;
+    demod_state = DEMOD_OFF;
+    wait_sample(entry - 400);
+    queue_record(measurement_ahead(target));
+    wait_sample(entry);
+    earlier = handoffs;
+    queue_record(measurement(frame_now(), 1'b0));
+    first_window(target, earlier, "one frame ahead");
+    late_recover(errors_before);
+  endtask
+
+  // a locked record FAR_AHEAD samples past the count, taken in track or in idle, then a fade: lost within a frame
+  task automatic ahead_lost(bit from_idle);
+    longint entry;
+    int lost_before;
+    int events_before;
+    string what;
+    what = from_idle ? "far ahead from idle" : "far ahead from track";
+    lost_before = losts_seen;
+    events_before = event_count[EV_LOST];
+    demod_state = DEMOD_OFF;
+    wait_sample(n_acc + 100);
+    queue_record({32'((n_acc + FAR_AHEAD) << 8), carrier_freq, carrier_phase[31:8], 7'($urandom), 1'b1});
+    if (from_idle) wait_status(4'b1011, 4'b0001, 2000, "track from a record far ahead");
+    wait_sample(n_acc + 300);
+    entry = n_acc;
+    queue_record(measurement(frame_now(), 1'b0));
+    while (status !== 4'b1000 && n_acc < entry + frame_len_sig) @(core_tick);
+    if (status !== 4'b1000) fail($sformatf("%s: status %b one frame after the coast entry, not lost in idle", what, status));
+    cycles(20);
+    if (!model.lost || model.state != ST_IDLE) fail($sformatf("%s: model not lost in idle", what));
+    if (losts_seen != lost_before + 1 || event_count[EV_LOST] != events_before + 1)
+      fail($sformatf("%s: %0d lost states and %0d lost events, expected one each", what, losts_seen - lost_before, event_count[EV_LOST] - events_before));
+    note($sformatf("%s: lost %0d samples after the coast entry", what, n_acc - entry));
+  endtask
+
+  task automatic ahead_searches();
+    int errors_before;
+    errors_before = errors;
+    ahead_lost(1'b0);
+    ahead_lost(1'b1);
+    demod_state = DEMOD_LOST;
+    relock_on_idle = 1'b1;
+    wait_status(4'b1011, 4'b0001, 4 * 2048 * 2, "track after the far records");
+    relock_on_idle = 1'b0;
+    wait_frame(frame_now() + 3);
+    late_recover(errors_before);
+  endtask
+
+  // FRAME_LEN written with 4095, and back with 2048, so that the new length is seen from cycle k of pass LENGTH_PASS
+  // of a coast. The pass cycle that first sees the new length is not visible at the pins, so the check is the coast's
+  // window and handoff against the model.
+  task automatic length_search(int k);
+    longint launch;
+    longint seen;
+    longint entry_cycle;
+    longint lead;
+    longint target;
+    int earlier;
+    int errors_before;
+    string what;
+    what = $sformatf("length write in cycle %0d", k);
+    errors_before = errors;
+
+    // the entry cycle puts the new length in cycle k of the pass; the first-term frame must be clear of the rule
+    launch = (ring_cycle / PHASE_RING_CYCLES + 1) * PHASE_RING_CYCLES;
+    do begin
+      launch += PHASE_RING_CYCLES;
+      seen = launch / PHASE_RING_CYCLES * PHASE_CORE_CYCLES + WRITE_LANDING;
+      entry_cycle = seen - 1 - PASS_START - 8 * LENGTH_PASS - k;
+      target = frame_now();
+      do begin
+        target++;
+        lead = header_at(target) + shift_tb - 256 - (n_acc + entry_cycle - core_cycle);
+      end while (lead < 2048 - 80);
+    end while (lead < 2048 + 80 || entry_cycle - core_cycle < 600);
+
+    demod_state = DEMOD_OFF;
+    fork
+      begin
+        while (ring_cycle < launch) @(ring_tick);
+        if (ring_cycle != launch || core_cycle != launch / PHASE_RING_CYCLES * PHASE_CORE_CYCLES)
+          fail($sformatf("%s: write launched at ring cycle %0d and core cycle %0d, planned %0d and %0d", what, ring_cycle, core_cycle,
+                         launch, launch / PHASE_RING_CYCLES * PHASE_CORE_CYCLES));
+        reg_write(ADDR_FRAME_LEN, 32'd4095);
+        if (req_first_cycle != launch + 1) fail($sformatf("%s: write sent from ring cycle %0d, planned %0d", what, req_first_cycle, launch + 1));
+        reg_write(ADDR_FRAME_LEN, 32'd2048);
+      end
+      begin
+        while (core_cycle < entry_cycle - 401) @(core_tick);
+        behind_record(int'(frame_now() + 1 - target + LENGTH_BEHIND));
+        while (core_cycle < entry_cycle - 1) @(core_tick);
+        earlier = handoffs;
+        queue_record(measurement(frame_now(), 1'b0));
+        @(core_tick);
+        seed_check(1'b1);
+        if (record_push_cycle != entry_cycle) fail($sformatf("%s: coast entered at cycle %0d, planned %0d", what, record_push_cycle, entry_cycle));
+      end
+    join
+    first_window(target, earlier, what);
+    late_recover(errors_before);
+  endtask
+
+  task automatic late_windows();
+    late_settings();
+
+    // 226 passes leave the seed point 276 samples ahead of the count, 246 and 251 do not, and after 251 the command
+    // would also end past the arm point. A lead of 44 leaves exactly 256 at the last test, and 43 leaves 255.
+    behind_search(2048, 8, "2048 frames behind");
+    behind_search(226, 0, "226 frames behind");
+    behind_search(226, 0, "226 frames behind, 256 ahead", 44);
+    behind_search(226, 1, "226 frames behind, 255 ahead", 43);
+    behind_search(246, 1, "246 frames behind");
+    behind_search(251, 1, "251 frames behind");
+
+    ahead_search();
+    ahead_searches();
+    for (int k = 0; k < 8; k++) length_search(k);
+  endtask
+
   initial begin
     for (int k = 0; k < 1024; k++) begin
       cos_table[k] = $cos(2.0 * 3.14159265358979 * real'(k) / 1024.0);
@@ -2581,7 +2857,7 @@ module galium_acq_tb;
       "resets": test_resets();
       "records": test_records();
       "random": test_random();
-      "interpolation", "stale", "edges", "bins", "neighbours", "interrupts": test_interpolation(test_name);
+      "interpolation", "stale", "edges", "bins", "neighbours", "interrupts", "late_window": test_interpolation(test_name);
       default: begin
         verdict_given = 1'b1;
         $display("BENCH FAIL: unknown test %s", test_name);
