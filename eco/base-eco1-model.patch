diff --git a/model/acq_model_pkg.sv b/model/acq_model_pkg.sv
index f2e8b6d..cde0e37 100644
--- a/model/acq_model_pkg.sv
+++ b/model/acq_model_pkg.sv
@@ -22,6 +22,19 @@ package acq_model_pkg;
   localparam int HANDOFF_SEED_DELAY = 64;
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
+
+  // the second term is compared a cycle before the flag takes it, and the live count trails the sample count by a
+  // cycle because the entry and sample strobes are registered before it
+  localparam longint TERM_EARLY_CYCLES = 1;
+  localparam longint LIVE_COUNT_DELAY = 1;
 
   localparam int unsigned INDEX_MASK = 32'h00FF_FFFF;
   localparam int unsigned INDEX_HALF = 32'h0080_0000;
@@ -167,6 +180,7 @@ package acq_model_pkg;
     bit [23:0] p_r;
     bit [23:0] p_t;
     bit [31:0] frame;
+    int command_len;
 
     bit [31:0] snap_x[SNAPSHOT_SLOTS][4];
     bit [23:0] snap_p[SNAPSHOT_SLOTS][4];
@@ -176,6 +190,16 @@ package acq_model_pkg;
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
+    int unsigned index_history[4];
+
     int state;
     bit lost;
     int unsigned timeout_count;
@@ -267,11 +291,22 @@ package acq_model_pkg;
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
+      foreach (index_history[k]) index_history[k] = 0;
+
       state = ST_IDLE;
       lost = 0;
       timeout_count = 0;
@@ -434,11 +469,15 @@ package acq_model_pkg;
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
@@ -504,6 +543,7 @@ package acq_model_pkg;
       p_t = reg_p_init[23:0];
       frame = 0;
       snap_count = 0;
+      start_command();
       write_snapshot();
       predict();
       seed_frame(reg_window_shift[15:0]);
@@ -534,6 +574,7 @@ package acq_model_pkg;
       p_r = shrink(p_r, k_r);
       p_t = shrink(p_t, k_t);
 
+      start_command();
       write_snapshot();
       predict();
       seed_frame(reg_window_shift[15:0]);
@@ -737,7 +778,7 @@ package acq_model_pkg;
 
     // state changes
 
-    function void enter_coast(int unsigned entry_index, int unsigned entry_abs);
+    function void enter_coast(int unsigned entry_abs, longint entry_cycle);
       int lookback;
       state = ST_COAST;
       post_event(EV_COAST, entry_abs);
@@ -753,19 +794,69 @@ package acq_model_pkg;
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
+      int unsigned live;
+      bit reached_target;
+      logic [1:0] slot;
+      if (!coast_first) predict();
+      distance = signed24(centre_of(search_shift) - 256 - coast_index);
+      reached_target = distance >= COAST_LEAD;
+      slot = 2'(cycles - TERM_EARLY_CYCLES - LIVE_COUNT_DELAY);
+      live = index_history[slot];
+      if (!coast_first) reached_target = reached_target && signed24(centre_of(search_shift) - 256 - live) >= COAST_MARGIN;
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
+      logic [1:0] slot;
+      cycles++;
+      slot = 2'(cycles);
+      index_history[slot] = sample_index;
+      if (coast_pending && cycles == coast_index_cycle) coast_index = sample_index;
+      if (coast_pending && cycles == coast_test_cycle) coast_test();
+      if (lost_pending && cycles == lost_cycle) coast_lost();
+    endfunction
+
     function void start_handoff(int unsigned last_index, int unsigned last_abs);
       int sbin;
       bit [31:0] error_f;
@@ -805,6 +896,7 @@ package acq_model_pkg;
       p_f = shrink(p_f, handoff_k_f);
       p_r = shrink(p_r, handoff_k_r);
       p_t = shrink(p_t, handoff_k_t);
+      start_command();
       predict();
       seed_frame(reg_window_shift[15:0]);
       finish_pending = 0;
@@ -819,6 +911,7 @@ package acq_model_pkg;
       window_open = 0;
       if (header_index < search_headers - 1) begin
         header_index++;
+        start_command();
         predict();
         seed_frame(search_shift);
         arm_header();
@@ -837,6 +930,7 @@ package acq_model_pkg;
       end else begin
         capture_restart();
         latch_search();
+        start_command();
         predict();
         seed_frame(search_shift);
         header_index = 0;
@@ -895,7 +989,7 @@ package acq_model_pkg;
           timeout_hold--;
         end else begin
           timeout_count++;
-          if (timeout_count >= timeout_frames_setting() * frame_len()) enter_coast((index + 2) & INDEX_MASK, sample_abs);
+          if (timeout_count >= timeout_frames_setting() * frame_len()) enter_coast(sample_abs, cycles + 1);
         end
       end
 
