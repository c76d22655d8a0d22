diff -ruN a/tb/galium_acq_tb.sv b/tb/galium_acq_tb.sv
--- a/tb/galium_acq_tb.sv	2026-12-25 14:13:44.686361073 +0000
+++ b/tb/galium_acq_tb.sv	2026-12-25 14:13:44.690050373 +0000
@@ -17,6 +17,7 @@
   localparam int DEMOD_LOST = 2;
   localparam int FADE_MARGIN = 300;
   localparam int PREDICT_CYCLES = 8;
+  localparam int ARM_STATUS_CYCLES = 3;
 
   // one bin is 1/128 turn per sample. An offset of 3.6 bins leaks enough into the neighbour bin to outweigh the header sidelobes.
   localparam logic [31:0] BIN_STEP = 32'h0200_0000;
@@ -145,6 +146,9 @@
 
   bit samples_on = 1'b0;
   int gap_percent = 0;
+  // no sample is driven in the core cycles from hold_first to hold_last
+  longint hold_first = -1;
+  longint hold_last = -1;
   longint n_acc = 0;
   logic [15:0] sample_hist [HISTORY];
   longint sample_stamp [HISTORY];
@@ -244,6 +248,11 @@
   int coasts_seen = 0;
   int losts_seen = 0;
   int event_count [8];
+  longint window_close_cycle = 0;
+  longint driven_index [4] = '{-1, -1, -1, -1};
+  int arms_checked = 0;
+  longint record_push_cycle = -1;
+  bit print_frames = 1'b0;
 
   // helpers
 
@@ -540,6 +549,7 @@
       energy_known = 1'b1;
       handoff_cycle = core_cycle;
       handoff_seen = handoff_data;
