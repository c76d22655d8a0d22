diff -ruN a/tb/galium_acq_tb.sv b/tb/galium_acq_tb.sv
--- a/tb/galium_acq_tb.sv	2026-12-25 03:16:18.653799768 +0000
+++ b/tb/galium_acq_tb.sv	2026-12-25 03:48:58.556967154 +0000
@@ -223,6 +223,10 @@
   int packets_cut = 0;
   int packets_partial = 0;
   int last_packet_beats = 0;
+  // replay_tready held high from ready_first to ready_last whatever tready_percent says
+  longint ready_first = -1;
+  longint ready_last = -1;
+  longint last_beat_cycle = -1;
 
   // handoff and status monitors
 
@@ -667,7 +671,8 @@
     if (beat_held && !core_in_reset) begin
       if (replay_tvalid !== 1'b1 || {replay_tlast, replay_tdata} !== held_beat) fail("replay beat changed before it was taken");
     end
-    if (tready_percent >= 100) ready = 1'b1;
+    if (core_cycle >= ready_first && core_cycle <= ready_last) ready = 1'b1;
+    else if (tready_percent >= 100) ready = 1'b1;
     else if (tready_percent <= 0) ready = 1'b0;
     else ready = ($urandom_range(0, 99) < tready_percent);
     replay_tready = ready;
@@ -677,7 +682,10 @@
       if (replay_ends.size() == 0) fail("replay beat with no handoff behind it");
       rx_beats.push_back(replay_tdata);
       model.replay_beat_accepted();
-      if (replay_tlast === 1'b1) packet_done();
+      if (replay_tlast === 1'b1) begin
+        last_beat_cycle = core_cycle;
+        packet_done();
+      end
     end
   endfunction
 
@@ -1470,6 +1478,7 @@
     start_signal(2300);
     wait_frame(3);
     fade_and_reacquire(1, 1);
+    replay_start_rule();
     finish_test();
   endtask
 
@@ -2903,6 +2912,244 @@
     if (refused == 0 || started == 0 || switches != 1) fail($sformatf("start rule sweep switched %0d times (%0d refused, %0d started)", switches, refused, started));
   endtask
 
+  // a start during a replay
+
+  localparam int REPLAY_RULE_LENGTH = 2300;
+
+  // from a core reset to tracking, with a lookback of one frame so that a coast restores the last update
+  task automatic replay_rule_start();
+    tready_percent = 100;
+    wait_replay_idle(20000);
+    mbist_core_reset();
+    samples_on = 1'b1;
+    rec_gaps = 1'b0;
+    setup_search(REPLAY_RULE_LENGTH, 1, 2, 1, 3);
+    start_signal(REPLAY_RULE_LENGTH);
+    wait_frame(2);
+  endtask
+
+  // A handoff whose replay the reader holds, then a locked record far ahead and an unlocked one. The coast truncates
+  // the replay and ends as lost at its first test, so the engine is idle while the replay still owes its last beats.
+  task automatic replay_held_idle(string what);
+    longint entry;
+    tready_percent = 0;
+    fade_and_reacquire(1, 0);
+    demod_state = DEMOD_OFF;
+    wait_sample(n_acc + 100);
+    queue_record({32'((n_acc + FAR_AHEAD) << 8), carrier_freq, carrier_phase[31:8], 7'($urandom), 1'b1});
+    wait_sample(n_acc + 300);
+    entry = n_acc;
+    queue_record(measurement(frame_now(), 1'b0));
+    while (status !== 4'b1000 && n_acc < entry + frame_len_sig) @(core_tick);
+    cycles(20);
+    if (status !== 4'b1000 || !model.lost || model.state != ST_IDLE) fail($sformatf("%s: status %b, not lost in idle", what, status));
+    if (replay_tvalid !== 1'b1 || replay_ends.size() == 0 || rx_beats.size() != 0)
+      fail($sformatf("%s: no replay held in idle (valid %b, %0d beats taken)", what, replay_tvalid, rx_beats.size()));
+  endtask
+
+  task automatic replay_held_check(string what);
+    if (replay_tvalid !== 1'b1 || replay_ends.size() == 0) fail($sformatf("%s: replay no longer held", what));
+    if (status !== 4'b1000) fail($sformatf("%s: status %b", what, status));
+  endtask
+
+  task automatic mbist_expect(logic [31:0] expected, string what);
+    logic [31:0] value;
+    mbist_read(value);
+    if (value !== expected) fail($sformatf("%s: MBIST_STATUS %h, expected %h", what, value, expected));
+    mbist_check(what);
+  endtask
+
+  // the rise is refused while the replay runs, and accepted after its last beat; a ring reset in every part
+  task automatic replay_rule_ring_resets();
+    logic [31:0] value;
+    int truncated;
+    replay_rule_start();
+    replay_held_idle("start during a replay");
+    truncated = packets_truncated;
+    ring_reset_pulse();
+    replay_held_check("ring reset before the start");
+    mbist_write(1'b1);
+    mbist_expect(MBIST_RUN_REFUSED, "start during a replay");
+    cycles(300);
+    replay_held_check("after the refused start");
+    ring_reset_pulse();
+    mbist_expect(MBIST_RUN_REFUSED, "refused start, after a ring reset");
+    replay_held_check("ring reset after the refused start");
+
+    tready_percent = 100;
+    wait_replay_idle(2000);
+    if (packets_truncated != truncated + 1) fail("held replay not ended as truncated");
+    mbist_write(1'b0);
+    ring_reset_pulse();
+    mbist_expect(32'h0, "after the replay, after a ring reset");
+    mbist_start(0, "start after the replay's last beat");
+    mbist_expect(MBIST_RUN_BUSY, "start after the replay's last beat");
+    cycles(1500);
+    ring_reset_pulse();
+    mbist_expect(MBIST_RUN_BUSY, "run after the replay, after a ring reset");
+    mbist_wait_done("run after the replay", value);
+    if (value !== 32'h0000_0002) fail($sformatf("run after the replay: MBIST_STATUS %h, not done alone", value));
+    mbist_write(1'b0);
+  endtask
+
+  // a core reset ends the replay and the run at once and clears the results
+  task automatic replay_rule_core_resets();
+    logic [31:0] value;
+    string what;
+    for (int part = 0; part < 3; part++) begin
+      what = (part == 0) ? "core reset with the replay held" : (part == 1) ? "core reset after the refused start" :
+             "core reset after the replay's last beat";
+      replay_rule_start();
+      replay_held_idle(what);
+      if (part > 0) begin
+        mbist_write(1'b1);
+        mbist_expect(MBIST_RUN_REFUSED, $sformatf("%s, start", what));
+      end
+      if (part == 2) begin
+        tready_percent = 100;
+        wait_replay_idle(2000);
+      end
+      if (part < 2 && replay_tvalid !== 1'b1) fail($sformatf("%s: replay not held at the reset", what));
+      tready_percent = 100;
+      mbist_core_reset();
+      cycles(100);
+      if (replay_tvalid !== 1'b0 || rx_beats.size() != 0) fail($sformatf("%s: replay beats after the reset", what));
+      reg_check(ADDR_MBIST_CTRL);
+      mbist_expect(32'h0, what);
+      mbist_start(0, $sformatf("%s, new start", what));
+      mbist_expect(MBIST_RUN_BUSY, $sformatf("%s, new start", what));
+      if (part == 0) begin
+        mbist_wait_done(what, value);
+        mbist_write(1'b0);
+      end else if (part == 2) begin
+        cycles(2000);
+        mbist_core_reset();
+        mbist_expect(32'h0, "core reset during the run after the replay");
+        reg_check(ADDR_MBIST_CTRL);
+      end
+    end
+  endtask
+
+  // The last beat is taken at one cycle of a sweep around the start write's arrival, which is the cycle that decides
+  // a record's start in mbist_start_boundary. A start is refused in the cycle of the last beat and taken after it.
+  task automatic replay_boundary_attempt(int offset, output int outcome);
+    longint launch;
+    longint launch_core;
+    longint offer;
+    int beats;
+    bit got;
+    logic [7:0] code;
+    logic [31:0] value;
+    logic [31:0] run_status;
+
+    replay_rule_start();
+    replay_held_idle($sformatf("last beat at offset %0d", offset));
+    beats = (replay_tlast === 1'b1) ? 1 : 2;
+    launch = (ring_cycle / PHASE_RING_CYCLES + 2) * PHASE_RING_CYCLES;
+    launch_core = launch / PHASE_RING_CYCLES * PHASE_CORE_CYCLES;
+    offer = launch_core + offset;
+    ready_first = offer - beats + 1;
+    ready_last = offer;
+    last_beat_cycle = -1;
+    while (ring_cycle < launch) @(ring_tick);
+    if (ring_cycle != launch || core_cycle != launch_core)
+      fail($sformatf("start write at ring cycle %0d and core cycle %0d, planned %0d and %0d", ring_cycle, core_cycle, launch, launch_core));
+    ring_access(1'b1, ADDR_MBIST_CTRL, 32'h1, got, code, value);
+    if (!got || code !== RSP_OK) fail($sformatf("start write answered %0d %h", got, code));
+    while (core_cycle <= offer) @(core_tick);
+    ready_first = -1;
+    ready_last = -1;
+    if (last_beat_cycle != offer) fail($sformatf("last beat offered in cycle %0d taken in cycle %0d", offer, last_beat_cycle));
+    cycles(40);
+    mbist_read(run_status);
+    if (run_status == MBIST_RUN_BUSY) begin
+      outcome = 1;
+    end else if (run_status == MBIST_RUN_REFUSED) begin
+      outcome = 0;
+    end else begin
+      outcome = -1;
+      fail($sformatf("last beat %0d cycles after the start write: MBIST_STATUS %h", offset, run_status));
+    end
+    if (verbose) note($sformatf("last beat at offset %0d: %s", offset, (outcome == 1) ? "run started" : (outcome == 0) ? "start refused" : "neither"));
+  endtask
+
+  task automatic replay_start_boundary(int first, int last);
+    int outcome;
+    int previous;
+    int switches;
+    int boundary;
+    int started;
+    previous = 1;
+    switches = 0;
+    started = 0;
+    boundary = -1;
+    for (int offset = first; offset <= last; offset++) begin
+      replay_boundary_attempt(offset, outcome);
+      if (outcome < 0) continue;
+      started += outcome;
+      if (outcome != previous) begin
+        switches++;
+        boundary = offset;
+      end
+      previous = outcome;
+    end
+    mbist_core_reset();
+    note($sformatf("replay start rule: %0d started, %0d refused, first refusal with the last beat at offset %0d", started,
+                   last - first + 1 - started, boundary));
+    if (switches != 1 || boundary != WRITE_LANDING)
+      fail($sformatf("replay start sweep switched %0d times, at offset %0d, expected once at %0d", switches, boundary, WRITE_LANDING));
+  endtask
+
+  task automatic replay_start_rule();
+    replay_rule_ring_resets();
+    replay_rule_core_resets();
+    replay_start_boundary(WRITE_LANDING - 2, WRITE_LANDING + 1);
+  endtask
+
+  // One stuck-at fault per macro and run, on the same bit of every macro, stuck at 0 in the first half of the runs and
+  // at 1 in the second. A stuck-at-0 fails only on reads that expect 1 and a stuck-at-1 only on reads that expect 0,
+  // so each run checks one side of one bit of every compare. The fail bit is sticky and reads zero until done, so a
+  // run can check no more than that.
+  localparam int MBIST_WALK_RUNS = 64;
+
+  task automatic mbist_walk();
+    logic [31:0] value;
+    logic [acq_fault_pkg::MACROS-1:0] expected;
+    acq_fault_pkg::fault_t item;
+    int width;
+    int missed;
+    string what;
+    missed = 0;
+    watchdog_us = $realtime / 1000.0 + 60.0 * MBIST_WALK_RUNS + 200.0;
+    wait_replay_idle(40000);
+    mbist_core_reset();
+    for (int run = 0; run < MBIST_WALK_RUNS; run++) begin
+      what = $sformatf("walking fault run %0d", run);
+      acq_fault_pkg::clear_faults();
+      expected = '1;
+      for (int macro = 0; macro < acq_fault_pkg::MACROS; macro++) begin
+        width = (macro >= acq_fault_pkg::KEY_SNAPSHOT_LOW) ? 64 : 32;
+        item = mbist_fault(macro, 0);
+        item.value = run >= MBIST_WALK_RUNS / 2;
+        item.bit_index = (width == 64) ? 2 * (run % 32) + (run / 32) : run % 32;
+        acq_fault_pkg::faults.push_back(item);
+      end
+      mbist_start(expected, what);
+      mbist_wait_done(what, value);
+      for (int macro = 0; macro < acq_fault_pkg::MACROS; macro++) begin
+        if (value[MBIST_FAIL_SHIFT + macro] !== 1'b1) begin
+          missed++;
+          note($sformatf("%s: macro %0d missed %s", what, macro, acq_fault_pkg::fault_text(acq_fault_pkg::faults[macro])));
+        end
+      end
+      acq_fault_pkg::clear_faults();
+      mbist_write(1'b0);
+    end
+    energy_known = 1'b0;
+    note($sformatf("walking faults: %0d runs, %0d faults missed", MBIST_WALK_RUNS, missed));
+    if (missed != 0) fail($sformatf("walking faults: %0d faults missed", missed));
+  endtask
+
   task automatic test_mbist();
     int hidden;
     logic [31:0] value;
@@ -2961,6 +3208,7 @@
     note($sformatf("memory test: %0d runs, %0d of %0d injected faults found, done %0d to %0d cycles after the start write",
                    mbist_runs, mbist_detected, mbist_injected, mbist_shortest, mbist_longest));
     if (mbist_injected == 0 || mbist_detected != mbist_injected) fail($sformatf("%0d of %0d injected faults found", mbist_detected, mbist_injected));
+    mbist_walk();
     finish_test();
   endtask
 