@@ -924,7 +1018,7 @@ package acq_model_pkg;
             predictor_update(record);
             timeout_count = 0;
           end else if (!post_handoff) begin
-            enter_coast(sample_index, sample_abs);
+            enter_coast(sample_abs, cycles);
           end
         end
         default: begin
diff --git a/model/acq_model_run.sv b/model/acq_model_run.sv
index 666b32c..361fa48 100644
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
@@ -121,7 +128,15 @@ module acq_model_run;
 
       "rec": begin
         void'($sscanf(line, "%s %h", command, record));
+        model.cycle();
         model.push_record(record);
+        cycle_open = 1;
+      end
+
+      "cycles": begin
+        void'($sscanf(line, "%s %d", command, count));
+        repeat (count) model.cycle();
+        cycle_open = 0;
       end
 
       "beat": begin
@@ -235,6 +250,7 @@ module acq_model_run;
     failures = 0;
     line_number = 0;
     vector_mode = 0;
+    cycle_open = 0;
 
     if (!$value$plusargs("case=%s", case_name)) begin
       $display("FAIL no +case=FILE given");
diff --git a/tests/cases/engine.txt b/tests/cases/engine.txt
index 8785c64..97bb735 100644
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
 exp_pred x_t 0065d4cd
diff --git a/tests/cases/engine_behind.txt b/tests/cases/engine_behind.txt
new file mode 100644
index 0000000..9af0ae9
--- /dev/null
+++ b/tests/cases/engine_behind.txt
@@ -0,0 +1,85 @@
+# generated by tests/generate/make_behind_case.py
+# records far behind the samples: coasts that predict while the samples flow, with the first-term frame's seed point 256 and then 255 samples ahead of the live count at its test, so the first window is that frame and then the one after; then a frame-length write inside a coast, which applies from the next command
+
+# settings, measurement noise zero for phase, frequency and timing; one header, one search, look-back 1
+wr 0001 00000800
+wr 0002 00c30110
+wr 0004 00000000
+wr 000a 00000000
+wr 000b 00000000
+wr 000d 00000000
+
+# track, then a record 226 frames behind and a fade; the first-term frame has a lead of 256
+rec 0001f400001234560a0b0c01
+exp_event track 0
+noise 2048 700 4
+rec 0009f400001234560a0b0d01
+noise 2048 701 4
+exp_status 1
+noise 300 702 4
+rec f901f400001234569badbc01
+exp_pred x_t f909f407
+exp_pred frame 00000003
+noise 1934 703 4
+rec 000000000000000000000000
+exp_event coast 6330
+noise 1853 704 4
+exp_pred x_t 0021f407
+exp_pred frame 000000e6
+exp_seed 3e5e2600 00123456 00000000 0020f4
+exp_status 2
+noise 765 705 4
+exp_event lost 8946
+exp_status 8
+exp_reg 0010 00000108
+
+# again with the fade one sample later, a lead of 255, so the coast predicts once more and takes the frame after
+rec 0024e800001234560a0b0c01
+exp_event track 8948
+noise 2048 706 4
+rec 002ce800001234560a0b0d01
+noise 2048 707 4
+exp_status 1
+noise 300 708 4
+rec f924e800001234569badbc01
+exp_pred x_t f92ce807
+exp_pred frame 00000003
+noise 1935 709 4
+rec 000000000000000000000000
+exp_event coast 15279
+noise 1861 710 4
+exp_pred x_t 004ce807
+exp_pred frame 000000e7
+exp_seed d000d600 00123456 00000000 004be8
+exp_status 2
+noise 2804 711 4
+exp_event lost 19942
+exp_status 8
+exp_reg 0010 00000108
+
+# a record 40 frames behind; the frame length is written with 4095 and back with 2048 while the coast predicts, which the coast's own passes do not see
+rec 004fdc00001234560a0b0c01
+exp_event track 19944
+noise 2048 712 4
+rec 0057dc00001234560a0b0d01
+noise 2048 713 4
+exp_status 1
+noise 300 714 4
+rec ff1fdc00001234569badbc01
+noise 40 715 4
+rec 000000000000000000000000
+exp_event coast 24380
+noise 100 716 4
+wr 0001 00000fff
+noise 100 717 4
+wr 0001 00000800
+cycles 165
+exp_pred x_t 006fdc01
+exp_pred frame 0000002c
+exp_seed 6e2a4600 00123456 00000000 006edc
+exp_status 2
+noise 4312 718 4
+exp_event lost 28890
+exp_status 8
+exp_reg 0010 00000108
+exp_empty
diff --git a/tests/cases/engine_timeout.txt b/tests/cases/engine_timeout.txt
index ce15bbc..52b07d9 100644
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
 exp_event coast 22022
 exp_pred x_p 850de200
 exp_pred x_f 004c4b40