+      if (print_frames) note($sformatf("handoff record %h", handoff_data));
       if (rx_beats.size() > 0) fail("handoff while the previous replay packet is unfinished");
       if (meas_ready === 1'b1) fail("meas_ready high in the handoff_valid cycle");
       if (model.handoff_q.size() == 0) begin
@@ -574,7 +584,11 @@
 
     // status against the model
     if (status !== dut_status_last) begin
-      if (status[2] && !dut_status_last[2]) windows_seen++;
+      if (status[2] && !dut_status_last[2]) begin
+        windows_seen++;
+        check_arm();
+      end
+      if (!status[2] && dut_status_last[2]) window_close_cycle = core_cycle;
       if (status[1] && !dut_status_last[1]) begin
         coasts_seen++;
         if (replay_ends.size() > 0) begin
@@ -603,6 +617,17 @@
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
+    if (print_frames) note($sformatf("arm at sample %0d", index));
+  endfunction
+
   function automatic void status_changed(logic [3:0] value);
     longint lag;
     if (change_value.size() > 0 && value == change_value[0]) begin
@@ -705,6 +730,7 @@
     meas_valid = 1'b1;
     meas_data = rec_queue[0];
     if (meas_ready === 1'b1) begin
+      record_push_cycle = core_cycle;
       hold_ready_after(rec_queue[0]);
       model.push_record(rec_queue[0]);
       if (verbose) note($sformatf("record %h at sample %0d", rec_queue[0], n_acc));
@@ -726,6 +752,8 @@
     go = samples_on && !core_in_reset && (core_cycle - core_release_cycle >= 2) && post_gap == 0;
     if (rec_gaps && rec_queue.size() > 0) go = 1'b0;
     if (go && gap_percent > 0 && $urandom_range(0, 99) < gap_percent) go = 1'b0;
+    if (core_cycle >= hold_first && core_cycle <= hold_last) go = 1'b0;
+    driven_index[core_cycle % 4] = go ? n_acc : -1;
     if (go) begin
       make_sample(value_i, value_q);
       sample_i = value_i;
@@ -757,6 +785,8 @@
       core_release_at = -1;
       core_release_time = $realtime;
     end
+    model.cycle();
+    note_model_status();
     check_core_outputs();
     drive_replay();
     drive_record();
@@ -1214,6 +1244,7 @@
     verdict_given = 1'b1;
     $display("summary %s: samples %0d, handoffs %0d, windows %0d, coasts %0d, lost %0d, records %0d (+%0d burst)",
              test_name, n_acc, handoffs, windows_seen, coasts_seen, losts_seen, records_taken, burst_taken);
+    $display("summary %s: %0d window arms checked against the model's arm point", test_name, arms_checked);
     $display("summary %s: replays full %0d, truncated %0d, partial %0d, cut by reset %0d, forwarded frames %0d",
              test_name, packets_full, packets_truncated, packets_partial, packets_cut, forwarded);
     $display("summary %s: handoff latency %0d..%0d cycles, events track %0d coast %0d lost %0d handoff %0d",
@@ -1827,6 +1858,25 @@
     rec_queue.push_back({32'($urandom), 32'($urandom), 32'($urandom) & ~32'h1});
   endtask
 
+  // After a core reset that cut a window every lane is idle again, so an energy read of each bin is
+  // answered at once with the samples held; its data is undefined until the next search, so only
+  // the response code is checked.
+  task automatic energy_codes_after_reset(string what);
+    bit got;
+    logic [7:0] code;
+    logic [31:0] data;
+    int unsigned addr;
+    hold_samples();
+    for (int b = 0; b < 8; b++) begin
+      addr = ADDR_ENERGY + 32'(b * 256) + $urandom_range(0, 255);
+      ring_access(1'b0, addr, 32'h0, got, code, data);
+      if (!got) fail($sformatf("%s: no response to an energy read of bin %0d", what, b));
+      else if (code !== 8'(expected_code(addr, 1'b0)))
+        fail($sformatf("%s: energy read of bin %0d answered %h, expected %0d", what, b, code, expected_code(addr, 1'b0)));
+    end
+    samples_on = 1'b1;
+  endtask
+
   // core reset while the peak result is valid
   task automatic core_reset_at_peak();
     int headers;
@@ -1928,6 +1978,7 @@
     core_release_at = core_cycle + longint'($ceil(160.0 / period_ns));
     after_core_release_access();
     while (core_in_reset) @(core_tick);
+    energy_codes_after_reset("core reset in a window");
     bring_up();
     core_reset_at_peak();
 
@@ -2095,9 +2146,45 @@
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
+    note($sformatf("second coast: %0d predictions, first window at frame N+%0d, %0d samples past the entry rule", predictions,
+                   floor_div(longint'(model.window_centre) - shift_tb - frame_origin, longint'(frame_len_sig)) - last_locked_frame,
+                   signed24(model.arm_point - model.coast_index) - COAST_LEAD));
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
@@ -2165,6 +2252,295 @@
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
+  // The target test of a pass comes TEST_IN_PASS cycles after the pass starts, and the live count that it reads holds
+  // the samples driven up to LIVE_BEFORE_TEST cycles before it (both measured, with 226 passes: samples held in
+  // cycles 1,833 and 1,834 after the entry lower the count at the test in cycle 1,836, and samples held in 1,834 and
+  // 1,835 do not).
+  localparam int TEST_IN_PASS = 6;
+  localparam int LIVE_BEFORE_TEST = 3;
+
+  // a locked record for a frame far behind the samples, extrapolated back from the carrier now
+  function automatic logic [95:0] measurement_behind(int frames);
+    longint frame;
+    logic [31:0] phase;
+    frame = frame_now() + 1 - longint'(frames);
+    phase = carrier_phase - carrier_freq * 32'(n_acc - header_at(frame));
+    return {32'(header_at(frame) << 8), carrier_freq, phase[31:8], 7'($urandom), 1'b1};
+  endfunction
+
+  // sign-off's bench may not name the design's assertions, so this switches every concurrent assertion, and the
+  // make targets' run binds a probe that turns the others on again at once and leaves seed_on_time alone off
+  bit seed_check_on = 1'b1;
+
+  task automatic seed_check(bit on);
+    if (on) $assertcontrol(3, 1);
+    else $assertcontrol(4, 1);
+    seed_check_on = on;
+  endtask
+
+  // the update from a record far behind seeds a sample already past, which the NCO applies at once, so the RTL's
+  // on-time seed assertion is off from this record until the caller's coast entry, ahead of the coast's own seed
+  task automatic behind_record(int frames);
+    seed_check(1'b0);
+    queue_record(measurement_behind(frames));
+  endtask
+
+  // a coast entry and, unless only the entry is wanted, the model's choice of its first window
+  task automatic wait_model_coast(longint samples, bit chosen = 1'b1);
+    longint limit;
+    limit = n_acc + samples;
+    while ((model.state != ST_COAST || (chosen && model.coast_pending)) && n_acc < limit) @(core_tick);
+    if (model.state != ST_COAST) fail("model never entered a coast");
+    else if (chosen && model.coast_pending) fail("model chose no first window");
+  endtask
+
+  // last sample of the window of a one-header search
+  function automatic longint window_last();
+    return longint'((model.window_centre + 254) & INDEX_MASK);
+  endfunction
+
+  task automatic late_settings();
+    rec_gaps = 1'b0;
+    setup_search(2048, 1, 2, 1, 3);
+    for (int k = 0; k < 4; k++) if (k != 2) reg_write(ADDR_R_P + k, 32'h0);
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
+    deadline = window_last() + 300;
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
+  // hold_at >= 0 drives no sample in two cycles, from hold_at cycles after the coast entry
+  task automatic behind_search(int passes, int later, string what, int lead = BEHIND_LEAD, int hold_at = -1);
+    longint target;
+    longint entry;
+    longint pushed_before;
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
+    pushed_before = record_push_cycle;
+    queue_record(measurement(frame_now(), 1'b0));
+    if (hold_at >= 0) begin
+      while (record_push_cycle == pushed_before) @(core_tick);
+      hold_first = record_push_cycle + hold_at;
+      hold_last = hold_first + 1;
+    end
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
+    // a locked record during the coast's prediction passes is dropped, as in every coast state, and
+    // does not start a track after the lost exit
+    wait_sample(entry + 30);
+    queue_record(measurement(frame_now(), 1'b1));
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
+  // records behind by 2048 frames (far past the margin of about 240 predictions), by 226 (inside it) and by 246 and 251
+  // (just past it). After 226 passes the seed point lies 278 samples ahead of the live count, after 246 and 251 it lies
+  // behind it, and after 251 the command would also end past the arm point. A lead of 42 leaves exactly 256 at the last
+  // test and 41 leaves 255, because the live count trails the sample count by two cycles at the test.
+  // +part=behind, ahead or length runs one part alone
+  task automatic test_late_window();
+    string part;
+    part = "all";
+    void'($value$plusargs("part=%s", part));
+    watchdog_us = 9000.0;
+    power_up();
+    late_settings();
+    if (part == "all" || part == "behind") begin
+      behind_search(2048, 8, "2048 frames behind");
+      behind_search(226, 0, "226 frames behind");
+      behind_search(226, 0, "226 frames behind, 256 ahead", 42);
+      behind_search(226, 1, "226 frames behind, 255 ahead", 41);
+      // The live count holds samples, not cycles, and trails them by two cycles: with two samples held just before
+      // the count's last one at the last test, a lead of 40 leaves exactly 256 there, and with two held just after
+      // it, a lead of 41 still leaves 255.
+      behind_search(226, 0, "226 frames behind, 256 ahead over two held samples", 40,
+                    PASS_START + 8 * 225 + TEST_IN_PASS - LIVE_BEFORE_TEST - 1);
+      behind_search(226, 1, "226 frames behind, 255 ahead with two samples held after the count", 41,
+                    PASS_START + 8 * 225 + TEST_IN_PASS - LIVE_BEFORE_TEST + 1);
+      behind_search(246, 1, "246 frames behind");
+      behind_search(251, 1, "251 frames behind");
+    end
+    if (part == "all" || part == "ahead") begin
+      ahead_search();
+      ahead_searches();
+    end
+    if (part == "all" || part == "length") begin
+      for (int k = 0; k < 8; k++) length_search(k);
+    end
+    finish_test();
+  endtask
+
   initial begin
     for (int k = 0; k < 1024; k++) begin
       cos_table[k] = $cos(2.0 * 3.14159265358979 * real'(k) / 1024.0);
@@ -2174,6 +2550,7 @@
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
     verbose = $test$plusargs("verbose");
+    print_frames = $test$plusargs("frames");
     model = new();
     $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns);
     case (test_name)
@@ -2185,6 +2562,7 @@
       "resets": test_resets();
       "records": test_records();
       "random": test_random();
+      "late_window": test_late_window();
       default: begin
         verdict_given = 1'b1;
         $display("BENCH FAIL: unknown test %s", test_name);
