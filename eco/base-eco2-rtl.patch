diff -ruN a/rtl/acq_bin_lane.sv b/rtl/acq_bin_lane.sv
--- a/rtl/acq_bin_lane.sv	2026-12-24 15:31:06.735024173 +0000
+++ b/rtl/acq_bin_lane.sv	2026-12-24 15:31:06.753216347 +0000
@@ -1,4 +1,6 @@
-module acq_bin_lane #(
+module acq_bin_lane
+  import acq_pkg::mbist_command_t;
+#(
   parameter int BIN = 0
 ) (
   input  logic        clk,
@@ -20,7 +22,10 @@
   output logic [7:0]  max_offset,
   output logic        rd_ack,
   output logic [31:0] rd_data,
-  output logic        rd_fail
+  output logic        rd_fail,
+  input  logic        mbist_busy,
+  input  mbist_command_t mbist_command,
+  output logic        mbist_fail
 );
 
   logic                gate_enable;
@@ -33,6 +38,7 @@
   logic                write_valid;
   logic                last_write;
   logic                read_accept;
+  logic                read_refused;
   logic                read_served;
   logic                read_issue;
   logic                read_wait;
@@ -68,9 +74,15 @@
   logic [7:0]          ram_rd_addr;
   logic [31:0]         ram_rd_data;
   logic [31:0]         pin_data;
+  logic                bist_enable;
+  logic                bist_write;
+  logic                bist_read;
+  logic [7:0]          bist_address;
+  logic                bist_even;
+  logic                bist_odd;
 
   // clock gate
-  assign gate_enable = arm | busy | rd_req | read_issue | read_wait;
+  assign gate_enable = arm | busy | rd_req | read_issue | read_wait | mbist_busy;
 
   acq_clock_gate lane_gate (
     .clk(clk),
@@ -184,8 +196,9 @@
     end
   end
 
-  // register reads share port b with the prefetch and fail while a window is open
+  // register reads share port b with the prefetch and fail while a window is open or the memory test runs
   assign read_accept = rd_req & ~read_served;
+  assign read_refused = busy | mbist_busy;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -200,10 +213,10 @@
       end else if (!rd_req) begin
         read_served <= 1'b0;
       end
-      read_issue <= read_accept & ~busy;
+      read_issue <= read_accept & ~read_refused;
       read_wait <= read_issue;
-      rd_ack <= read_wait | (read_accept & busy);
-      rd_fail <= read_accept & busy;
+      rd_ack <= read_wait | (read_accept & read_refused);
+      rd_fail <= read_accept & read_refused;
     end
   end
 
@@ -219,18 +232,42 @@
 
   acq_ram_2p_256x32 energy_ram (
     .clk(lane_clk),
+    .rst_n(rst_n),
     .wr_en(write_valid),
     .wr_addr(write_offset),
     .wr_data(new_sum),
     .rd_en(ram_rd_en),
     .rd_addr(ram_rd_addr),
-    .rd_data(ram_rd_data)
+    .rd_data(ram_rd_data),
+    .bist_enable(bist_enable),
+    .bist_write(bist_write),
+    .bist_read(bist_read),
+    .bist_address(bist_address),
+    .bist_even(bist_even),
+    .bist_odd(bist_odd)
   );
 
   always_ff @(posedge lane_clk) begin
     pin_data <= ram_rd_data;
   end
 
+  // memory test station
+  acq_mbist_station #(
+    .WIDTH(32)
+  ) energy_station (
+    .clk(clk),
+    .rst_n(rst_n),
+    .command(mbist_command),
+    .read_data(pin_data),
+    .bist_enable(bist_enable),
+    .bist_write(bist_write),
+    .bist_read(bist_read),
+    .bist_address(bist_address),
+    .bist_even(bist_even),
+    .bist_odd(bist_odd),
+    .fail(mbist_fail)
+  );
+
   assign rd_data = pin_data;
 
 endmodule