@@ -505,6 +507,7 @@ exp_pred count 00000001
 exp_pred wr_ptr 00000004
 noise 2300 318 5
 rec 000000000000000000000000
+cycles 52
 exp_event coast 33572
 exp_pred x_p fdf3470f
 exp_pred x_f 004c46c8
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
index 0869304..cc66e68 100644
--- a/tests/generate/acq_python_model.py
+++ b/tests/generate/acq_python_model.py
@@ -5,6 +5,15 @@ M32 = (1 << 32) - 1
 M48 = (1 << 48) - 1
 HEADER = 0x3d9c2ee15afbd02461e44c4313c12036
 SYMS = [(HEADER >> (2 * m)) & 3 for m in range(64)]
+COAST_LEAD = 2048
+COAST_MARGIN = 256
+TEST_AFTER_RESTORE = 29
+TEST_AFTER_NONE = 14
+FIRST_PASS_TEST = 7
+PASS_CYCLES = 8
+LOST_EXIT_CYCLES = 95
+TERM_EARLY_CYCLES = 1
+LIVE_COUNT_DELAY = 1
 
 
 def s32(x):
@@ -181,6 +190,11 @@ class Predictor:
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
@@ -195,7 +209,7 @@ class Predictor:
         return ((self.x[3] + 128) >> 8) & M24
 
     def predict(self):
-        L = self.regs.L()
+        L = self.length
         p, f, r = self.extrap(L)
         self.x = [p, f, r, (self.x[3] + (L << 8)) & M32]
         self.P = [min(self.P[i] + self.regs.q[i], M24) for i in range(4)]
@@ -218,6 +232,7 @@ class Predictor:
         self.P = [self.regs.p_init] * 4
         self.F = 0
         self.count = 0
+        self.start()
         self.snapshot()
         self.predict()
 
@@ -233,6 +248,7 @@ class Predictor:
         self.x[3] = (self.x[3] + ((k[3] * et) >> 24)) & M32
         self.x[2] = (self.x[2] + ((k[2] * ef) >> (8 + rs))) & M32
         self.P = [self.P[i] - ((k[i] * self.P[i]) >> 24) for i in range(4)]
+        self.start()
         self.snapshot()
         self.predict()
 
@@ -265,6 +281,10 @@ class Engine:
         self.frozen_at = None
         self.freeze_idx = None
         self.window_open = False
+        self.cycle = 0
+        self.plan = None     # coast command between its entry and its deciding test
+        self.lost_at = None
+        self.history = [0] * 4
 
     def idx(self, a):
         return a & M24
@@ -286,7 +306,7 @@ class Engine:
         self.thr = self.regs.threshold
         self.ws = self.regs.window_shift
 
-    def coast(self, ne, ne_abs):
+    def coast(self, ne_abs, entry_cycle):
         self.state = 'coast'
         self.events.append(('coast', ne_abs))
         self.limit = self.regs.limit()
@@ -299,12 +319,52 @@ class Engine:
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
+        self.history[self.cycle % 4] = self.idx(self.n)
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
+            live = self.history[(self.cycle - TERM_EARLY_CYCLES - LIVE_COUNT_DELAY) % 4]
+            ok = ok and s24(self.seed_point() - live) >= COAST_MARGIN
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
@@ -324,7 +384,7 @@ class Engine:
                 self.seed_nco(self.regs.window_shift)
                 self.tcount = 0
             elif not self.post:
-                self.coast(self.idx(self.n), self.n)
+                self.coast(self.n, self.cycle)
 
     def sample(self, i, q):
         a = self.n
@@ -372,13 +432,14 @@ class Engine:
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
@@ -399,6 +460,7 @@ class Engine:
             self.cap_start = a + 1
             self.frozen_at = None
             self.latch()
+            self.pred.start()
             self.pred.predict()
             self.seed_nco(self.ws)
             self.h = 0
@@ -430,6 +492,7 @@ class Engine:
         pr = self.pred
         for i, k in ((1, kf), (2, kr), (3, kt)):
             pr.P[i] -= (k * pr.P[i]) >> 24
+        pr.start()
         pr.predict()
         self.seed_nco(self.regs.window_shift)
         self.finish_at = None
@@ -485,6 +548,13 @@ class Case:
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
@@ -495,14 +565,29 @@ class Case:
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
@@ -511,11 +596,13 @@ class Case:
 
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
 
