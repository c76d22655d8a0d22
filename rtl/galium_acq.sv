module galium_acq
  import acq_pkg::*;
(
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out,

  input  logic [7:0]   sample_i,
  input  logic [7:0]   sample_q,
  input  logic         sample_valid,

  input  logic [95:0]  meas_data,
  input  logic         meas_valid,
  output logic         meas_ready,

  output logic [15:0]  replay_tdata,
  output logic         replay_tvalid,
  output logic         replay_tlast,
  input  logic         replay_tready,

  output logic [127:0] handoff_data,
  output logic         handoff_valid,
  output logic [3:0]   status,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid
);

  // resets
  logic core_reset_n;
  logic ring_reset_n;
  logic core_in_reset;

  acq_reset_sync core_reset (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  acq_reset_sync ring_reset (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_reset_n)
  );

  // the flag crosses into ring_clk, so it leaves from a flop
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // sample path
  logic        seed_load;
  logic [31:0] seed_phase;
  logic [31:0] seed_freq;
  logic [31:0] seed_rate;
  logic [23:0] seed_sample;
  logic        raw_valid;
  logic [7:0]  raw_i;
  logic [7:0]  raw_q;
  logic [23:0] raw_index;
  logic [23:0] sample_count;
  logic        derot_valid;
  logic [7:0]  derot_i;
  logic [7:0]  derot_q;
  logic [23:0] derot_index;
  logic        derot_seeded;

  acq_nco nco (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_valid (sample_valid),
    .seed_load    (seed_load),
    .seed_phase   (seed_phase),
    .seed_freq    (seed_freq),
    .seed_rate    (seed_rate),
    .seed_sample  (seed_sample),
    .raw_valid    (raw_valid),
    .raw_i        (raw_i),
    .raw_q        (raw_q),
    .raw_index    (raw_index),
    .sample_count (sample_count),
    .derot_valid  (derot_valid),
    .derot_i      (derot_i),
    .derot_q      (derot_q),
    .derot_index  (derot_index),
    .derot_seeded (derot_seeded)
  );

  // search datapath
  logic                corr_enable;
  logic                segment_valid;
  logic [23:0]         segment_index;
  logic [8*11-1:0]     segment_re;
  logic [8*11-1:0]     segment_im;
  logic                bin_valid;
  logic [23:0]         bin_index;
  logic [8*15-1:0]     bin_re;
  logic [8*15-1:0]     bin_im;

  acq_correlator correlator (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .enable    (corr_enable),
    .in_valid  (derot_valid),
    .in_i      (derot_i),
    .in_q      (derot_q),
    .in_index  (derot_index),
    .out_valid (segment_valid),
    .out_index (segment_index),
    .seg_re    (segment_re),
    .seg_im    (segment_im)
  );

  acq_dft dft (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .enable    (corr_enable),
    .in_valid  (segment_valid),
    .in_index  (segment_index),
    .seg_re    (segment_re),
    .seg_im    (segment_im),
    .out_valid (bin_valid),
    .out_index (bin_index),
    .bin_re    (bin_re),
    .bin_im    (bin_im)
  );

  // bin lanes
  logic                lane_arm;
  logic [23:0]         lane_base;
  logic                lane_first_header;
  logic                lane_last_header;
  logic [BINS-1:0]     lane_busy;
  logic [BINS-1:0]     lane_done;
  logic [BINS*32-1:0]  lane_max;
  logic [BINS*8-1:0]   lane_offset;
  logic [BINS-1:0]     lane_rd_req;
  logic [7:0]          lane_rd_addr;
  logic [BINS-1:0]     lane_rd_ack;
  logic [BINS*32-1:0]  lane_rd_data;
  logic [BINS-1:0]     lane_rd_fail;

  for (genvar b = 0; b < BINS; b++) begin : lane
    acq_bin_lane #(
      .BIN (b)
    ) unit (
      .clk          (core_clk),
      .rst_n        (core_reset_n),
      .scan_en      (scan_en),
      .in_valid     (bin_valid),
      .in_index     (bin_index),
      .in_re        (bin_re[15*b +: 15]),
      .in_im        (bin_im[15*b +: 15]),
      .arm          (lane_arm),
      .base         (lane_base),
      .first_header (lane_first_header),
      .last_header  (lane_last_header),
      .rd_req       (lane_rd_req[b]),
      .rd_addr      (lane_rd_addr),
      .busy         (lane_busy[b]),
      .done         (lane_done[b]),
      .max_energy   (lane_max[32*b +: 32]),
      .max_offset   (lane_offset[8*b +: 8]),
      .rd_ack       (lane_rd_ack[b]),
      .rd_data      (lane_rd_data[32*b +: 32]),
      .rd_fail      (lane_rd_fail[b])
    );
  end

  // peak
  logic        peak_start;
  logic [31:0] peak_threshold;
  logic        peak_valid;
  logic [2:0]  peak_best_bin;
  logic [3:0]  peak_signed_bin;
  logic [7:0]  peak_best_offset;
  logic [31:0] peak_best_energy;
  logic        peak_detected;

  acq_peak peak (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .start       (peak_start),
    .lane_max    (lane_max),
    .lane_offset (lane_offset),
    .threshold   (peak_threshold),
    .valid       (peak_valid),
    .best_bin    (peak_best_bin),
    .signed_bin  (peak_signed_bin),
    .best_offset (peak_best_offset),
    .best_energy (peak_best_energy),
    .detected    (peak_detected)
  );

  // register file settings
  logic [11:0] frame_len;
  logic [1:0]  headers_m1;
  logic [3:0]  search_limit;
  logic [5:0]  lookback;
  logic [3:0]  timeout_frames;
  logic [3:0]  rate_shift;
  logic [31:0] threshold;
  logic [15:0] window_shift;
  logic [23:0] p_init;
  logic [95:0] q_all;
  logic [95:0] r_all;

  // predictor
  logic        pred_cmd_valid;
  logic [2:0]  pred_cmd;
  logic [95:0] pred_record;
  logic [23:0] pred_now_index;
  logic [23:0] pred_last_index;
  logic [15:0] pred_window_shift;
  logic        pred_busy;
  logic        pred_done;
  logic [23:0] pred_centre;
  logic [31:0] x_p;
  logic [31:0] x_f;
  logic [31:0] x_r;
  logic [31:0] x_t;

  acq_predictor predictor (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .cmd_valid    (pred_cmd_valid),
    .cmd          (pred_cmd),
    .record       (pred_record),
    .now_index    (pred_now_index),
    .signed_bin   (peak_signed_bin),
    .peak_offset  (peak_best_offset),
    .last_index   (pred_last_index),
    .frame_len    (frame_len),
    .p_init       (p_init),
    .q_all        (q_all),
    .r_all        (r_all),
    .rate_shift   (rate_shift),
    .lookback     (lookback),
    .window_shift (pred_window_shift),
    .busy         (pred_busy),
    .done         (pred_done),
    .centre       (pred_centre),
    .seed_load    (seed_load),
    .seed_phase   (seed_phase),
    .seed_freq    (seed_freq),
    .seed_rate    (seed_rate),
    .seed_sample  (seed_sample),
    .x_p          (x_p),
    .x_f          (x_f),
    .x_r          (x_r),
    .x_t          (x_t)
  );

  // capture and replay
  logic        capture_restart;
  logic        capture_freeze_arm;
  logic [23:0] capture_freeze_index;
  logic        replay_start;
  logic        replay_truncate;
  logic        capture_frozen;
  logic        replay_active;

  acq_capture capture (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .raw_valid     (raw_valid),
    .raw_i         (raw_i),
    .raw_q         (raw_q),
    .raw_index     (raw_index),
    .restart       (capture_restart),
    .freeze_arm    (capture_freeze_arm),
    .freeze_index  (capture_freeze_index),
    .replay_start  (replay_start),
    .truncate      (replay_truncate),
    .replay_tready (replay_tready),
    .replay_tdata  (replay_tdata),
    .replay_tvalid (replay_tvalid),
    .replay_tlast  (replay_tlast),
    .frozen        (capture_frozen),
    .replay_active (replay_active)
  );

  // control
  logic [1:0]  state_code;
  logic        window_open;
  logic        lost;
  logic [7:0]  searches;

  acq_control control (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .meas_data            (meas_data),
    .meas_valid           (meas_valid),
    .meas_ready           (meas_ready),
    .raw_valid            (raw_valid),
    .raw_index            (raw_index),
    .sample_count         (sample_count),
    .derot_valid          (derot_valid),
    .derot_seeded         (derot_seeded),
    .pred_cmd_valid       (pred_cmd_valid),
    .pred_cmd             (pred_cmd),
    .pred_record          (pred_record),
    .pred_now_index       (pred_now_index),
    .pred_last_index      (pred_last_index),
    .pred_window_shift    (pred_window_shift),
    .pred_busy            (pred_busy),
    .pred_done            (pred_done),
    .pred_centre          (pred_centre),
    .pred_seed_load       (seed_load),
    .pred_seed_phase      (seed_phase),
    .pred_seed_freq       (seed_freq),
    .pred_seed_sample     (seed_sample),
    .corr_enable          (corr_enable),
    .lane_arm             (lane_arm),
    .lane_base            (lane_base),
    .lane_first_header    (lane_first_header),
    .lane_last_header     (lane_last_header),
    .lane_done            (lane_done),
    .peak_start           (peak_start),
    .peak_threshold       (peak_threshold),
    .peak_valid           (peak_valid),
    .peak_signed_bin      (peak_signed_bin),
    .peak_best_offset     (peak_best_offset),
    .peak_detected        (peak_detected),
    .capture_restart      (capture_restart),
    .capture_freeze_arm   (capture_freeze_arm),
    .capture_freeze_index (capture_freeze_index),
    .replay_start         (replay_start),
    .replay_truncate      (replay_truncate),
    .replay_active        (replay_active),
    .frame_len            (frame_len),
    .headers_m1           (headers_m1),
    .search_limit         (search_limit),
    .timeout_frames       (timeout_frames),
    .threshold            (threshold),
    .window_shift         (window_shift),
    .handoff_data         (handoff_data),
    .handoff_valid        (handoff_valid),
    .status               (status),
    .state_code           (state_code),
    .window_open          (window_open),
    .lost                 (lost),
    .searches             (searches)
  );

  // register ring, request and acknowledge cross as raw levels
  logic        ring_req;
  logic [15:0] ring_req_addr;
  logic [31:0] ring_req_wdata;
  logic        ring_req_write;
  logic        core_ack;
  logic [31:0] core_rsp_data;
  logic [7:0]  core_rsp_status;

  acq_registers registers (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .req_sync       (ring_req),
    .req_addr       (ring_req_addr),
    .req_wdata      (ring_req_wdata),
    .req_write      (ring_req_write),
    .state          (state_code),
    .window         (window_open),
    .lost           (lost),
    .searches       (searches),
    .peak_offset    (peak_best_offset),
    .peak_bin       (peak_signed_bin),
    .peak_detected  (peak_detected),
    .peak_energy    (peak_best_energy),
    .x_p            (x_p),
    .x_f            (x_f),
    .x_r            (x_r),
    .x_t            (x_t),
    .lane_rd_req    (lane_rd_req),
    .lane_rd_addr   (lane_rd_addr),
    .lane_rd_ack    (lane_rd_ack),
    .lane_rd_data   (lane_rd_data),
    .lane_rd_fail   (lane_rd_fail),
    .ack            (core_ack),
    .rsp_data       (core_rsp_data),
    .rsp_status     (core_rsp_status),
    .frame_len      (frame_len),
    .headers_m1     (headers_m1),
    .search_limit   (search_limit),
    .lookback       (lookback),
    .timeout_frames (timeout_frames),
    .rate_shift     (rate_shift),
    .threshold      (threshold),
    .window_shift   (window_shift),
    .p_init         (p_init),
    .q_all          (q_all),
    .r_all          (r_all)
  );

  acq_ring ring (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_reset_n),
    .ring_in_data       (ring_in_data),
    .ring_in_valid      (ring_in_valid),
    .ack_sync           (core_ack),
    .rsp_data           (core_rsp_data),
    .rsp_status         (core_rsp_status),
    .core_in_reset_sync (core_in_reset),
    .ring_out_data      (ring_out_data),
    .ring_out_valid     (ring_out_valid),
    .req                (ring_req),
    .req_addr           (ring_req_addr),
    .req_wdata          (ring_req_wdata),
    .req_write          (ring_req_write)
  );

  // checks
  logic        derotated_since_seed;
  logic [23:0] loaded_seed_sample;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      derotated_since_seed <= 1'b0;
    end else if (seed_load) begin
      derotated_since_seed <= 1'b0;
    end else if (derot_valid && derot_seeded) begin
      derotated_since_seed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      loaded_seed_sample <= '0;
    end else if (seed_load) begin
      loaded_seed_sample <= seed_sample;
    end
  end

  handoff_after_reseed : assert property (@(posedge core_clk) disable iff (core_in_reset) !handoff_valid || derotated_since_seed);

  seed_on_time : assert property (@(posedge core_clk) disable iff (core_in_reset) !(derot_valid && derot_seeded) || derot_index == loaded_seed_sample);

  no_record_in_reset : assert property (@(posedge core_clk) !core_in_reset || !(meas_valid && meas_ready));

  arm_lanes_idle : assert property (@(posedge core_clk) disable iff (core_in_reset) !lane_arm || lane_busy == '0);

  replay_from_frozen : assert property (@(posedge core_clk) disable iff (core_in_reset) !replay_start || capture_frozen);

  peak_bin_agrees : assert property (@(posedge core_clk) disable iff (core_in_reset) !peak_valid || peak_signed_bin[2:0] == peak_best_bin);

endmodule
