diff -ruN a/model/acq_model_pkg.sv b/model/acq_model_pkg.sv
--- a/model/acq_model_pkg.sv	2026-12-24 16:49:39.422603889 +0000
+++ b/model/acq_model_pkg.sv	2026-12-24 16:49:39.427497897 +0000
@@ -52,6 +52,8 @@
   localparam int unsigned ADDR_PEAK = 32'h0011;
   localparam int unsigned ADDR_PEAK_ENERGY = 32'h0012;
   localparam int unsigned ADDR_X_P = 32'h0013;
+  localparam int unsigned ADDR_MBIST_CTRL = 32'h0020;
+  localparam int unsigned ADDR_MBIST_STATUS = 32'h0021;
   localparam int unsigned ADDR_ENERGY = 32'h1000;
   localparam int unsigned ADDR_ENERGY_END = 32'h17FF;
 
@@ -65,6 +67,12 @@
   localparam logic [31:0] R_RESET = 32'h0010_0000;
   localparam logic [31:0] WORD24_MASK = 32'h00FF_FFFF;
 
+  // memory test: the checkerboard's 0 left in every word, and the fail bits in MBIST_STATUS
+  localparam logic [31:0] MBIST_EVEN_WORD = 32'hAAAA_AAAA;
+  localparam logic [31:0] MBIST_ODD_WORD = 32'h5555_5555;
+  localparam int MBIST_MACROS = 14;
+  localparam int MBIST_FAIL_SHIFT = 16;
+
   typedef struct {
     logic [127:0] data;
     int unsigned last_index_abs;
@@ -232,6 +240,18 @@
     bit replay_active;
     int replay_left;
 
+    bit mbist_run;
+    bit mbist_busy;
+    bit mbist_done;
+    bit mbist_refused;
+    bit [MBIST_MACROS-1:0] mbist_fail;
+    // fail bits that the bench's injected faults give the run under way
+    bit [MBIST_MACROS-1:0] mbist_expected;
+    // bit 0 written low during the run
+    bit mbist_cleared;
+    // bit 0 raised again during the run after a clear, where done at the end is not defined
+    bit mbist_done_open;
+
     function new();
       real angle;
       for (int k = 0; k < 256; k++) begin
@@ -337,6 +357,15 @@
       freeze_index = 0;
       replay_active = 0;
       replay_left = 0;
+
+      mbist_run = 0;
+      mbist_busy = 0;
+      mbist_done = 0;
+      mbist_refused = 0;
+      mbist_fail = 0;
+      mbist_expected = 0;
+      mbist_cleared = 0;
+      mbist_done_open = 0;
     endfunction
 
     // settings
@@ -374,12 +403,13 @@
     endfunction
 
     function bit writable(int unsigned addr);
-      return (addr >= ADDR_FRAME_LEN && addr <= 32'h000D);
+      return (addr >= ADDR_FRAME_LEN && addr <= 32'h000D) || addr == ADDR_MBIST_CTRL;
     endfunction
 
     function bit readable(int unsigned addr);
       if (addr <= 32'h000D) return 1;
       if (addr >= ADDR_STATUS && addr <= 32'h0016) return 1;
+      if (addr == ADDR_MBIST_CTRL || addr == ADDR_MBIST_STATUS) return 1;
       return energy_address(addr);
     endfunction
 
@@ -399,6 +429,7 @@
         ADDR_THRESHOLD: reg_threshold = value;
         ADDR_WINDOW_SHIFT: reg_window_shift = {22'd0, value[9:0]} | (value[9] ? 32'h0000_FC00 : 32'h0);
         ADDR_P_INIT: reg_p_init = value & WORD24_MASK;
+        ADDR_MBIST_CTRL: mbist_control(value[0]);
         default: begin
           if (addr >= ADDR_Q_P && addr < ADDR_Q_P + 4) reg_q[addr - ADDR_Q_P] = value & WORD24_MASK;
           if (addr >= ADDR_R_P && addr < ADDR_R_P + 4) reg_r[addr - ADDR_R_P] = value & WORD24_MASK;
@@ -429,6 +460,16 @@
           value[16] = peak_detected;
         end
         ADDR_PEAK_ENERGY: value = peak_energy;
+        ADDR_MBIST_CTRL: value[0] = mbist_run;
+        ADDR_MBIST_STATUS: begin
+          value[0] = mbist_busy;
+          if (mbist_run) begin
+            value[1] = mbist_done;
+            value[2] = mbist_refused;
+            value[3] = mbist_done && mbist_fail != 0;
+            value[MBIST_FAIL_SHIFT +: MBIST_MACROS] = mbist_fail;
+          end
+        end
         ADDR_X_P: value = x_p;
         ADDR_X_P + 1: value = x_f;
         ADDR_X_P + 2: value = x_r;
@@ -442,7 +483,53 @@
     endfunction
 
     function bit read_fails(int unsigned addr);
-      return energy_address(addr) && window_open;
+      return energy_address(addr) && (window_open || mbist_busy);
+    endfunction
+
+    // memory test
+
+    function bit engine_idle();
+      return state == ST_IDLE;
+    endfunction
+
+    // a rise of bit 0 starts a run only with the engine idle and no run busy; a fall clears the results at once
+    function void mbist_control(bit run);
+      if (run == mbist_run) return;
+      mbist_run = run;
+      if (!run) begin
+        mbist_done = 0;
+        mbist_refused = 0;
+        mbist_fail = 0;
+        if (mbist_busy) mbist_cleared = 1;
+        return;
+      end
+      if (mbist_busy || !engine_idle()) begin
+        mbist_refused = 1;
+        if (mbist_busy && mbist_cleared) mbist_done_open = 1;
+        return;
+      end
+      mbist_busy = 1;
+      mbist_cleared = 0;
+      mbist_done_open = 0;
+    endfunction
+
+    // the end of a run: results, the test's last pattern in every energy word, no snapshot and capture empty
+    function void mbist_finish();
+      mbist_busy = 0;
+      if (mbist_run && !mbist_cleared) begin
+        mbist_done = 1;
+        mbist_fail = mbist_expected;
+      end else if (mbist_run) begin
+        mbist_done = 0;
+        mbist_fail = 0;
+      end
+      foreach (energy[b, o]) energy[b][o] = (o % 2 == 0) ? MBIST_EVEN_WORD : MBIST_ODD_WORD;
+      snap_count = 0;
+      capture_restart();
+    endfunction
+
+    function logic [31:0] mbist_status_mask();
+      return mbist_done_open ? ~32'h0000_000A : 32'hFFFF_FFFF;
     endfunction
 
     function logic [3:0] status();
@@ -589,7 +676,7 @@
     endfunction
 
     function void capture_write(bit [15:0] word, int unsigned index);
-      if (frozen) return;
+      if (frozen || mbist_busy) return;
       capture[capture_pos] = word;
       capture_pos = (capture_pos + 1) % CAPTURE_SAMPLES;
       if (capture_count < CAPTURE_SAMPLES) capture_count++;
@@ -1000,6 +1087,8 @@
     function void push_record(logic [95:0] rec);
       bit [95:0] record;
       record = rec;
+      // a run keeps control in idle, and every record is dropped
+      if (mbist_busy) return;
       case (state)
         ST_IDLE: begin
           if (record[0]) begin