diff -ruN a/rtl/acq_capture.sv b/rtl/acq_capture.sv
--- a/rtl/acq_capture.sv	2026-12-24 15:31:06.735150831 +0000
+++ b/rtl/acq_capture.sv	2026-12-24 15:31:06.753922650 +0000
@@ -1,4 +1,6 @@
-module acq_capture (
+module acq_capture
+  import acq_pkg::mbist_command_t;
+(
   input  logic        clk,
   input  logic        rst_n,
   input  logic        raw_valid,
@@ -15,7 +17,11 @@
   output logic        replay_tvalid,
   output logic        replay_tlast,
   output logic        frozen,
-  output logic        replay_active
+  output logic        replay_active,
+  input  logic        mbist_busy,
+  input  logic        mbist_finish,
+  input  mbist_command_t mbist_command,
+  output logic [3:0]  mbist_fail
 );
 
   localparam int DEPTH = 4;
@@ -69,7 +75,7 @@
     if (!rst_n) begin
       restart_delayed <= 1'b0;
     end else begin
-      restart_delayed <= restart | natural_end;
+      restart_delayed <= restart | natural_end | mbist_finish;
     end
   end
 
@@ -109,6 +115,11 @@
           count <= count + 12'd1;
         end
       end
+
+      // capture stays stopped through a memory test, which ends with a restart
+      if (mbist_busy) begin
+        frozen <= 1'b1;
+      end
     end
   end
 
@@ -268,19 +279,49 @@
   end
 
   for (genvar bank = 0; bank < 4; bank++) begin : g_bank
+    logic       bist_enable;
+    logic       bist_write;
+    logic       bist_read;
+    logic [7:0] bist_address;
+    logic       bist_even;
+    logic       bist_odd;
+
     acq_ram_1p_256x32 ram (
       .clk(clk),
+      .rst_n(rst_n),
       .en(bank_enable[bank]),
       .we(bank_write[bank]),
       .addr(bank_address[bank]),
       .wr_data(bank_write_data[bank]),
-      .rd_data(bank_read_data[bank])
+      .rd_data(bank_read_data[bank]),
+      .bist_enable(bist_enable),
+      .bist_write(bist_write),
+      .bist_read(bist_read),
+      .bist_address(bist_address),
+      .bist_even(bist_even),
+      .bist_odd(bist_odd)
     );
 
     // read data registered straight at the macro pins
     always_ff @(posedge clk) begin
       bank_read_held[bank] <= bank_read_data[bank];
     end
+
+    acq_mbist_station #(
+      .WIDTH(32)
+    ) station (
+      .clk(clk),
+      .rst_n(rst_n),
+      .command(mbist_command),
+      .read_data(bank_read_held[bank]),
+      .bist_enable(bist_enable),
+      .bist_write(bist_write),
+      .bist_read(bist_read),
+      .bist_address(bist_address),
+      .bist_even(bist_even),
+      .bist_odd(bist_odd),
+      .fail(mbist_fail[bank])
+    );
   end
 
   // beat buffer
diff -ruN a/rtl/acq_control.sv b/rtl/acq_control.sv
--- a/rtl/acq_control.sv	2026-12-24 15:31:06.735269211 +0000
+++ b/rtl/acq_control.sv	2026-12-24 15:31:06.753371492 +0000
@@ -63,7 +63,12 @@
   output logic [1:0]        state_code,
   output logic              window_open,
   output logic              lost,
