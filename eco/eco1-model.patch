diff --git a/model/acq_model_pkg.sv b/model/acq_model_pkg.sv
index 8a31d2a..47b5600 100644
--- a/model/acq_model_pkg.sv
+++ b/model/acq_model_pkg.sv
@@ -24,6 +24,14 @@ package acq_model_pkg;
   localparam int FRACTION_MIN = -2048;
   localparam int COAST_LEAD = 2048;
   localparam int DEROTATOR_LATENCY = 4;
+  localparam int COAST_MARGIN = 256;
+
+  // coast command timing in core cycles, counted from the cycle that enters the coast
+  localparam longint TEST_AFTER_RESTORE = 29;
+  localparam longint TEST_AFTER_NONE = 14;
+  localparam longint FIRST_PASS_TEST = 7;
+  localparam longint PASS_CYCLES = 8;
+  localparam longint LOST_EXIT_CYCLES = 95;
 
   localparam int unsigned INDEX_MASK = 32'h00FF_FFFF;
   localparam int unsigned INDEX_HALF = 32'h0080_0000;
@@ -187,6 +195,7 @@ package acq_model_pkg;
     bit [23:0] p_r;
     bit [23:0] p_t;
     bit [31:0] frame;
+    int command_len;
 
     bit [31:0] snap_x[SNAPSHOT_SLOTS][4];
     bit [23:0] snap_p[SNAPSHOT_SLOTS][4];
@@ -196,6 +205,15 @@ package acq_model_pkg;
     int restore_slot;
     bit post_handoff;
 
+    longint cycles;
+    bit coast_pending;
+    bit coast_first;
+    longint coast_index_cycle;
+    longint coast_test_cycle;
+    int unsigned coast_index;
+    bit lost_pending;
+    longint lost_cycle;
+
     int state;
     bit lost;
     int unsigned timeout_count;
@@ -292,11 +310,21 @@ package acq_model_pkg;
       p_r = 0;
       p_t = 0;
       frame = 0;
+      command_len = frame_len();
       snap_count = 0;
       wr_ptr = 0;
       restore_slot = -1;
       post_handoff = 0;
 
+      cycles = 0;
+      coast_pending = 0;
+      coast_first = 0;
+      coast_index_cycle = 0;
+      coast_test_cycle = 0;
+      coast_index = 0;
+      lost_pending = 0;
+      lost_cycle = 0;
+
       state = ST_IDLE;
       lost = 0;
       timeout_count = 0;
@@ -460,11 +488,15 @@ package acq_model_pkg;
       freq = x_f + 32'((signed32(x_r) * distance) >>> 16);
     endfunction
 
+    function void start_command();
+      command_len = frame_len();
+    endfunction
+
     function void predict();
       bit [31:0] phase;
       bit [31:0] freq;
       int length;