diff --git a/tests/generate/make_behind_case.py b/tests/generate/make_behind_case.py
new file mode 100644
index 0000000..16faa54
--- /dev/null
+++ b/tests/generate/make_behind_case.py
@@ -0,0 +1,122 @@
+import copy
+from acq_python_model import *
+
+c = Case("records far behind the samples: coasts that predict while the samples flow, with the first-term frame's seed point 256 and then 255 samples ahead of the live count at its test, so the first window is that frame and then the one after; then a frame-length write inside a coast, which applies from the next command")
+c.note("settings, measurement noise zero for phase, frequency and timing; one header, one search, look-back 1")
+L = 2048
+c.wr(0x0001, L)
+c.wr(0x0002, 0x00C30110)
+c.wr(0x0004, 0)
+for a in (0x000A, 0x000B, 0x000D):
+    c.wr(a, 0)
+
+seed = 700
+
+
+def push_noise(n):
+    global seed
+    if n:
+        c.noise(n, seed, 4)
+        seed += 1
+
+
+def track():
+    """two locked records from idle, a frame apart"""
+    t = c.e.n + 500
+    for k in range(2):
+        c.rec((t + k * L) * 256, 0x00123456, 0x0A0B0C + k, 1)
+        if k == 0:
+            c.exp_event()
+        push_noise(L)
+    c.exp_status()
+
+
+def far_behind(frames):
+    """a locked record for the frame the given number of frames before the predicted one"""
+    t = (c.e.pred.tint() - frames * L) & M24
+    c.rec(t << 8, c.e.pred.x[1], c.e.pred.x[0] >> 8, 1)
+
+
+def decide(case):
+    """samples up to the one in whose cycle the coast chooses its window, and the second term's lead there"""
+    n = 0
+    while case.e.plan is not None:
+        case.put(0, 0)
+        n += 1
+    live = case.e.history[(case.e.cycle - TERM_EARLY_CYCLES - LIVE_COUNT_DELAY) % 4]
+    return n, case.e.win['arm'], s24(case.e.win['arm'] - live)
+
+
+def trial_entry(extra):
+    trial = copy.deepcopy(c)
+    trial.noise(extra, seed, 4)
+    trial.rec(0, 0, 0, 0)
+    return decide(trial)
+
+
+def behind_coast(frames, past):
+    """a coast from a record far behind. The first-term frame's test has a second-term lead of 256 samples when the fade
+    comes extra samples after the record, so one more sample (past) leaves 255 and the coast takes the frame after."""
+    push_noise(300)
+    far_behind(frames)
+    c.exp_pred(("x_t", "frame"))
+    extra = 40
+    for _ in range(4):
+        n, arm, lead = trial_entry(extra)
+        if lead == 256:
+            break
+        extra += lead - 256
+    assert lead == 256 and extra >= 40, (extra, lead)
+    if past:
+        extra += 1
+        n, later, lead = trial_entry(extra)
+        assert later == (arm + L) & M24, (arm, later)
+        arm = later
+    push_noise(extra)
+    c.rec(0, 0, 0, 0)
+    c.exp_event()
+    push_noise(n)
+    assert c.e.plan is None and c.e.win['arm'] == arm
+    c.exp_pred(("x_t", "frame"))
+    c.exp_seed()
+    c.exp_status()
+    return arm
+
+
+def search_to_lost():
+    """the one window of the search holds noise alone, so the engine ends lost"""
+    push_noise(((c.e.win['centre'] + 255) & M24) - c.e.n + 1)
+    c.exp_event()
+    c.exp_status()
+    c.exp_reg(0x0010)
+
+
+c.note("track, then a record 226 frames behind and a fade; the first-term frame has a lead of 256")
+track()
+first = behind_coast(226, False)
+search_to_lost()
+
+c.note("again with the fade one sample later, a lead of 255, so the coast predicts once more and takes the frame after")
+track()
+later = behind_coast(226, True)
+search_to_lost()
+
+c.note("a record 40 frames behind; the frame length is written with 4095 and back with 2048 while the coast predicts, which the coast's own passes do not see")
+track()
+push_noise(300)
+far_behind(40)
+push_noise(40)
+c.rec(0, 0, 0, 0)
+c.exp_event()
+push_noise(100)
+c.wr(0x0001, 4095)
+push_noise(100)
+c.wr(0x0001, L)
+c.settle()
+c.exp_pred(("x_t", "frame"))
+c.exp_seed()
+c.exp_status()
+search_to_lost()
+c.exp_empty()
+c.write("tests/cases/engine_behind.txt", "make_behind_case.py")
+print(len(c.lines), "lines, samples", c.e.n)
diff --git a/tests/generate/make_engine2_case.py b/tests/generate/make_engine2_case.py
index 3e8f5d1..2d062b0 100644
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
index a2f2b5f..ff0d348 100644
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
