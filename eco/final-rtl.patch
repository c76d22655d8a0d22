diff -ruN a/rtl/acq_bin_lane.sv b/rtl/acq_bin_lane.sv
--- a/rtl/acq_bin_lane.sv
+++ b/rtl/acq_bin_lane.sv
@@ -1,4 +1,6 @@
-module acq_bin_lane #(
+module acq_bin_lane
+  import acq_pkg::*;
+#(
   parameter int BIN = 0
 ) (
   input  logic        clk,
@@ -14,10 +16,14 @@
   input  logic        last_header,
   input  logic        rd_req,
   input  logic [7:0]  rd_addr,
+  input  logic        near_hold,
+  input  logic        near_read,
+  input  logic [7:0]  near_addr,
   output logic        busy,
   output logic        done,
   output logic [31:0] max_energy,
   output logic [7:0]  max_offset,
+  output logic [7:0]  low_offset,
   output logic        rd_ack,
   output logic [31:0] rd_data,
   output logic        rd_fail
@@ -70,7 +76,7 @@
   logic [31:0]         pin_data;
 
   // clock gate
-  assign gate_enable = arm | busy | rd_req | read_issue | read_wait;
+  assign gate_enable = arm | busy | rd_req | read_issue | read_wait | near_hold;
 
   acq_clock_gate lane_gate (
     .clk(clk),
@@ -184,8 +190,29 @@
     end
   end
 
-  // register reads share port b with the prefetch and fail while a window is open
-  assign read_accept = rd_req & ~read_served;
+  // lowest offset written in the last header, later ones are higher; every lane writes the
+  // same offsets, so one lane keeps it
+  if (BIN == LOW_OFFSET_BIN) begin : g_low_offset
+    logic low_pending;
+
+    always_ff @(posedge lane_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        low_pending <= 1'b0;
+        low_offset <= '0;
+      end else if (arm) begin
+        low_pending <= 1'b1;
+      end else if (write_valid && window_last && low_pending) begin
+        low_pending <= 1'b0;
+        low_offset <= write_offset;
+      end
+    end
+  end else begin : g_no_low_offset
+    assign low_offset = '0;
+  end
+
+  // register reads share port b with the prefetch and fail while a window is open;
+  // they wait while the neighbour reads hold the port
+  assign read_accept = rd_req & ~read_served & ~near_hold;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -204,6 +231,7 @@
       read_wait <= read_issue;
       rd_ack <= read_wait | (read_accept & busy);
       rd_fail <= read_accept & busy;
+      assert (!near_read || (!busy && !read_issue));
     end
   end
 
@@ -214,8 +242,17 @@
   end
 
   // energy memory, prefetch one offset ahead of the accumulate
-  assign ram_rd_en = read_issue | (magnitude_valid & ~window_first);
-  assign ram_rd_addr = read_issue ? read_address : magnitude_offset;
+  assign ram_rd_en = near_read | read_issue | (magnitude_valid & ~window_first);
+
+  always_comb begin
+    if (near_read) begin
+      ram_rd_addr = near_addr;
+    end else if (read_issue) begin
+      ram_rd_addr = read_address;
+    end else begin
+      ram_rd_addr = magnitude_offset;
+    end
+  end
 
   acq_ram_2p_256x32 energy_ram (
     .clk(lane_clk),
diff -ruN a/rtl/acq_control.sv b/rtl/acq_control.sv
--- a/rtl/acq_control.sv
+++ b/rtl/acq_control.sv
@@ -40,6 +40,10 @@
   input  logic [3:0]        peak_signed_bin,
   input  logic [7:0]        peak_best_offset,
   input  logic              peak_detected,
+  output logic              interp_start,
+  input  logic              interp_done,
+  input  logic [11:0]       freq_fraction,
+  input  logic [11:0]       timing_fraction,
 
   output logic              capture_restart,
   output logic              capture_freeze_arm,
@@ -71,6 +75,7 @@
     ARM_WAIT,
     WINDOW,
     PEAK_WAIT,
+    INTERP_WAIT,
     HANDOFF_WAIT
   } state_t;
 
@@ -238,9 +243,7 @@
       PEAK_WAIT: begin
         consume = record_valid;
         if (peak_valid && peak_detected) begin
-          request = 1'b1;
-          request_cmd = CMD_HANDOFF;
-          state_next = HANDOFF_WAIT;
+          state_next = INTERP_WAIT;
         end else if (search_lost) begin
           state_next = IDLE;
         end else if (search_failed) begin
@@ -250,6 +253,15 @@
         end
       end
 
+      INTERP_WAIT: begin
+        consume = record_valid;
+        if (interp_done) begin
+          request = 1'b1;
+          request_cmd = CMD_HANDOFF;
+          state_next = HANDOFF_WAIT;
+        end
+      end
+
       HANDOFF_WAIT: begin
         consume = record_valid;
         if (fire) begin
@@ -285,6 +297,7 @@
   end
 
   assign search_begin = enter_coast || (search_failed && !search_lost);
+  assign interp_start = (state == PEAK_WAIT) && peak_valid && peak_detected;
   assign pending_next = issue || wanted_next || (command_pending && !pred_done);
 
   // measurement ready
@@ -481,7 +494,7 @@
       end
 
       if (fire) begin
-        handoff_data <= {handoff_phase, handoff_freq, handoff_sample, peak_best_offset, peak_signed_bin, 24'd0, search_headers_m1, 2'd0};
+        handoff_data <= {handoff_phase, handoff_freq, handoff_sample, peak_best_offset, peak_signed_bin, freq_fraction, timing_fraction, search_headers_m1, 2'd0};
       end
     end
   end
diff -ruN a/rtl/acq_fraction_divider.sv b/rtl/acq_fraction_divider.sv
--- a/rtl/acq_fraction_divider.sv
+++ b/rtl/acq_fraction_divider.sv
@@ -0,0 +1,48 @@
+module acq_fraction_divider (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        start,
+  input  logic [31:0] numerator,
+  input  logic [33:0] divisor,
+  output logic        busy,
+  output logic [10:0] quotient
+);
+
+  logic [33:0] divisor_held;
+  logic [33:0] remainder;
+  logic [34:0] doubled;
+  logic        fits;
+  logic [3:0]  steps;
+
+  // floor(numerator * 2^11 / divisor), one bit a cycle; the caller uses the
+  // quotient only when the numerator is below the divisor, so the remainder
+  // stays below the divisor and never overflows
+  assign doubled = {remainder, 1'b0};
+  assign fits = doubled >= {1'b0, divisor_held};
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      divisor_held <= '0;
+      remainder <= '0;
+      quotient <= '0;
+      steps <= '0;
+      busy <= 1'b0;
+    end else if (start) begin
+      divisor_held <= divisor;
+      remainder <= {2'd0, numerator};
+      quotient <= '0;
+      steps <= 4'd11;
+      busy <= 1'b1;
+    end else if (busy) begin
+      if (fits) begin
+        remainder <= 34'(doubled - {1'b0, divisor_held});
+      end else begin
+        remainder <= doubled[33:0];
+      end
+      quotient <= {quotient[9:0], fits};
+      steps <= steps - 4'd1;
+      busy <= steps != 4'd1;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/acq_interpolator.sv b/rtl/acq_interpolator.sv
--- a/rtl/acq_interpolator.sv
+++ b/rtl/acq_interpolator.sv
@@ -0,0 +1,266 @@
+module acq_interpolator (
+  input  logic             clk,
+  input  logic             rst_n,
+  input  logic             start,
+  input  logic [2:0]       best_bin,
+  input  logic [3:0]       signed_bin,
+  input  logic [7:0]       best_offset,
+  input  logic [31:0]      best_energy,
+  input  logic [7:0]       low_offset,
+  input  logic [31:0]      lane_word,
+  output logic             near_hold,
+  output logic [7:0]       near_read,
+  output logic [7:0]       near_addr,
+  output logic [7:0]       near_select,
+  output logic             done,
+  output logic [11:0]      freq_fraction,
+  output logic [11:0]      timing_fraction,
+  output logic [31:0]      measure_bin,
+  output logic [31:0]      measure_offset
+);
+
+  // schedule, in cycles after start
+  localparam logic [4:0] STEP_READ_LOWER = 5'd0;
+  localparam logic [4:0] STEP_READ_UPPER = 5'd1;
+  localparam logic [4:0] STEP_READ_BEFORE = 5'd2;
+  localparam logic [4:0] STEP_READ_AFTER = 5'd3;
+  localparam logic [4:0] STEP_READS_DONE = 5'd4;
+  localparam logic [4:0] STEP_FREQ_DIVIDE = 5'd5;
+  localparam logic [4:0] STEP_TIMING_DIVIDE = 5'd7;
+  localparam logic [4:0] STEP_FRACTIONS = 5'd19;
+  localparam logic [4:0] STEP_MEASURE = 5'd20;
+
+  // fraction classes
+  localparam logic [1:0] CLASS_ZERO = 2'd0;
+  localparam logic [1:0] CLASS_HIGH = 2'd1;
+  localparam logic [1:0] CLASS_LOW = 2'd2;
+  localparam logic [1:0] CLASS_DIVIDE = 2'd3;
+
+  logic        active;
+  logic [4:0]  step;
+  logic        freq_busy;
+  logic        timing_busy;
+  logic [2:0]  bin;
+  logic [2:0]  lower_bin;
+  logic [2:0]  upper_bin;
+  logic [3:0]  bin_signed;
+  logic [7:0]  offset;
+  logic [31:0] peak_energy;
+  logic        timing_zero;
+  logic [7:0]  pick_first;
+  logic [31:0] lower_freq;
+  logic [31:0] upper_freq;
+  logic [31:0] lower_timing;
+  logic [31:0] upper_timing;
+
+  // peak and the neighbours' lanes
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      bin <= '0;
+      lower_bin <= '0;
+      upper_bin <= '0;
+      bin_signed <= '0;
+      offset <= '0;
+      peak_energy <= '0;
+      timing_zero <= 1'b0;
+    end else if (start) begin
+      bin <= best_bin;
+      lower_bin <= best_bin - 3'd1;
+      upper_bin <= best_bin + 3'd1;
+      bin_signed <= signed_bin;
+      offset <= best_offset;
+      peak_energy <= best_energy;
+      timing_zero <= (best_offset == 8'd0) || (best_offset == 8'd255) || (best_offset <= low_offset);
+    end
+  end
+
+  // sequence
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      active <= 1'b0;
+      step <= '0;
+      near_hold <= 1'b0;
+      done <= 1'b0;
+    end else begin
+      done <= active && (step == STEP_MEASURE);
+      if (start) begin
+        active <= 1'b1;
+        step <= '0;
+        near_hold <= 1'b1;
+      end else if (active) begin
+        step <= step + 5'd1;
+        if (step == STEP_FREQ_DIVIDE) begin
+          near_hold <= 1'b0;
+        end
+        if (step == STEP_MEASURE) begin
+          active <= 1'b0;
+        end
+        assert (!((step == STEP_FRACTIONS) && (freq_busy || timing_busy)));
+      end
+    end
+  end
+
+  // neighbour reads through port b, each word on the readout bus two cycles later
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      near_read <= '0;
+      near_addr <= '0;
+    end else begin
+      near_read <= '0;
+      if (active) begin
+        case (step)
+          STEP_READ_LOWER: begin
+            near_read <= 8'(1) << lower_bin;
+            near_addr <= offset;
+          end
+          STEP_READ_UPPER: begin
+            near_read <= 8'(1) << upper_bin;
+            near_addr <= offset;
+          end
+          STEP_READ_BEFORE: begin
+            near_read <= 8'(1) << bin;
+            near_addr <= offset - 8'd1;
+          end
+          STEP_READ_AFTER: begin
+            near_read <= 8'(1) << bin;
+            near_addr <= offset + 8'd1;
+          end
+          default: begin
+          end
+        endcase
+      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pick_first <= '0;
+      near_select <= '0;
+    end else begin
+      pick_first <= near_read;
+      near_select <= pick_first;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lower_freq <= '0;
+      upper_freq <= '0;
+      lower_timing <= '0;
+      upper_timing <= '0;
+    end else if (active) begin
+      case (step)
+        STEP_READ_AFTER: lower_freq <= lane_word;
+        STEP_READS_DONE: upper_freq <= lane_word;
+        STEP_FREQ_DIVIDE: lower_timing <= lane_word;
+        STEP_FREQ_DIVIDE + 5'd1: upper_timing <= lane_word;
+        default: begin
+        end
+      endcase
+    end
+  end
+
+  // three points: denominator 2 E0 - Em - Ep, numerator Ep - Em
+  logic [31:0]        lower_energy;
+  logic [31:0]        upper_energy;
+  logic signed [34:0] denominator;
+  logic signed [33:0] difference;
+  logic [31:0]        magnitude;
+  logic [1:0]         point_class;
+  logic               freq_start;
+  logic               timing_start;
+
+  assign freq_start = active && (step == STEP_FREQ_DIVIDE);
+  assign timing_start = active && (step == STEP_TIMING_DIVIDE);
+  assign lower_energy = freq_start ? lower_freq : lower_timing;
+  assign upper_energy = freq_start ? upper_freq : upper_timing;
+  assign denominator = $signed({2'b00, peak_energy, 1'b0}) - $signed({3'b000, lower_energy}) - $signed({3'b000, upper_energy});
+  assign difference = $signed({2'b00, upper_energy}) - $signed({2'b00, lower_energy});
+  assign magnitude = 32'(difference[33] ? -difference : difference);
+
+  // a zero denominator or a flat top gives zero; a denominator that is not
+  // positive, or a numerator that reaches it, saturates at one half
+  always_comb begin
+    if ((denominator == '0) || (difference == '0)) begin
+      point_class = CLASS_ZERO;
+    end else if (denominator[34] || ({3'b000, magnitude} >= denominator)) begin
+      point_class = difference[33] ? CLASS_LOW : CLASS_HIGH;
+    end else begin
+      point_class = CLASS_DIVIDE;
+    end
+  end
+
+  logic [1:0]  freq_class;
+  logic [1:0]  timing_class;
+  logic        freq_negative;
+  logic        timing_negative;
+  logic [10:0] freq_quotient;
+  logic [10:0] timing_quotient;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      freq_class <= CLASS_ZERO;
+      timing_class <= CLASS_ZERO;
+      freq_negative <= 1'b0;
+      timing_negative <= 1'b0;
+    end else begin
+      if (freq_start) begin
+        freq_class <= point_class;
+        freq_negative <= difference[33];
+      end
+      if (timing_start) begin
+        timing_class <= timing_zero ? CLASS_ZERO : point_class;
+        timing_negative <= difference[33];
+      end
+    end
+  end
+
+  acq_fraction_divider freq_divider (
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .start     (freq_start),
+    .numerator (magnitude),
+    .divisor   (34'(denominator)),
+    .busy      (freq_busy),
+    .quotient  (freq_quotient)
+  );
+
+  acq_fraction_divider timing_divider (
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .start     (timing_start),
+    .numerator (magnitude),
+    .divisor   (34'(denominator)),
+    .busy      (timing_busy),
+    .quotient  (timing_quotient)
+  );
+
+  function automatic logic [11:0] fraction(logic [1:0] kind, logic negative, logic [10:0] quotient);
+    case (kind)
+      CLASS_HIGH: return 12'h7ff;
+      CLASS_LOW: return 12'h800;
+      CLASS_DIVIDE: return negative ? 12'(-{1'b0, quotient}) : {1'b0, quotient};
+      default: return 12'h000;
+    endcase
+  endfunction
+
+  // fractions, then the predictor's measurement terms
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      freq_fraction <= '0;
+      timing_fraction <= '0;
+      measure_bin <= '0;
+      measure_offset <= '0;
+    end else if (active) begin
+      if (step == STEP_FRACTIONS) begin
+        freq_fraction <= fraction(freq_class, freq_negative, freq_quotient);
+        timing_fraction <= fraction(timing_class, timing_negative, timing_quotient);
+      end
+      if (step == STEP_MEASURE) begin
+        measure_bin <= {{3{bin_signed[3]}}, bin_signed, 25'd0} + {{7{freq_fraction[11]}}, freq_fraction, 13'd0};
+        measure_offset <= {16'd0, offset, 8'd0} + {{24{timing_fraction[11]}}, timing_fraction[11:4]};
+      end
+    end
+  end
+
+endmodule
diff -ruN a/rtl/acq_pkg.sv b/rtl/acq_pkg.sv
--- a/rtl/acq_pkg.sv
+++ b/rtl/acq_pkg.sv
@@ -10,8 +10,11 @@
   localparam logic [7:0] NODE_ID = 8'h41;
   localparam logic [31:0] ID_VALUE = 32'h6A1C_0100;
 
+  // the lane in the band that keeps the lowest offset written in the last header
+  localparam int LOW_OFFSET_BIN = 2;
+
   // samples from the window's last sample to the handoff seed
-  localparam int HANDOFF_SEED_DELAY = 64;
+  localparam int HANDOFF_SEED_DELAY = 88;
 
   // predictor commands
   localparam logic [2:0] CMD_INIT = 3'd0;
diff -ruN a/rtl/acq_predictor.sv b/rtl/acq_predictor.sv
--- a/rtl/acq_predictor.sv
+++ b/rtl/acq_predictor.sv
@@ -10,8 +10,8 @@
   input  logic [95:0] record,
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic [23:0] now_index,
-  input  logic [3:0]  signed_bin,
-  input  logic [7:0]  peak_offset,
+  input  logic [31:0] measure_bin,
+  input  logic [31:0] measure_offset,
   input  logic [23:0] last_index,
   input  logic [11:0] frame_len,
   input  logic [23:0] p_init,
@@ -123,8 +123,8 @@
   localparam logic [5:0] S_WS = 6'd46;
   localparam logic [5:0] S_NOW = 6'd47;
   localparam logic [5:0] S_LAST = 6'd48;
-  localparam logic [5:0] S_O8 = 6'd49;
-  localparam logic [5:0] S_SBIN25 = 6'd50;
+  localparam logic [5:0] S_MEASURE_OFFSET = 6'd49;
+  localparam logic [5:0] S_MEASURE_BIN = 6'd50;
   localparam logic [5:0] S_QUOT = 6'd51;
   localparam logic [5:0] S_CAP0 = 6'd52;
   localparam logic [5:0] S_CAP1 = 6'd53;
@@ -457,12 +457,12 @@
       // handoff
       // bits 31:8 of (seed_sample << 8) + 127 - x_t are seed_sample - T_int, so the
       // offset to the seed follows the corrected x_t in one alu step
-      8'd90: word = alu(FN_ADD, R_ET, R_H0, S_O8);
+      8'd90: word = alu(FN_ADD, R_ET, R_H0, S_MEASURE_OFFSET);
       8'd91: word = alu(FN_ADD, R_SS, R_ZERO, S_LAST);
       8'd92: word = mac(R_XT, R_XT, R_ET, {1'b0, R_KT}, SH_24, 1'b0, 1'b0, 1'b0);
       8'd93: word = alu(FN_SHL8ADD, R_DIFF, R_SS, S_DELAY_ROUNDED);
       8'd94: word = alu(FN_SHL8ADD, R_N, R_SS, S_DELAY_ROUNDED_LESS);
-      8'd95: word = alu(FN_ADD, R_EF, R_ZERO, S_SBIN25);
+      8'd95: word = alu(FN_ADD, R_EF, R_ZERO, S_MEASURE_BIN);
       8'd96: word = alu(FN_ADD, R_SS, R_SS, S_DELAY);
       8'd97: word = mac(R_XF, R_XF, R_EF, {1'b0, R_KF}, SH_24, 1'b0, 1'b0, 1'b0);
       8'd98: word = alu(FN_SUBSHR, R_D, R_DIFF, {1'b0, R_XT});
@@ -664,8 +664,8 @@
       S_WS: special = {{16{window_shift[15]}}, window_shift};
       S_NOW: special = {8'd0, now_index};
       S_LAST: special = {8'd0, last_index};
-      S_O8: special = {16'd0, peak_offset, 8'd0};
-      S_SBIN25: special = {{3{signed_bin[3]}}, signed_bin, 25'd0};
+      S_MEASURE_OFFSET: special = measure_offset;
+      S_MEASURE_BIN: special = measure_bin;
       S_QUOT: special = {8'd0, divider_gain};
       S_CAP0: special = capture_high[63:32];
       S_CAP1: special = capture_high[31:0];
diff -ruN a/rtl/acq_registers.sv b/rtl/acq_registers.sv
--- a/rtl/acq_registers.sv
+++ b/rtl/acq_registers.sv
@@ -20,7 +20,7 @@
   output logic [7:0]     lane_rd_req,
   output logic [7:0]     lane_rd_addr,
   input  logic [7:0]     lane_rd_ack,
-  input  logic [8*32-1:0] lane_rd_data,
+  input  logic [31:0]    lane_rd_word,
   input  logic [7:0]     lane_rd_fail,
   output logic           ack,
   output logic [31:0]    rsp_data,
@@ -192,7 +192,7 @@
         rsp_data <= '0;
       end else begin
         rsp_status <= STATUS_OK;
-        rsp_data <= lane_rd_data[32*lane_bin +: 32];
+        rsp_data <= lane_rd_word;
       end
     end
   end
diff -ruN a/rtl/galium_acq.sv b/rtl/galium_acq.sv
--- a/rtl/galium_acq.sv
+++ b/rtl/galium_acq.sv
@@ -161,6 +161,13 @@
   logic [BINS-1:0]     lane_rd_ack;
   logic [BINS*32-1:0]  lane_rd_data;
   logic [BINS-1:0]     lane_rd_fail;
+  logic [BINS*8-1:0]   lane_low_offset;
+  logic                near_hold;
+  logic [BINS-1:0]     near_read;
+  logic [7:0]          near_addr;
+  logic [BINS-1:0]     near_select;
+  logic [BINS-1:0]     readout_select;
+  logic [31:0]         readout_word;
 
   for (genvar b = 0; b < BINS; b++) begin : lane
     acq_bin_lane #(
@@ -179,10 +186,14 @@
       .last_header  (lane_last_header),
       .rd_req       (lane_rd_req[b]),
       .rd_addr      (lane_rd_addr),
+      .near_hold    (near_hold),
+      .near_read    (near_read[b]),
+      .near_addr    (near_addr),
       .busy         (lane_busy[b]),
       .done         (lane_done[b]),
       .max_energy   (lane_max[32*b +: 32]),
       .max_offset   (lane_offset[8*b +: 8]),
+      .low_offset   (lane_low_offset[8*b +: 8]),
       .rd_ack       (lane_rd_ack[b]),
       .rd_data      (lane_rd_data[32*b +: 32]),
       .rd_fail      (lane_rd_fail[b])
@@ -214,6 +225,47 @@
     .detected    (peak_detected)
   );
 
+  // interpolation over the neighbour bins and offsets
+  logic        interp_start;
+  logic        interp_done;
+  logic [11:0] freq_fraction;
+  logic [11:0] timing_fraction;
+  logic [31:0] measure_bin;
+  logic [31:0] measure_offset;
+
+  acq_interpolator interpolator (
+    .clk             (core_clk),
+    .rst_n           (core_reset_n),
+    .start           (interp_start),
+    .best_bin        (peak_best_bin),
+    .signed_bin      (peak_signed_bin),
+    .best_offset     (peak_best_offset),
+    .best_energy     (peak_best_energy),
+    .low_offset      (lane_low_offset[8*LOW_OFFSET_BIN +: 8]),
+    .lane_word       (readout_word),
+    .near_hold       (near_hold),
+    .near_read       (near_read),
+    .near_addr       (near_addr),
+    .near_select     (near_select),
+    .done            (interp_done),
+    .freq_fraction   (freq_fraction),
+    .timing_fraction (timing_fraction),
+    .measure_bin     (measure_bin),
+    .measure_offset  (measure_offset)
+  );
+
+  // one readout bus from the lanes carries the neighbour words and the ring's
+  // energy reads; a ring read that waits for the neighbour reads keeps its
+  // request up, so the neighbour select wins while it is active
+  assign readout_select = (near_select != '0) ? near_select : lane_rd_req;
+
+  always_comb begin
+    readout_word = '0;
+    for (int b = 0; b < BINS; b++) begin
+      readout_word = readout_word | (lane_rd_data[32*b +: 32] & {32{readout_select[b]}});
+    end
+  end
+
   // register file settings
   logic [11:0] frame_len;
   logic [1:0]  headers_m1;
@@ -250,8 +302,8 @@
     .cmd          (pred_cmd),
     .record       (pred_record),
     .now_index    (pred_now_index),
-    .signed_bin   (peak_signed_bin),
-    .peak_offset  (peak_best_offset),
+    .measure_bin    (measure_bin),
+    .measure_offset (measure_offset),
     .last_index   (pred_last_index),
     .frame_len    (frame_len),
     .p_init       (p_init),
@@ -345,6 +397,10 @@
     .peak_signed_bin      (peak_signed_bin),
     .peak_best_offset     (peak_best_offset),
     .peak_detected        (peak_detected),
+    .interp_start         (interp_start),
+    .interp_done          (interp_done),
+    .freq_fraction        (freq_fraction),
+    .timing_fraction      (timing_fraction),
     .capture_restart      (capture_restart),
     .capture_freeze_arm   (capture_freeze_arm),
     .capture_freeze_index (capture_freeze_index),
@@ -397,7 +453,7 @@
     .lane_rd_req    (lane_rd_req),
     .lane_rd_addr   (lane_rd_addr),
     .lane_rd_ack    (lane_rd_ack),
-    .lane_rd_data   (lane_rd_data),
+    .lane_rd_word   (readout_word),
     .lane_rd_fail   (lane_rd_fail),
     .ack            (core_ack),
     .rsp_data       (core_rsp_data),