-      length = frame_len();
+      length = command_len;
       extrapolate(longint'(length), phase, freq);
       x_p = phase;
       x_f = freq;
@@ -530,6 +562,7 @@ package acq_model_pkg;
       p_t = reg_p_init[23:0];
       frame = 0;
       snap_count = 0;
+      start_command();
       write_snapshot();
       predict();
       seed_frame(reg_window_shift[15:0]);
@@ -560,6 +593,7 @@ package acq_model_pkg;
       p_r = shrink(p_r, k_r);
       p_t = shrink(p_t, k_t);
 
+      start_command();
       write_snapshot();
       predict();
       seed_frame(reg_window_shift[15:0]);
@@ -637,12 +671,6 @@ package acq_model_pkg;
       end
     endfunction
 
-    // the predictor still busy past the arm point, so the seed and the arm wait for the sample at index
-    function void arm_late(int unsigned index);
-      arm_point = index & INDEX_MASK;
-      if (seed_pending) seed_sample = index & INDEX_MASK;
-    endfunction
-
     function void score_offset(int offset, int unsigned newest);
       int seg_re[8];
       int seg_im[8];
@@ -781,7 +809,7 @@ package acq_model_pkg;
 
     // state changes
 
-    function void enter_coast(int unsigned entry_index, int unsigned entry_abs);
+    function void enter_coast(int unsigned entry_abs, longint entry_cycle);
       int lookback;
       state = ST_COAST;
       post_event(EV_COAST, entry_abs);
@@ -797,19 +825,62 @@ package acq_model_pkg;
       if (restore_slot >= 0) restore_snapshot(restore_slot);
 
       latch_search();
-      for (int guard = 0; guard < 16384; guard++) begin
-        if (signed24(centre_of(search_shift) - 256 - entry_index) >= COAST_LEAD) break;
-        predict();
-      end
-      seed_frame(search_shift);
+      start_command();
 
       capture_restart();
       replay_active = 0;
       finish_pending = 0;
       header_index = 0;
+      arm_pending = 0;
+
+      // the count at the entry is the one the predictor reads in the cycle after
+      coast_pending = 1;
+      coast_first = 1;
+      coast_index_cycle = entry_cycle + 1;
+      coast_test_cycle = entry_cycle + ((restore_slot >= 0) ? TEST_AFTER_RESTORE : TEST_AFTER_NONE);
+    endfunction
+
+    // one test of the coast target. The first compares the restored frame with the count at the entry; each later one
+    // follows a prediction and also needs the seed point COAST_MARGIN samples ahead of the live count.
+    function void coast_test();
+      int distance;
+      bit reached_target;
+      if (!coast_first) predict();
+      distance = signed24(centre_of(search_shift) - 256 - coast_index);
+      reached_target = distance >= COAST_LEAD;
+      if (!coast_first) reached_target = reached_target && signed24(centre_of(search_shift) - 256 - sample_index) >= COAST_MARGIN;
+      if (!reached_target) begin
+        coast_test_cycle = cycles + (coast_first ? FIRST_PASS_TEST : PASS_CYCLES);
+        coast_first = 0;
+        return;
+      end
+
+      coast_pending = 0;
+      seed_frame(search_shift);
+      if (coast_first && distance > COAST_LEAD + command_len) begin
+        lost_pending = 1;
+        lost_cycle = cycles + LOST_EXIT_CYCLES;
+        return;
+      end
       arm_header();
     endfunction
 
+    function void coast_lost();
+      lost_pending = 0;
+      lost = 1;
+      state = ST_IDLE;
+      post_event(EV_LOST, sample_abs);
+    endfunction
+
+    // the bench calls this once per core cycle ahead of the samples and records it drives in that cycle, so
+    // sample_index then counts the samples the predictor has seen
+    function void cycle();
+      cycles++;
+      if (coast_pending && cycles == coast_index_cycle) coast_index = sample_index;
+      if (coast_pending && cycles == coast_test_cycle) coast_test();
+      if (lost_pending && cycles == lost_cycle) coast_lost();
+    endfunction
+
     function void start_handoff(int unsigned last_index, int unsigned last_abs);
       int sbin;
       bit [31:0] error_f;
@@ -850,6 +921,7 @@ package acq_model_pkg;
       p_f = shrink(p_f, handoff_k_f);
       p_r = shrink(p_r, handoff_k_r);
       p_t = shrink(p_t, handoff_k_t);
+      start_command();
       predict();
       seed_frame(reg_window_shift[15:0]);
       finish_pending = 0;
@@ -864,6 +936,7 @@ package acq_model_pkg;
       window_open = 0;
       if (header_index < search_headers - 1) begin
         header_index++;
+        start_command();
         predict();
         seed_frame(search_shift);
         arm_header();
@@ -883,6 +956,7 @@ package acq_model_pkg;
       end else begin
         capture_restart();
         latch_search();
+        start_command();
         predict();
         seed_frame(search_shift);
         header_index = 0;
@@ -944,7 +1018,7 @@ package acq_model_pkg;
           timeout_hold--;
         end else begin
           timeout_count++;
-          if (timeout_count >= timeout_frames_setting() * frame_len()) enter_coast((index + 2) & INDEX_MASK, sample_abs);
+          if (timeout_count >= timeout_frames_setting() * frame_len()) enter_coast(sample_abs, cycles + 1);
         end
       end
 
@@ -973,7 +1047,7 @@ package acq_model_pkg;
             predictor_update(record);
             timeout_count = 0;
           end else if (!post_handoff) begin
-            enter_coast(sample_index, sample_abs);
+            enter_coast(sample_abs, cycles);
           end
         end
         default: begin
diff --git a/model/acq_model_run.sv b/model/acq_model_run.sv
index 7ee49fb..1c1d3d3 100644
--- a/model/acq_model_run.sv
+++ b/model/acq_model_run.sv
@@ -8,6 +8,7 @@ module acq_model_run;
   int failures;
   int line_number;
   bit vector_mode;
+  bit cycle_open;
   int vector_i[$];
   int vector_q[$];
 
@@ -25,11 +26,14 @@ module acq_model_run;
     $display("line %0d: %s", line_number, what);
   endfunction
 
+  // one sample per core cycle, and a record shares its cycle with the sample after it, as in the bench
   function automatic void put_sample(int i, int q);
     if (vector_mode) begin
       vector_i.push_back(i);
       vector_q.push_back(q);
     end else begin
+      if (!cycle_open) model.cycle();
+      cycle_open = 0;
       model.push_sample(8'(i), 8'(q));
     end
   endfunction
@@ -91,7 +95,10 @@ module acq_model_run;
     if (command.substr(0, 0) == "#") return;
 
     case (command)
-      "reset": model.reset_core();
+      "reset": begin
+        model.reset_core();
+        cycle_open = 0;
+      end
 
       "wr": begin
         void'($sscanf(line, "%s %h %h", command, word, word2));
@@ -121,12 +128,15 @@ module acq_model_run;
 
       "rec": begin
         void'($sscanf(line, "%s %h", command, record));
+        model.cycle();
         model.push_record(record);
+        cycle_open = 1;
       end
 
-      "arm_late": begin
+      "cycles": begin
         void'($sscanf(line, "%s %d", command, count));
-        model.arm_late(count);
+        repeat (count) model.cycle();
+        cycle_open = 0;
       end
 
       "beat": begin
@@ -257,6 +267,7 @@ module acq_model_run;
     failures = 0;
     line_number = 0;
     vector_mode = 0;
+    cycle_open = 0;
 
     if (!$value$plusargs("case=%s", case_name)) begin
       $display("FAIL no +case=FILE given");
diff --git a/tests/cases/engine.txt b/tests/cases/engine.txt
index 9663b5f..5f6bd84 100644
--- a/tests/cases/engine.txt
+++ b/tests/cases/engine.txt
@@ -45,6 +45,7 @@ exp_status 1
 # fade
 noise 2048 104 4
 rec 000000000000000000000000
+cycles 60
 exp_event coast 10292
 exp_status 2
 exp_pred x_p 7e60151d
@@ -246,6 +247,7 @@ wr 0002 00b32221
 noise 6143 112 4
 exp_status 1
 noise 1 113 4
+cycles 69
 exp_event coast 22472
 exp_status 2
 exp_pred x_t 0065d4d2
diff --git a/tests/cases/engine_stale.txt b/tests/cases/engine_stale.txt
index 411c343..124c6ed 100644
--- a/tests/cases/engine_stale.txt
+++ b/tests/cases/engine_stale.txt
@@ -1,5 +1,5 @@
 # generated by tests/generate/make_stale_case.py
-# late windows over stale words: a strong header at offset 99, then records far behind the samples leave the next window armed late
+# records far behind the samples: a strong header at offset 99, then coasts whose predictions run past the samples while they pause, with the first-term frame's seed point 256 and then 255 samples ahead of the count, so the first window is that frame and then the one after, armed on time with every offset scored
 
 # settings, measurement noise zero for phase, frequency and timing
 wr 0001 00000800
@@ -24,6 +24,7 @@ rec 0014b000001234560a0b0e01
 
 # fade, one search with a strong header at offset 99
 rec 000000000000000000000000
+cycles 21
 exp_event coast 5796
 noise 3596 503 4
 s 79 -77
@@ -161,317 +162,320 @@ exp_replay 2048 0feb0aa9
 noise 88 505 4
 exp_event handoff 9763
 
-# track, then a record 1000 frames behind and a fade
+# track, then a record 1000 frames behind and a fade; the first-term frame, header at offset 100
 wr 0004 0000001c
 noise 2700 506 4
 rec 002cb01100123456bef31d01
 noise 300 507 4
 rec e0f4b000001234565095cd01
-exp_pred x_t e0fcb01f
-exp_pred frame 00000007
 noise 40 508 4
 rec 000000000000000000000000
 exp_event coast 12804
+noise 2248 509 4
+cycles 5766
 exp_pred x_t 003cb01f
 exp_pred frame 000003ef
-
-# the window is armed late, so offsets up to 99 keep the first search's words; header at offset 100
-arm_late 15536
-noise 2732 509 4
-s -59 38
-s -29 19
-s 38 59
-s 19 30
-s -37 -59
-s -19 -30
-s 59 -37
-s 30 -19
-s 59 -37
-s 30 -18
-s 60 -37
-s 30 -18
-s -60 37
-s -30 18
-s 60 -36
-s 30 -18
-s 36 60
-s 18 30
-s 60 -36
-s 30 -18
-s 60 -36
-s 30 -18
-s -36 -60
-s -18 -30
-s -35 -60
-s -18 -30
-s 61 -35
-s 30 -18
-s 35 61
-s 17 30
-s 61 -35
-s 30 -17
-s -35 -61
-s -17 -30
-s 61 -34
-s 31 -17
-s 61 -34
-s 31 -17
-s 34 61
-s 17 31
-s 61 -34
-s 31 -17
-s -33 -61
-s -17 -31
-s 62 -33
-s 31 -17
-s 33 62
-s 16 31
-s 62 -33
-s 31 -16
-s 33 62
-s 16 31
-s -62 32
-s -31 16
-s -32 -62
-s -16 -31
-s 32 62
-s 16 31
-s 62 -32
-s 31 -16
-s -63 32
-s -31 16
-s 31 63
-s 16 31
-s 63 -31
-s 31 -15
-s 31 63
-s 15 31
-s -63 31
-s -31 15
-s 63 -30
-s 32 -15
-s 63 -30
-s 32 -15
-s 63 -30
-s 32 -15
-s 30 63
-s 15 32
-s -30 -63
-s -15 -32
-s -29 -64
-s -15 -32
-s -64 29
-s -32 14
-s -29 -64
-s -14 -32
-s -29 -64
-s -14 -32
-s -64 28
-s -32 14
-s -64 28
-s -32 14
-s 28 64
-s 14 32
-s 28 64
-s 14 32
-s 28 64
-s 14 32
-s 64 -27
-s 32 -14
-s -65 27
-s -32 13
-s -27 -65
-s -13 -32
-s -65 27
-s -32 13
-s -26 -65
-s -13 -32
-s -65 26
-s -32 13
-s 65 -26
-s 33 -13
-s 65 -26
-s 33 -13
-s -25 -65
-s -13 -33
-s 25 65
-s 13 33
-s -65 25
-s -33 12
-s 25 65
-s 12 33
-s -25 -66
-s -12 -33
-s -24 -66
-s -12 -33
-s 66 -24
-s 33 -12
-noise 155 510 4
-exp_handoff e007a14c00123456003e226400000000 15818
-exp_fraction 0 0
+exp_seed b5816068 00123456 00000000 003bcc
+noise 484 510 4
+s -69 12
+s -34 6
+s 12 69
+s 6 35
+s -12 -69
+s -6 -35
+s 69 -11
+s 35 -6
+s 69 -11
+s 35 -6
+s 69 -11
+s 35 -5
+s -69 11
+s -35 5
+s 69 -10
+s 35 -5
+s 10 69
+s 5 35
+s 69 -10
+s 35 -5
+s 69 -10
+s 35 -5
+s -9 -69
+s -5 -35
+s -9 -69
+s -5 -35
+s 69 -9
+s 35 -4
+s 9 69
+s 4 35
+s 69 -8
+s 35 -4
+s -8 -70
+s -4 -35
+s 70 -8
+s 35 -4
+s 70 -8
+s 35 -4
+s 8 70
+s 4 35
+s 70 -7
+s 35 -4
+s -7 -70
+s -3 -35
+s 70 -7
+s 35 -3
+s 7 70
+s 3 35
+s 70 -6
+s 35 -3
+s 6 70
+s 3 35
+s -70 6
+s -35 3
+s -6 -70
+s -3 -35
+s 5 70
+s 3 35
+s 70 -5
+s 35 -2
+s -70 5
+s -35 2
+s 5 70
+s 2 35
+s 70 -4
+s 35 -2
+s 4 70
+s 2 35
+s -70 4
+s -35 2
+s 70 -4
+s 35 -2
+s 70 -3
+s 35 -2
+s 70 -3
+s 35 -2
+s 3 70
+s 1 35
+s -3 -70
+s -1 -35
+s -2 -70
+s -1 -35
+s -70 2
+s -35 1
+s -2 -70
+s -1 -35
+s -2 -70
+s -1 -35
+s -70 1
+s -35 1
+s -70 1
+s -35 1
+s 1 70
+s 0 35
+s 1 70
+s 0 35
+s 0 70
+s 0 35
+s 70 0
+s 35 0
+s -70 0
+s -35 0
+s 0 -70
+s 0 -35
+s -70 -1
+s -35 0
+s 1 -70
+s 0 -35
+s -70 -1
+s -35 -1
+s 70 1
+s 35 1
+s 70 2
+s 35 1
+s 2 -70
+s 1 -35
+s -2 70
+s -1 35
+s -70 -2
+s -35 -1
+s -2 70
+s -1 35
+s 3 -70
+s 1 -35
+s 3 -70
+s 2 -35
+s 70 3
+s 35 2
+noise 155 511 4
+exp_handoff e007a14c00123456003e226400001230 15818
+exp_fraction 0 291
 exp_reg 0011 00010064
-exp_reg 0012 012e4fb5
-exp_reg 1063 02e80fc2
-exp_reg 1064 012e4fb5
-exp_reg 1065 004bd45a
+exp_reg 0012 012e455a
+exp_reg 1063 00002df4
+exp_reg 1064 012e455a
+exp_reg 1065 004b8474
 exp_reg 0fe4 00000000
-exp_replay 2048 31ddc131
-noise 88 511 4
+exp_replay 2048 f4a5dffa
+noise 88 512 4
 exp_event handoff 15906
 
-# again armed late at offset 60, header at offset 61, so the word at 60 is this search's
+# again, one sample later, so the frame after; header at offset 61
 wr 0004 00000043
-noise 2701 512 4
-rec 0044b00000123456575aad01
-noise 300 513 4
+noise 2701 513 4
+rec 0044b01200123456575aad01
+noise 300 514 4
 rec e10cb00000123456e8fd5d01
-noise 40 514 4
+noise 40 515 4
 rec 000000000000000000000000
 exp_event coast 18948
-arm_late 21679
-noise 2732 515 4
-s 70 7
-s 35 4
-s 9 -69
-s 5 -35
-s -11 69
-s -6 34
-s -69 -14
-s -34 -7
-s -68 -16
-s -34 -8
-s -68 -18
-s -34 -10
-s 67 20
-s 33 11
-s -66 -23
-s -33 -12
-s 25 -65
-s 13 -33
-s -65 -27
-s -32 -14
-s -64 -29
-s -32 -15
-s -31 63
-s -16 31
-s -33 62
-s -17 31
-s -61 -35
-s -30 -18
-s 37 -59
-s 19 -29
-s -58 -39
-s -29 -20
-s -41 57
-s -21 28
-s -55 -43
-s -27 -22
-s -54 -45
-s -27 -23
-s 46 -52
-s 24 -26
-s -51 -48
-s -25 -24
-s -50 49
-s -25 24
-s -48 -51
-s -23 -26
-s 53 -46
-s 27 -23
-s -44 -54
-s -22 -28
+noise 2288 516 4
+cycles 5734
+exp_pred x_t 005cb01f
+exp_pred frame 000007db
+exp_seed e2519982 00123456 00000000 005bf3
+noise 2492 517 4
+s -46 -53
+s -22 -27
+s -54 44
+s -28 22
 s 56 -42
 s 28 -21
-s 41 57
+s 40 57
 s 20 29
-s -58 39
-s -30 19
-s 60 -37
-s 30 -18
-s -35 -61
+s 38 59
+s 19 30
+s 36 60
+s 18 30
+s -34 -61
 s -17 -31
-s 33 62
+s 32 62
 s 16 31
-s 63 -31
-s 32 -15
-s -29 -64
-s -14 -32
-s 65 -26
-s 33 -13
-s 24 66
-s 12 33
-s -22 -66
-s -10 -33
-s -20 -67
-s -9 -34
-s -18 -68
-s -8 -34
-s 68 -15
-s 34 -7
-s -69 13
-s -34 6
-s -69 11
-s -35 5
-s 9 69
+s -63 30
+s -32 15
+s 28 64
+s 14 32
+s 26 65
+s 13 33
+s 66 -24
+s 33 -11
+s 67 -22
+s 33 -10
+s 20 67
+s 9 34
+s -68 17
+s -34 8
+s 15 68
+s 7 34
+s 69 -13
+s 35 -6
+s 11 69
+s 5 35
+s 8 69
 s 4 35
 s -70 6
-s -35 3
-s -70 4
-s -35 1
-s 2 70
-s 0 35
+s -35 2
+s 4 70
+s 1 35
+s 70 -1
+s 35 0
 s -1 70
 s -1 35
-s 70 3
-s 35 2
-s 70 5
-s 35 3
-s 70 8
-s 35 4
+s -70 -3
+s -35 -2
+s -5 70
+s -3 35
+s -70 -8
+s -35 -4
 s 10 -69
-s 5 -35
-s -12 69
-s -7 34
-s -69 -14
+s 6 -35
+s 69 12
+s 34 7
+s -68 -15
 s -34 -8
 s -17 68
 s -9 34
-s -67 -19
-s -34 -10
-s -21 67
-s -11 33
-s 23 -66
-s 12 -33
-s 25 -65
-s 13 -32
-s -64 -28
-s -32 -14
-s 63 30
-s 31 15
+s 19 -67
+s 10 -34
+s -67 -21
+s -33 -11
+s -23 66
+s -12 33
+s -65 -26
+s -32 -13
+s 28 -64
+s 14 -32
+s -30 63
+s -15 31
 s -32 62
 s -16 31
-s 61 34
-s 30 17
+s -34 61
+s -17 30
 s -60 -36
 s -30 -18
-s -59 -38
-s -29 -19
-s 40 -58
-s 20 -29
-noise 194 516 4
-exp_handoff 9a5eb0f9002677d20056493d00961240 22001
-exp_fraction 150 292
+s 59 38
+s 29 19
+s 58 40
+s 28 20
+s 42 -56
+s 21 -28
+s 55 44
+s 27 22
+s 53 45
+s 26 23
+s 47 -52
+s 24 -26
+s 49 -50
+s 25 -25
+s -49 -50
+s -24 -26
+s -47 -52
+s -23 -26
+s -45 -53
+s -22 -27
+s -55 43
+s -28 21
+s 56 -42
+s 28 -20
+s 40 58
+s 19 29
+s 59 -38
+s 30 -18
+s 36 60
+s 17 30
+s 61 -34
+s 31 -16
+s -62 32
+s -31 15
+s -63 30
+s -32 14
+s 28 64
+s 13 32
+s -26 -65
+s -12 -33
+s 66 -23
+s 33 -11
+s -21 -67
+s -10 -34
+s 19 67
+s 9 34
+s 17 68
+s 8 34
+s -68 14
+s -34 7
+noise 194 518 4
+exp_handoff 2c016efa002677e4005e493d00961230 24049
+exp_fraction 150 291
 exp_reg 0011 0001003d
-exp_reg 0012 00deed20
-exp_reg 103b 0003d045
-exp_reg 103c 00000d0d
-exp_reg 103d 00deed20
-exp_replay 2048 3007488f
-noise 88 517 4
-exp_event handoff 22089
-exp_pred x_p a40f9b79
-exp_pred x_f 002c88a1
-exp_pred x_r 00f28985
-exp_pred x_t 005cb012
-exp_pred frame 000007db
+exp_reg 0012 00deb7a0
+exp_reg 103b 00003335
+exp_reg 103c 00000b45
+exp_reg 103d 00deb7a0
+exp_reg 103e 00378f91
+exp_replay 2048 2975cd51
+noise 88 519 4
+exp_event handoff 24137
+exp_pred x_p 35b3ab4d
+exp_pred x_f 002c88f9
+exp_pred x_r 00f29485
+exp_pred x_t 0064b012
+exp_pred frame 000007dc
 exp_empty
diff --git a/tests/cases/engine_timeout.txt b/tests/cases/engine_timeout.txt
index c90b889..003c485 100644
--- a/tests/cases/engine_timeout.txt
+++ b/tests/cases/engine_timeout.txt
@@ -25,6 +25,7 @@ rec 00157c4d004c996033333301
 noise 4599 303 5
 exp_status 1
 noise 1 304 5
+cycles 77
 exp_event coast 10499
 exp_pred x_t 00396c4d
 exp_pred frame 00000006
@@ -201,6 +202,7 @@ noise 3903 310 5
 rec 123456780000000000000000
 exp_status 1
 noise 1 311 5
+cycles 117
 exp_event coast 22046
 exp_pred x_p 850de200
 exp_pred x_f 004c4b40
@@ -505,6 +507,7 @@ exp_pred count 00000001
 exp_pred wr_ptr 00000004
 noise 2300 318 5
 rec 000000000000000000000000
+cycles 52
 exp_event coast 33572
 exp_pred x_p cc7d4754
 exp_pred x_f 019db492
diff --git a/tests/cases/predictor.txt b/tests/cases/predictor.txt
index 3b75b0b..2c1f1b9 100644
--- a/tests/cases/predictor.txt
+++ b/tests/cases/predictor.txt
@@ -119,6 +119,7 @@ exp_status 1
 # fade: unlocked record, restore two frames back
 zero 2560
 rec 000000000000000000000000
+cycles 60
 exp_event coast 16500
 exp_pred x_p 24b6ebc4
 exp_pred x_f 097f01f9
@@ -173,4 +174,28 @@ exp_pred frame 00000001
 exp_pred count 00000001
 exp_status 1
 exp_reg 0010 00000101
+
+# a locked record far ahead of the samples, then a fade: the first test finds the seed point more than a frame past the rule, so the coast ends lost
+zero 300
+rec 80447f000040000000000201
+exp_pred x_t 7fcf1a66
+exp_pred frame 00000002
+exp_pred count 00000002
+zero 300
+rec 8045ab000040000000000301
+exp_pred x_t 801532fe
+exp_pred frame 00000003
+exp_pred count 00000003
+zero 300
+rec 000000000000000000000000
+exp_event coast 22135
+cycles 29
+exp_seed cf970c4c 00400000 00000000 7fc3f2
+exp_status 2
+cycles 94
+exp_status 2
+cycles 1
+exp_event lost 22135
+exp_status 8
+exp_reg 0010 00000008
 exp_empty
diff --git a/tests/generate/acq_python_model.py b/tests/generate/acq_python_model.py
index 52decb3..876ce9e 100644
--- a/tests/generate/acq_python_model.py
+++ b/tests/generate/acq_python_model.py
@@ -7,6 +7,13 @@ M48 = (1 << 48) - 1
 HEADER = 0x3d9c2ee15afbd02461e44c4313c12036
 SYMS = [(HEADER >> (2 * m)) & 3 for m in range(64)]
 HANDOFF_SEED_DELAY = 88
+COAST_LEAD = 2048
+COAST_MARGIN = 256
+TEST_AFTER_RESTORE = 29
+TEST_AFTER_NONE = 14
+FIRST_PASS_TEST = 7
+PASS_CYCLES = 8
+LOST_EXIT_CYCLES = 95
 
 
 def s32(x):
@@ -195,6 +202,11 @@ class Predictor:
         self.snaps = {}
         self.count = 0
         self.wr = 0
+        self.length = regs.L()
+
+    def start(self):
+        """a command reads the frame length once, at its start"""
+        self.length = self.regs.L()
 
     def extrap(self, D):
         xp, xf, xr, xt = self.x
@@ -209,7 +221,7 @@ class Predictor:
         return ((self.x[3] + 128) >> 8) & M24
 
     def predict(self):
-        L = self.regs.L()
+        L = self.length
         p, f, r = self.extrap(L)
         self.x = [p, f, r, (self.x[3] + (L << 8)) & M32]
         self.P = [min(self.P[i] + self.regs.q[i], M24) for i in range(4)]
@@ -232,6 +244,7 @@ class Predictor:
         self.P = [self.regs.p_init] * 4
         self.F = 0
         self.count = 0
+        self.start()
         self.snapshot()
         self.predict()
 
@@ -247,6 +260,7 @@ class Predictor:
         self.x[3] = (self.x[3] + ((k[3] * et) >> 24)) & M32
         self.x[2] = (self.x[2] + ((k[2] * ef) >> (8 + rs))) & M32
         self.P = [self.P[i] - ((k[i] * self.P[i]) >> 24) for i in range(4)]
+        self.start()
         self.snapshot()
         self.predict()
 
@@ -281,6 +295,9 @@ class Engine:
         self.frozen_at = None
         self.freeze_idx = None
         self.window_open = False
+        self.cycle = 0
+        self.plan = None     # coast command between its entry and its deciding test
+        self.lost_at = None
 
     def idx(self, a):
         return a & M24
@@ -298,18 +315,12 @@ class Engine:
             self.laneoff = [0] * 8
             self.lowest = [256] * 8
 
-    def arm_late(self, index):
-        """the bench holds the window and the seed back to index, as a predictor still busy past the arm point does"""
-        self.win['arm'] = index & M24
-        ph, fr, ra, _ = self.pending
-        self.pending = (ph, fr, ra, index & M24)
-
     def latch(self):
         self.Hs = self.regs.H()
         self.thr = self.regs.threshold
         self.ws = self.regs.window_shift
 
-    def coast(self, ne, ne_abs):
+    def coast(self, ne_abs, entry_cycle):
         self.state = 'coast'
         self.events.append(('coast', ne_abs))
         self.limit = self.regs.limit()
@@ -322,12 +333,50 @@ class Engine:
             x, P, F = self.pred.snaps[self.R]
             self.pred.x = list(x); self.pred.P = list(P); self.pred.F = F
         self.latch()
-        while s24(((self.pred.tint() + s16(self.ws)) - 256) - ne) < 2048:
-            self.pred.predict()
-        self.seed_nco(self.ws)
+        self.pred.start()
         self.cap_start = ne_abs + 1 if ne_abs < self.n else ne_abs  # restart: next written sample counted
         self.frozen_at = None
         self.h = 0
+        self.win = None
+        first = TEST_AFTER_RESTORE if self.R is not None else TEST_AFTER_NONE
+        self.plan = dict(index_cycle=entry_cycle + 1, test=entry_cycle + first, first=True, entry=None)
+
+    def seed_point(self):
+        return (self.pred.tint() + s16(self.ws) - 256) & M24
+
+    def tick(self):
+        """one core cycle, ahead of the samples and records of that cycle"""
+        self.cycle += 1
+        p = self.plan
+        if p is not None and self.cycle == p['index_cycle']:
+            p['entry'] = self.idx(self.n)
+        if p is not None and self.cycle == p['test']:
+            self.coast_test()
+        if self.lost_at == self.cycle:
+            self.lost_at = None
+            self.lost = True
+            self.state = 'idle'
+            self.events.append(('lost', self.n))
+
+    def coast_test(self):
+        """the first test compares the restored frame with the entry count, each later one follows a prediction and
+        also needs the seed point COAST_MARGIN ahead of the live count"""
+        p = self.plan
+        if not p['first']:
+            self.pred.predict()
+        distance = s24(self.seed_point() - p['entry'])
+        ok = distance >= COAST_LEAD
+        if not p['first']:
+            ok = ok and s24(self.seed_point() - self.idx(self.n)) >= COAST_MARGIN
+        if not ok:
+            p['test'] = self.cycle + (FIRST_PASS_TEST if p['first'] else PASS_CYCLES)
+            p['first'] = False
+            return
+        self.plan = None
+        self.seed_nco(self.ws)
+        if p['first'] and distance > COAST_LEAD + self.pred.length:
+            self.lost_at = self.cycle + LOST_EXIT_CYCLES
+            return
         self.arm()
 
     def record(self, rec):
@@ -347,7 +396,7 @@ class Engine:
                 self.seed_nco(self.regs.window_shift)
                 self.tcount = 0
             elif not self.post:
-                self.coast(self.idx(self.n), self.n)
+                self.coast(self.n, self.cycle)
 
     def sample(self, i, q):
         a = self.n
@@ -399,13 +448,14 @@ class Engine:
             else:
                 self.tcount += 1
                 if self.tcount >= self.regs.timeout() * self.regs.L():
-                    self.coast((n + 2) & M24, a)
+                    self.coast(a, self.cycle + 1)
                     # samples after a are counted after a timeout entry
                     self.cap_start = a + 1
 
     def window_end(self, n, a):
         if self.h < self.Hs - 1:
             self.h += 1
+            self.pred.start()
             self.pred.predict()
             self.seed_nco(self.ws)
             self.arm()
@@ -428,6 +478,7 @@ class Engine:
             self.cap_start = a + 1
             self.frozen_at = None
             self.latch()
+            self.pred.start()
             self.pred.predict()
             self.seed_nco(self.ws)
             self.h = 0
@@ -471,6 +522,7 @@ class Engine:
         pr = self.pred
         for i, k in ((1, kf), (2, kr), (3, kt)):
             pr.P[i] -= (k * pr.P[i]) >> 24
+        pr.start()
         pr.predict()
         self.seed_nco(self.regs.window_shift)
         self.finish_at = None
@@ -526,6 +578,13 @@ class Case:
     def __init__(self, title):
         self.e = Engine()
         self.lines = ["# " + title]
+        self.open = False    # a record has started the cycle of the next sample
+
+    def put(self, i, q):
+        if not self.open:
+            self.e.tick()
+        self.open = False
+        self.e.sample(i & 0xFF, q & 0xFF)
 
     def note(self, text):
         self.lines.append("")
@@ -536,14 +595,29 @@ class Case:
         self.lines.append("wr %04x %08x" % (addr, data))
 
     def s(self, i, q):
-        self.e.sample(i & 0xFF, q & 0xFF)
+        self.put(i, q)
         self.lines.append("s %d %d" % (i, q))
 
     def zero(self, n):
         for _ in range(n):
-            self.e.sample(0, 0)
+            self.put(0, 0)
         self.lines.append("zero %d" % n)
 
+    def settle(self):
+        """idle cycles until the coast command has chosen its first window"""
+        n = 0
+        while self.e.plan is not None:
+            self.e.tick()
+            n += 1
+        self.open = False
+        self.lines.append("cycles %d" % n)
+
+    def cycles(self, n):
+        for _ in range(n):
+            self.e.tick()
+        self.open = False
+        self.lines.append("cycles %d" % n)
+
     def zero_until(self, abs_index):
         n = abs_index - self.e.n
         assert n >= 0
@@ -552,11 +626,13 @@ class Case:
 
     def noise(self, n, seed, amp):
         for i, q in lcg_pairs(n, seed, amp):
-            self.e.sample(i & 0xFF, q & 0xFF)
+            self.put(i, q)
         self.lines.append("noise %d %d %d" % (n, seed, amp))
 
     def rec(self, timing, freq, phase, locked):
         r = ((timing & M32) << 64) | ((freq & M32) << 32) | ((phase & M24) << 8) | (locked & 1)
+        self.e.tick()
+        self.open = True
         self.e.record(r)
         self.lines.append("rec %024x" % r)
 
@@ -585,10 +661,6 @@ class Case:
         k, a = self.e.events.pop(0)
         self.lines.append("exp_event %s %d" % (k, a))
 
-    def arm_late(self, index):
-        self.e.arm_late(index)
-        self.lines.append("arm_late %d" % (index & M24))
-
     def exp_fraction(self):
         self.lines.append("exp_fraction %d %d" % self.e.fractions)
 
diff --git a/tests/generate/make_engine2_case.py b/tests/generate/make_engine2_case.py
index 5e91e26..fc00441 100644
--- a/tests/generate/make_engine2_case.py
+++ b/tests/generate/make_engine2_case.py
@@ -53,6 +53,7 @@ c.note("no records for two frame times")
 push_noise(2 * L - 1)
 c.exp_status()
 push_noise(1)
+c.settle()
 c.exp_event()
 c.exp_pred(("x_t", "frame", "count", "restore"))
 c.exp_seed()
@@ -87,6 +88,7 @@ push_noise(2 * L - 701 + 4)
 c.rec(0x12345678, 0, 0, 0)
 c.exp_status()
 push_noise(1)
+c.settle()
 c.exp_event()
 c.exp_pred(("x_p", "x_f", "x_r", "x_t", "p_p", "p_f", "p_r", "p_t", "frame", "restore"))
 c.exp_seed()
@@ -116,6 +118,7 @@ c.rec(t * 256 - 30, c.e.pred.x[1] - 0x300, 0x0ABCDE, 1)
 c.exp_pred(("count", "wr_ptr"))
 push_noise(L)
 c.rec(0, 0, 0, 0)
+c.settle()
 c.exp_event()
 c.exp_pred(("x_p", "x_f", "x_r", "x_t", "frame", "restore"))
 c.exp_seed()
diff --git a/tests/generate/make_engine_case.py b/tests/generate/make_engine_case.py
index 18e0e0c..d62a071 100644
--- a/tests/generate/make_engine_case.py
+++ b/tests/generate/make_engine_case.py
@@ -34,6 +34,7 @@ c.note("fade")
 c.noise(T0 + 4 * L + 600 - c.e.n, seed, 4)
 seed += 1
 c.rec(0, 0, 0, 0)
+c.settle()
 c.exp_event()
 c.exp_status()
 c.exp_pred(("x_p", "x_f", "x_r", "x_t", "frame", "restore"))
@@ -106,6 +107,7 @@ seed += 1
 c.exp_status()
 c.noise(1, seed, 4)
 seed += 1
+c.settle()
 c.exp_event()
 c.exp_status()
 c.exp_pred(("x_t", "frame", "restore"))
diff --git a/tests/generate/make_predictor_case.py b/tests/generate/make_predictor_case.py
index edf1631..eb45abb 100644
--- a/tests/generate/make_predictor_case.py
+++ b/tests/generate/make_predictor_case.py
@@ -33,6 +33,7 @@ for k in range(5):
 c.note("fade: unlocked record, restore two frames back")
 c.zero_until(T0 + 5 * L + 700)
 c.rec(0, 0, 0, 0)
+c.settle()
 c.exp_event()
 c.exp_pred(("x_p", "x_f", "x_r", "x_t", "p_p", "p_f", "p_r", "p_t", "frame", "count", "restore"))
 c.exp_seed()
@@ -66,6 +67,25 @@ c.exp_event()
 c.exp_pred()
 c.exp_status()
 c.exp_reg(0x10)
+
+c.note("a locked record far ahead of the samples, then a fade: the first test finds the seed point more than a frame past the rule, so the coast ends lost")
+for k in range(2):
+    c.zero(300)
+    c.rec((c.e.n + (1 << 23) - 4000) * 256, c.e.pred.x[1], 0x000002 + k, 1)
+    c.exp_pred(("x_t", "frame", "count"))
+c.zero(300)
+c.rec(0, 0, 0, 0)
+c.exp_event()
+c.settle()
+assert c.e.lost_at is not None and c.e.win is None, (c.e.win, hex(c.e.pred.x[3]), c.e.n)
+c.exp_seed()
+c.exp_status()
+c.cycles(LOST_EXIT_CYCLES - 1)
+c.exp_status()
+c.cycles(1)
+c.exp_event()
+c.exp_status()
+c.exp_reg(0x10)
 c.exp_empty()
 c.write("tests/cases/predictor.txt", "make_predictor_case.py")
 print(len(c.lines), "lines")
diff --git a/tests/generate/make_stale_case.py b/tests/generate/make_stale_case.py
index 65b1c1a..fa48ef1 100644
--- a/tests/generate/make_stale_case.py
+++ b/tests/generate/make_stale_case.py
@@ -1,7 +1,7 @@
 import cmath
 from acq_python_model import *
 
-c = Case("late windows over stale words: a strong header at offset 99, then records far behind the samples leave the next window armed late")
+c = Case("records far behind the samples: a strong header at offset 99, then coasts whose predictions run past the samples while they pause, with the first-term frame's seed point 256 and then 255 samples ahead of the count, so the first window is that frame and then the one after, armed on time with every offset scored")
 c.note("settings, measurement noise zero for phase, frequency and timing")
 L = 2048
 c.wr(0x0001, L)
@@ -38,6 +38,29 @@ def finish_window():
     push_noise(((c.e.win['centre'] + 255) & M24) - c.e.n)
 
 
+def far_behind_coast(frames, ahead):
+    """track, a locked record the given number of frames behind, then a fade. The samples run on until the seed point of
+    the first-term frame is ahead samples past the count, then pause until the coast has chosen its window."""
+    push_noise(((c.e.pred.tint() + 1024) & M24) - c.e.n)
+    c.rec(c.e.pred.x[3], c.e.pred.x[1], c.e.pred.x[0] >> 8, 1)
+    push_noise(300)
+    far_behind(frames)
+    push_noise(40)
+    c.rec(0, 0, 0, 0)
+    c.exp_event()
+    # the sample after the record shares its cycle, so it is in the count at the entry
+    entry = c.e.n + 1
+    point = c.e.seed_point()
+    while s24(point - entry) < 2048:
+        point = (point + L) & M24
+    push_noise(1 + s24(point - entry) - ahead)
+    c.settle()
+    c.exp_pred(("x_t", "frame"))
+    c.exp_seed()
+    assert c.e.win['arm'] == (point if ahead >= 256 else point + L) & M24, (c.e.win, point)
+    assert s24(c.e.win['arm'] - c.e.n) >= 256, (c.e.win, c.e.n)
+
+
 def far_behind(frames):
     """a locked record for the frame the given number of frames before the predicted one"""
     t = (c.e.pred.tint() - frames * L) & M24
@@ -53,6 +76,7 @@ for k in range(3):
 
 c.note("fade, one search with a strong header at offset 99")
 c.rec(0, 0, 0, 0)
+c.settle()
 c.exp_event()
 header(99, 110)
 finish_window()
@@ -62,49 +86,33 @@ c.exp_replay()
 push_noise(HANDOFF_SEED_DELAY)
 c.exp_event()
 
-c.note("track, then a record 1000 frames behind and a fade")
+c.note("track, then a record 1000 frames behind and a fade; the first-term frame, header at offset 100")
 c.wr(0x0004, 128 - 100)
-push_noise(((c.e.pred.tint() + 1024) & M24) - c.e.n)
-c.rec(c.e.pred.x[3], c.e.pred.x[1], c.e.pred.x[0] >> 8, 1)
-push_noise(300)
-far_behind(1000)
-c.exp_pred(("x_t", "frame"))
-push_noise(40)
-c.rec(0, 0, 0, 0)
-c.exp_event()
-c.exp_pred(("x_t", "frame"))
-
-c.note("the window is armed late, so offsets up to 99 keep the first search's words; header at offset 100")
-lowest = 100
-c.arm_late(c.e.win['base'] + lowest - 127)
-header(lowest, 70)
+far_behind_coast(1000, 256)
+peak = 100
+header(peak, 70)
 finish_window()
 c.exp_handoff()
 c.exp_fraction()
-assert c.e.peak[0] == lowest and c.e.fractions[1] == 0 and c.e.acc[0][lowest - 1] > c.e.peak[3], (c.e.peak, c.e.fractions)
-for a in (0x0011, 0x0012, 0x1000 + lowest - 1, 0x1000 + lowest, 0x1000 + lowest + 1, 0x1000 + lowest - 128):
+assert c.e.lowest == [0] * 8, c.e.lowest
+assert c.e.peak[0] == peak and c.e.fractions[1] != 0 and c.e.acc[0][peak - 1] < c.e.peak[3], (c.e.peak, c.e.fractions)
+for a in (0x0011, 0x0012, 0x1000 + peak - 1, 0x1000 + peak, 0x1000 + peak + 1, 0x1000 + peak - 128):
     c.exp_reg(a)
 c.exp_replay()
 push_noise(HANDOFF_SEED_DELAY)
 c.exp_event()
 
-c.note("again armed late at offset 60, header at offset 61, so the word at 60 is this search's")
+c.note("again, one sample later, so the frame after; header at offset 61")
 c.wr(0x0004, 128 - 61)
-push_noise(((c.e.pred.tint() + 1024) & M24) - c.e.n)
-c.rec(c.e.pred.x[3], c.e.pred.x[1], c.e.pred.x[0] >> 8, 1)
-push_noise(300)
-far_behind(1000)
-push_noise(40)
-c.rec(0, 0, 0, 0)
-c.exp_event()
-lowest = 60
-c.arm_late(c.e.win['base'] + lowest - 127)
-header(lowest + 1, 70, 0.3)
+far_behind_coast(1000, 255)
+peak = 61
+header(peak, 70, 0.3)
 finish_window()
 c.exp_handoff()
 c.exp_fraction()
-assert c.e.peak[0] == lowest + 1 and c.e.fractions[1] != 0, (c.e.peak, c.e.fractions)
-for a in (0x0011, 0x0012, 0x1000 + lowest - 1, 0x1000 + lowest, 0x1000 + lowest + 1):
+assert c.e.lowest == [0] * 8, c.e.lowest
+assert c.e.peak[0] == peak and c.e.fractions[1] != 0, (c.e.peak, c.e.fractions)
+for a in (0x0011, 0x0012, 0x1000 + peak - 2, 0x1000 + peak - 1, 0x1000 + peak, 0x1000 + peak + 1):
     c.exp_reg(a)
 c.exp_replay()
 push_noise(HANDOFF_SEED_DELAY)