-  output logic [7:0]        searches
+  output logic [7:0]        searches,
+
+  input  logic              mbist_rise,
+  input  logic              mbist_busy,
+  output logic              mbist_start,
+  output logic              mbist_refuse
 );
 
   typedef enum logic [2:0] {
@@ -183,7 +188,7 @@
 
     case (state)
       IDLE: begin
-        if (record_valid && !record_locked) begin
+        if (record_valid && (!record_locked || mbist_busy)) begin
           consume = 1'b1;
         end else if (record_valid && command_free && !command_wanted) begin
           consume = 1'b1;
@@ -272,6 +277,10 @@
     endcase
   end
 
+  // a memory test starts only in idle, and never in the cycle that leaves it
+  assign mbist_start = mbist_rise && (state == IDLE) && (state_next == IDLE) && !mbist_busy;
+  assign mbist_refuse = mbist_rise && !mbist_start;
+
   // command issue
   always_comb begin
     issue = 1'b0;
@@ -345,6 +354,7 @@
         wanted_cmd <= request_cmd;
       end
       assert (!(request && command_wanted));
+      assert (!(mbist_busy && issue));
     end
   end
 
@@ -363,6 +373,8 @@
       pred_now_index <= '0;
     end else begin
       state <= state_next;
+      assert (!(mbist_start && (state_next != IDLE)));
+      assert (!(mbist_busy && ((state != IDLE) || (state_next != IDLE))));
 
       if (start_track) begin
         lost <= 1'b0;
diff -ruN a/rtl/acq_mbist.sv b/rtl/acq_mbist.sv
--- a/rtl/acq_mbist.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/acq_mbist.sv	2026-12-24 15:31:06.754495856 +0000
@@ -0,0 +1,243 @@
+module acq_mbist
+  import acq_pkg::*;
+(
+  input  logic           clk,
+  input  logic           rst_n,
+  input  logic           run,
+  input  logic           start,
+  input  logic           refuse,
+  output logic           busy,
+  output logic           done,
+  output logic           refused,
+  output logic           finish,
+  output mbist_command_t command
+);
+
+  typedef enum logic [1:0] {
+    PHASE_IDLE,
+    PHASE_LEAD,
+    PHASE_MARCH,
+    PHASE_TRAIL
+  } phase_t;
+
+  phase_t     phase;
+  logic [2:0] settle;
+  logic       kept;
+
+  // march position
+  logic       checkerboard;
+  logic [2:0] element;
+  logic [7:0] index;
+  logic       second;
+  logic       last_operation;
+  logic       element_end;
+  logic       march_end;
+  logic       trail_end;
+
+  // elements 0 and 5 take one operation a word, the others a read and then a write
+  assign last_operation = second || (element == 3'd5);
+  assign element_end = last_operation && (index == 8'd255);
+  assign march_end = (phase == PHASE_MARCH) && element_end && (element == 3'd5) && checkerboard;
+  assign trail_end = (phase == PHASE_TRAIL) && (settle == 3'd4);
+
+  // lead and trail hold the macros idle around each change of their test enable
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      phase <= PHASE_IDLE;
+      settle <= '0;
+      busy <= 1'b0;
+      finish <= 1'b0;
+    end else begin
+      finish <= trail_end;
+      case (phase)
+        PHASE_IDLE: begin
+          settle <= '0;
+          if (start) begin
+            phase <= PHASE_LEAD;
+            busy <= 1'b1;
+          end
+        end
+
+        PHASE_LEAD: begin
+          settle <= settle + 3'd1;
+          if (settle == 3'd1) begin
+            settle <= '0;
+            phase <= PHASE_MARCH;
+          end
+        end
+
+        PHASE_MARCH: begin
+          if (march_end) begin
+            phase <= PHASE_TRAIL;
+          end
+        end
+
+        PHASE_TRAIL: begin
+          settle <= settle + 3'd1;
+          if (trail_end) begin
+            phase <= PHASE_IDLE;
+            busy <= 1'b0;
+          end
+        end
+      endcase
+    end
+  end
+
+  // march c-, solid background first, then the checkerboard
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      checkerboard <= 1'b0;
+      element <= '0;
+      index <= '0;
+      second <= 1'b1;
+    end else if (start && phase == PHASE_IDLE) begin
+      checkerboard <= 1'b0;
+      element <= '0;
+      index <= '0;
+      second <= 1'b1;
+    end else if (phase == PHASE_MARCH) begin
+      if (!last_operation) begin
+        second <= 1'b1;
+      end else if (!element_end) begin
+        index <= index + 8'd1;
+        second <= element == 3'd0;
+      end else begin
+        index <= '0;
+        second <= element == 3'd5;
+        if (element == 3'd5) begin
+          element <= '0;
+          checkerboard <= ~checkerboard;
+        end else begin
+          element <= element + 3'd1;
+        end
+      end
+    end
+  end
+
+  // command for the stations
+  logic       descending;
+  logic [7:0] address;
+  logic       data;
+
+  assign descending = (element == 3'd3) || (element == 3'd4);
+  assign address = descending ? ~index : index;
+  assign data = ~(element[0] ^ second);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      command <= '0;
+    end else begin
+      command.clear <= start && (phase == PHASE_IDLE);
+      command.enable <= (phase == PHASE_LEAD) || (phase == PHASE_MARCH) || ((phase == PHASE_TRAIL) && (settle == 3'd0));
+      command.write <= (phase == PHASE_MARCH) && second;
+      command.read <= (phase == PHASE_MARCH) && !second;
+      command.address <= address;
+      command.even <= data ^ (checkerboard & address[0]);
+      command.odd <= data ^ (checkerboard & ~address[0]);
+    end
+  end
+
+  // results read zero once run is low, and a run that saw it low reports nothing
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      kept <= 1'b0;
+      done <= 1'b0;
+      refused <= 1'b0;
+    end else if (!run) begin
+      kept <= 1'b0;
+      done <= 1'b0;
+      refused <= 1'b0;
+    end else begin
+      if (start) begin
+        kept <= 1'b1;
+      end
+      if (refuse) begin
+        refused <= 1'b1;
+      end
+      if (trail_end && kept) begin
+        done <= 1'b1;
+      end
+    end
+  end
+
+endmodule
+
+module acq_mbist_station
+  import acq_pkg::*;
+#(
+  parameter int WIDTH = 32
+) (
+  input  logic             clk,
+  input  logic             rst_n,
+  input  mbist_command_t   command,
+  input  logic [WIDTH-1:0] read_data,
+  output logic             bist_enable,
+  output logic             bist_write,
+  output logic             bist_read,
+  output logic [7:0]       bist_address,
+  output logic             bist_even,
+  output logic             bist_odd,
+  output logic             fail
+);
+
+  // pin registers
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      bist_enable <= 1'b0;
+      bist_write <= 1'b0;
+      bist_read <= 1'b0;
+      bist_address <= '0;
+      bist_even <= 1'b0;
+      bist_odd <= 1'b0;
+    end else begin
+      bist_enable <= command.enable;
+      bist_write <= command.write;
+      bist_read <= command.read;
+      bist_address <= command.address;
+      bist_even <= command.even;
+      bist_odd <= command.odd;
+    end
+  end
+
+  // a read word reaches the read register two cycles after the pins
+  logic [1:0] check_valid;
+  logic [1:0] check_even;
+  logic [1:0] check_odd;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      check_valid <= '0;
+      check_even <= '0;
+      check_odd <= '0;
+    end else begin
+      check_valid <= {check_valid[0], bist_read};
+      check_even <= {check_even[0], bist_even};
+      check_odd <= {check_odd[0], bist_odd};
+    end
+  end
+
+  // compare
+  logic [WIDTH/2-1:0] even_bits;
+  logic [WIDTH/2-1:0] odd_bits;
+  logic               even_wrong;
+  logic               odd_wrong;
+
+  for (genvar i = 0; i < WIDTH / 2; i++) begin : g_bit
+    assign even_bits[i] = read_data[2 * i];
+    assign odd_bits[i] = read_data[2 * i + 1];
+  end
+
+  assign even_wrong = check_even[1] ? ~&even_bits : |even_bits;
+  assign odd_wrong = check_odd[1] ? ~&odd_bits : |odd_bits;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fail <= 1'b0;
+    end else if (command.clear) begin
+      fail <= 1'b0;
+    end else if (check_valid[1] && (even_wrong || odd_wrong)) begin
+      fail <= 1'b1;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/acq_pkg.sv b/rtl/acq_pkg.sv
--- a/rtl/acq_pkg.sv	2026-12-24 15:31:06.738432251 +0000
+++ b/rtl/acq_pkg.sv	2026-12-24 15:31:06.753844230 +0000
@@ -24,4 +24,15 @@
   localparam logic [2:0] CMD_HANDOFF = 3'd4;
   localparam logic [2:0] CMD_FINISH = 3'd5;
 
+  // memory test command, as the controller registers it for the stations
+  typedef struct packed {
+    logic       clear;
+    logic       enable;
+    logic       write;
+    logic       read;
+    logic [7:0] address;
+    logic       even;
+    logic       odd;
+  } mbist_command_t;
+
 endpackage
diff -ruN a/rtl/acq_predictor.sv b/rtl/acq_predictor.sv
--- a/rtl/acq_predictor.sv	2026-12-24 15:31:06.738484505 +0000
+++ b/rtl/acq_predictor.sv	2026-12-24 15:31:06.754560413 +0000
@@ -34,7 +34,11 @@
   output logic [31:0] x_p,
   output logic [31:0] x_f,
   output logic [31:0] x_r,
-  output logic [31:0] x_t
+  output logic [31:0] x_t,
+  input  logic        mbist_busy,
+  input  logic        mbist_finish,
+  input  mbist_command_t mbist_command,
+  output logic [1:0]  mbist_fail
 );
 
   // micro-operations
@@ -923,7 +927,7 @@
 
   acq_clock_gate register_gate (
     .clk         (clk),
-    .enable      (register_write),
+    .enable      (register_write || mbist_busy),
     .test_enable (scan_en),
     .gclk        (register_clk)
   );
@@ -954,6 +958,9 @@
       restore_slot <= '0;
       restore_none <= 1'b1;
       post_handoff <= 1'b0;
+    end else if (mbist_finish) begin
+      // no restore may read a pattern left by the memory test
+      count <= '0;
     end else if (!busy && cmd_valid) begin
       case (cmd)
         CMD_INIT: begin
@@ -1008,22 +1015,49 @@
     endcase
   end
 
+  logic       low_bist_enable;
+  logic       low_bist_write;
+  logic       low_bist_read;
+  logic [7:0] low_bist_address;
+  logic       low_bist_even;
+  logic       low_bist_odd;
+  logic       high_bist_enable;
+  logic       high_bist_write;
+  logic       high_bist_read;
+  logic [7:0] high_bist_address;
+  logic       high_bist_even;
+  logic       high_bist_odd;
+
   acq_ram_1p_256x64 snapshot_low (
-    .clk     (clk),
-    .en      (snapshot_enable),
-    .we      (snapshot_write),
-    .addr    (snapshot_address),
-    .wr_data (snapshot_low_in),
-    .rd_data (snapshot_low_out)
+    .clk          (clk),
+    .rst_n        (rst_n),
+    .en           (snapshot_enable),
+    .we           (snapshot_write),
+    .addr         (snapshot_address),
+    .wr_data      (snapshot_low_in),
+    .rd_data      (snapshot_low_out),
+    .bist_enable  (low_bist_enable),
+    .bist_write   (low_bist_write),
+    .bist_read    (low_bist_read),
+    .bist_address (low_bist_address),
+    .bist_even    (low_bist_even),
+    .bist_odd     (low_bist_odd)
   );
 
   acq_ram_1p_256x64 snapshot_high (
-    .clk     (clk),
-    .en      (snapshot_enable),
-    .we      (snapshot_write),
-    .addr    (snapshot_address),
-    .wr_data (snapshot_high_in),
-    .rd_data (snapshot_high_out)
+    .clk          (clk),
+    .rst_n        (rst_n),
+    .en           (snapshot_enable),
+    .we           (snapshot_write),
+    .addr         (snapshot_address),
+    .wr_data      (snapshot_high_in),
+    .rd_data      (snapshot_high_out),
+    .bist_enable  (high_bist_enable),
+    .bist_write   (high_bist_write),
+    .bist_read    (high_bist_read),
+    .bist_address (high_bist_address),
+    .bist_even    (high_bist_even),
+    .bist_odd     (high_bist_odd)
   );
 
   // the macro access leaves no time for logic, so the outputs go straight
@@ -1041,6 +1075,39 @@
     end
   end
 
+  // memory test stations
+  acq_mbist_station #(
+    .WIDTH(64)
+  ) snapshot_low_station (
+    .clk          (clk),
+    .rst_n        (rst_n),
+    .command      (mbist_command),
+    .read_data    (capture_low),
+    .bist_enable  (low_bist_enable),
+    .bist_write   (low_bist_write),
+    .bist_read    (low_bist_read),
+    .bist_address (low_bist_address),
+    .bist_even    (low_bist_even),
+    .bist_odd     (low_bist_odd),
+    .fail         (mbist_fail[0])
+  );
+
+  acq_mbist_station #(
+    .WIDTH(64)
+  ) snapshot_high_station (
+    .clk          (clk),
+    .rst_n        (rst_n),
+    .command      (mbist_command),
+    .read_data    (capture_high),
+    .bist_enable  (high_bist_enable),
+    .bist_write   (high_bist_write),
+    .bist_read    (high_bist_read),
+    .bist_address (high_bist_address),
+    .bist_even    (high_bist_even),
+    .bist_odd     (high_bist_odd),
+    .fail         (mbist_fail[1])
+  );
+
   // seed strobe
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/acq_ram_1p_256x32.sv b/rtl/acq_ram_1p_256x32.sv
--- a/rtl/acq_ram_1p_256x32.sv	2026-12-24 15:31:06.738561904 +0000
+++ b/rtl/acq_ram_1p_256x32.sv	2026-12-24 15:31:06.753982294 +0000
@@ -1,16 +1,25 @@
 module acq_ram_1p_256x32 (
   input  logic        clk,
+  input  logic        rst_n,
   input  logic        en,
   input  logic        we,
   input  logic [7:0]  addr,
   input  logic [31:0] wr_data,
-  output logic [31:0] rd_data
+  output logic [31:0] rd_data,
+  input  logic        bist_enable,
+  input  logic        bist_write,
+  input  logic        bist_read,
+  input  logic [7:0]  bist_address,
+  input  logic        bist_even,
+  input  logic        bist_odd
 );
 
   // read enable stays low on writes so the output keeps the last read word
   logic read_enable;
+  logic bist_access;
 
   assign read_enable = en & ~we;
+  assign bist_access = bist_write | bist_read;
 
   RM_IHPSG13_1P_256x32_c2_bm_bist macro (
     .A_CLK(clk),
@@ -22,14 +31,34 @@
     .A_DLY(1'b1),
     .A_DOUT(rd_data),
     .A_BM({32{1'b1}}),
-    .A_BIST_CLK(1'b0),
-    .A_BIST_EN(1'b0),
-    .A_BIST_MEN(1'b0),
-    .A_BIST_WEN(1'b0),
-    .A_BIST_REN(1'b0),
-    .A_BIST_ADDR(8'd0),
-    .A_BIST_DIN(32'd0),
-    .A_BIST_BM(32'd0)
+    .A_BIST_CLK(clk),
+    .A_BIST_EN(bist_enable),
+    .A_BIST_MEN(bist_access),
+    .A_BIST_WEN(bist_write),
+    .A_BIST_REN(bist_read),
+    .A_BIST_ADDR(bist_address),
+    .A_BIST_DIN({16{bist_odd, bist_even}}),
+    .A_BIST_BM({32{1'b1}})
   );
 
+  // no access on either set of inputs next to a change of the test enable
+  logic enable_last;
+  logic access_last;
+  logic changed_last;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      enable_last <= 1'b0;
+      access_last <= 1'b0;
+      changed_last <= 1'b0;
+    end else begin
+      enable_last <= bist_enable;
+      access_last <= en | bist_access;
+      changed_last <= bist_enable != enable_last;
+      assert (!((bist_enable != enable_last) && (en || bist_access || access_last)));
+      assert (!(changed_last && (en || bist_access)));
+      assert (!(bist_enable && en));
+    end
+  end
+
 endmodule
diff -ruN a/rtl/acq_ram_1p_256x64.sv b/rtl/acq_ram_1p_256x64.sv
--- a/rtl/acq_ram_1p_256x64.sv	2026-12-24 15:31:06.738628171 +0000
+++ b/rtl/acq_ram_1p_256x64.sv	2026-12-24 15:31:06.754042450 +0000
@@ -1,16 +1,25 @@
 module acq_ram_1p_256x64 (
   input  logic        clk,
+  input  logic        rst_n,
   input  logic        en,
   input  logic        we,
   input  logic [7:0]  addr,
   input  logic [63:0] wr_data,
-  output logic [63:0] rd_data
+  output logic [63:0] rd_data,
+  input  logic        bist_enable,
+  input  logic        bist_write,
+  input  logic        bist_read,
+  input  logic [7:0]  bist_address,
+  input  logic        bist_even,
+  input  logic        bist_odd
 );
 
   // read enable stays low on writes so the output keeps the last read word
   logic read_enable;
+  logic bist_access;
 
   assign read_enable = en & ~we;
+  assign bist_access = bist_write | bist_read;
 
   RM_IHPSG13_1P_256x64_c2_bm_bist macro (
     .A_CLK(clk),
@@ -22,14 +31,34 @@
     .A_DLY(1'b1),
     .A_DOUT(rd_data),
     .A_BM({64{1'b1}}),
-    .A_BIST_CLK(1'b0),
-    .A_BIST_EN(1'b0),
-    .A_BIST_MEN(1'b0),
-    .A_BIST_WEN(1'b0),
-    .A_BIST_REN(1'b0),
-    .A_BIST_ADDR(8'd0),
-    .A_BIST_DIN(64'd0),
-    .A_BIST_BM(64'd0)
+    .A_BIST_CLK(clk),
+    .A_BIST_EN(bist_enable),
+    .A_BIST_MEN(bist_access),
+    .A_BIST_WEN(bist_write),
+    .A_BIST_REN(bist_read),
+    .A_BIST_ADDR(bist_address),
+    .A_BIST_DIN({32{bist_odd, bist_even}}),
+    .A_BIST_BM({64{1'b1}})
   );
 
+  // no access on either set of inputs next to a change of the test enable
+  logic enable_last;
+  logic access_last;
+  logic changed_last;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      enable_last <= 1'b0;
+      access_last <= 1'b0;
+      changed_last <= 1'b0;
+    end else begin
+      enable_last <= bist_enable;
+      access_last <= en | bist_access;
+      changed_last <= bist_enable != enable_last;
+      assert (!((bist_enable != enable_last) && (en || bist_access || access_last)));
+      assert (!(changed_last && (en || bist_access)));
+      assert (!(bist_enable && en));
+    end
+  end
+
 endmodule
diff -ruN a/rtl/acq_ram_2p_256x32.sv b/rtl/acq_ram_2p_256x32.sv
--- a/rtl/acq_ram_2p_256x32.sv	2026-12-24 15:31:06.738668888 +0000
+++ b/rtl/acq_ram_2p_256x32.sv	2026-12-24 15:31:06.754090304 +0000
@@ -1,14 +1,21 @@
 module acq_ram_2p_256x32 (
   input  logic        clk,
+  input  logic        rst_n,
   input  logic        wr_en,
   input  logic [7:0]  wr_addr,
   input  logic [31:0] wr_data,
   input  logic        rd_en,
   input  logic [7:0]  rd_addr,
-  output logic [31:0] rd_data
+  output logic [31:0] rd_data,
+  input  logic        bist_enable,
+  input  logic        bist_write,
+  input  logic        bist_read,
+  input  logic [7:0]  bist_address,
+  input  logic        bist_even,
+  input  logic        bist_odd
 );
 
-  // port a writes only, port b reads only
+  // port a writes only, port b reads only, in the test as in the function
   RM_IHPSG13_2P_256x32_c2_bm_bist macro (
     .A_CLK(clk),
     .A_MEN(wr_en),
@@ -19,14 +26,14 @@
     .A_DLY(1'b1),
     .A_DOUT(),
     .A_BM({32{1'b1}}),
-    .A_BIST_CLK(1'b0),
-    .A_BIST_EN(1'b0),
-    .A_BIST_MEN(1'b0),
-    .A_BIST_WEN(1'b0),
+    .A_BIST_CLK(clk),
+    .A_BIST_EN(bist_enable),
+    .A_BIST_MEN(bist_write),
+    .A_BIST_WEN(bist_write),
     .A_BIST_REN(1'b0),
-    .A_BIST_ADDR(8'd0),
-    .A_BIST_DIN(32'd0),
-    .A_BIST_BM(32'd0),
+    .A_BIST_ADDR(bist_address),
+    .A_BIST_DIN({16{bist_odd, bist_even}}),
+    .A_BIST_BM({32{1'b1}}),
     .B_CLK(clk),
     .B_MEN(rd_en),
     .B_WEN(1'b0),
@@ -36,14 +43,37 @@
     .B_DLY(1'b1),
     .B_DOUT(rd_data),
     .B_BM({32{1'b1}}),
-    .B_BIST_CLK(1'b0),
-    .B_BIST_EN(1'b0),
-    .B_BIST_MEN(1'b0),
+    .B_BIST_CLK(clk),
+    .B_BIST_EN(bist_enable),
+    .B_BIST_MEN(bist_read),
     .B_BIST_WEN(1'b0),
-    .B_BIST_REN(1'b0),
-    .B_BIST_ADDR(8'd0),
-    .B_BIST_DIN(32'd0),
-    .B_BIST_BM(32'd0)
+    .B_BIST_REN(bist_read),
+    .B_BIST_ADDR(bist_address),
+    .B_BIST_DIN({16{bist_odd, bist_even}}),
+    .B_BIST_BM({32{1'b1}})
   );
 
+  // no access on either set of inputs next to a change of the test enable
+  logic access;
+  logic enable_last;
+  logic access_last;
+  logic changed_last;
+
+  assign access = wr_en | rd_en | bist_write | bist_read;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      enable_last <= 1'b0;
+      access_last <= 1'b0;
+      changed_last <= 1'b0;
+    end else begin
+      enable_last <= bist_enable;
+      access_last <= access;
+      changed_last <= bist_enable != enable_last;
+      assert (!((bist_enable != enable_last) && (access || access_last)));
+      assert (!(changed_last && access));
+      assert (!(bist_enable && (wr_en || rd_en)));
+    end
+  end
+
 endmodule
diff -ruN a/rtl/acq_registers.sv b/rtl/acq_registers.sv
--- a/rtl/acq_registers.sv	2026-12-24 15:31:06.741659595 +0000
+++ b/rtl/acq_registers.sv	2026-12-24 15:31:06.754141189 +0000
@@ -35,7 +35,13 @@
   output logic [15:0]    window_shift,
   output logic [23:0]    p_init,
   output logic [95:0]    q_all,
-  output logic [95:0]    r_all
+  output logic [95:0]    r_all,
+  output logic           mbist_run,
+  output logic           mbist_rise,
+  input  logic           mbist_busy,
+  input  logic           mbist_done,
+  input  logic           mbist_refused,
+  input  logic [13:0]    mbist_fail
 );
 
   import acq_pkg::ID_VALUE;
@@ -74,12 +80,18 @@
   logic        readable;
   logic [31:0] read_value;
   logic [2:0]  bin;
+  logic [13:0] mbist_reported;
+  logic        mbist_failed;
 
   assign address = req_addr;
   assign energy_address = address[15:11] == 5'b00010;
-  assign writable = (address >= 16'h0001) & (address <= 16'h000D);
+  assign writable = ((address >= 16'h0001) & (address <= 16'h000D)) | (address == 16'h0020);
   assign bin = address[10:8];
 
+  // fail bits count once the run is done
+  assign mbist_reported = mbist_done ? mbist_fail : '0;
+  assign mbist_failed = |mbist_reported;
+
   always_comb begin
     readable = 1'b1;
     read_value = '0;
@@ -105,6 +117,8 @@
       16'h0014: read_value = x_f;
       16'h0015: read_value = x_r;
       16'h0016: read_value = x_t;
+      16'h0020: read_value = {31'd0, mbist_run};
+      16'h0021: read_value = {2'd0, mbist_reported, 12'd0, mbist_failed, mbist_refused, mbist_done, mbist_busy};
       default: readable = 1'b0;
     endcase
   end
@@ -196,6 +210,19 @@
       end
     end
   end
+
+  // memory test run bit, the control unit decides what a rise does
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      mbist_run <= 1'b0;
+      mbist_rise <= 1'b0;
+    end else begin
+      mbist_rise <= write_strobe & (address == 16'h0020) & req_wdata[0] & ~mbist_run;
+      if (write_strobe & (address == 16'h0020)) begin
+        mbist_run <= req_wdata[0];
+      end
+    end
+  end
 
   // register file
   always_ff @(posedge clk or negedge rst_n) begin
diff -ruN a/rtl/galium_acq.sv b/rtl/galium_acq.sv
--- a/rtl/galium_acq.sv	2026-12-24 15:31:06.741953380 +0000
+++ b/rtl/galium_acq.sv	2026-12-24 15:31:06.754430012 +0000
@@ -66,6 +66,31 @@
   // scan chains are stitched in the layout
   assign scan_out = '0;
 
+  // memory test
+  logic           mbist_run;
+  logic           mbist_rise;
+  logic           mbist_start;
+  logic           mbist_refuse;
+  logic           mbist_busy;
+  logic           mbist_done;
+  logic           mbist_refused;
+  logic           mbist_finish;
+  mbist_command_t mbist_command;
+  logic [13:0]    mbist_fail;
+
+  acq_mbist mbist (
+    .clk     (core_clk),
+    .rst_n   (core_reset_n),
+    .run     (mbist_run),
+    .start   (mbist_start),
+    .refuse  (mbist_refuse),
+    .busy    (mbist_busy),
+    .done    (mbist_done),
+    .refused (mbist_refused),
+    .finish  (mbist_finish),
+    .command (mbist_command)
+  );
+
   // sample path
   logic        seed_load;
   logic [31:0] seed_phase;
@@ -187,7 +212,10 @@
       .max_offset   (lane_offset[8*b +: 8]),
       .rd_ack       (lane_rd_ack[b]),
       .rd_data      (lane_rd_data[32*b +: 32]),
-      .rd_fail      (lane_rd_fail[b])
+      .rd_fail      (lane_rd_fail[b]),
+      .mbist_busy   (mbist_busy),
+      .mbist_command (mbist_command),
+      .mbist_fail   (mbist_fail[b])
     );
   end
 
@@ -278,7 +306,11 @@
     .x_p          (x_p),
     .x_f          (x_f),
     .x_r          (x_r),
-    .x_t          (x_t)
+    .x_t          (x_t),
+    .mbist_busy   (mbist_busy),
+    .mbist_finish (mbist_finish),
+    .mbist_command (mbist_command),
+    .mbist_fail   (mbist_fail[13:12])
   );
 
   // capture and replay
@@ -307,7 +339,11 @@
     .replay_tvalid (replay_tvalid),
     .replay_tlast  (replay_tlast),
     .frozen        (capture_frozen),
-    .replay_active (replay_active)
+    .replay_active (replay_active),
+    .mbist_busy    (mbist_busy),
+    .mbist_finish  (mbist_finish),
+    .mbist_command (mbist_command),
+    .mbist_fail    (mbist_fail[11:8])
   );
 
   // control
@@ -372,7 +408,11 @@
     .state_code           (state_code),
     .window_open          (window_open),
     .lost                 (lost),
-    .searches             (searches)
+    .searches             (searches),
+    .mbist_rise           (mbist_rise),
+    .mbist_busy           (mbist_busy),
+    .mbist_start          (mbist_start),
+    .mbist_refuse         (mbist_refuse)
   );
 
   // register ring, request and acknowledge cross as raw levels
@@ -421,7 +461,13 @@
     .window_shift   (window_shift),
     .p_init         (p_init),
     .q_all          (q_all),
-    .r_all          (r_all)
+    .r_all          (r_all),
+    .mbist_run      (mbist_run),
+    .mbist_rise     (mbist_rise),
+    .mbist_busy     (mbist_busy),
+    .mbist_done     (mbist_done),
+    .mbist_refused  (mbist_refused),
+    .mbist_fail     (mbist_fail)
   );
 
   acq_ring ring (
