module acq_control
  import acq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [95:0]       meas_data,
  input  logic              meas_valid,
  output logic              meas_ready,

  input  logic              raw_valid,
  input  logic [23:0]       raw_index,
  input  logic [23:0]       sample_count,
  input  logic              derot_valid,
  input  logic              derot_seeded,

  output logic              pred_cmd_valid,
  output logic [2:0]        pred_cmd,
  output logic [95:0]       pred_record,
  output logic [23:0]       pred_now_index,
  output logic [23:0]       pred_last_index,
  output logic [15:0]       pred_window_shift,
  input  logic              pred_busy,
  input  logic              pred_done,
  input  logic [23:0]       pred_centre,
  input  logic              pred_seed_load,
  input  logic [31:0]       pred_seed_phase,
  input  logic [31:0]       pred_seed_freq,
  input  logic [23:0]       pred_seed_sample,

  output logic              corr_enable,
  output logic              lane_arm,
  output logic [23:0]       lane_base,
  output logic              lane_first_header,
  output logic              lane_last_header,
  input  logic [BINS-1:0]   lane_done,
  output logic              peak_start,
  output logic [31:0]       peak_threshold,
  input  logic              peak_valid,
  input  logic [3:0]        peak_signed_bin,
  input  logic [7:0]        peak_best_offset,
  input  logic              peak_detected,

  output logic              capture_restart,
  output logic              capture_freeze_arm,
  output logic [23:0]       capture_freeze_index,
  output logic              replay_start,
  output logic              replay_truncate,
  input  logic              replay_active,

  input  logic [11:0]       frame_len,
  input  logic [1:0]        headers_m1,
  input  logic [3:0]        search_limit,
  input  logic [3:0]        timeout_frames,
  input  logic [31:0]       threshold,
  input  logic [15:0]       window_shift,

  output logic [127:0]      handoff_data,
  output logic              handoff_valid,
  output logic [3:0]        status,
  output logic [1:0]        state_code,
  output logic              window_open,
  output logic              lost,
  output logic [7:0]        searches
);

  typedef enum logic [2:0] {
    IDLE,
    TRACK,
    COAST_WAIT,
    ARM_WAIT,
    WINDOW,
    PEAK_WAIT,
    HANDOFF_WAIT
  } state_t;

  state_t state;
  state_t state_next;

  // measurement input
  logic [95:0] record_data;
  logic        record_valid;
  logic        record_locked;
  logic        transfer;
  logic        consume;
  logic        record_keep;
  logic        started;

  assign record_locked = record_data[0];
  assign transfer = meas_valid && meas_ready;
  assign record_keep = record_valid && !consume;

  // predictor command handshake
  logic       command_pending;
  logic       command_wanted;
  logic [2:0] wanted_cmd;
  logic       command_free;
  logic       request;
  logic [2:0] request_cmd;
  logic       record_issue;
  logic [2:0] record_cmd;
  logic       issue;
  logic [2:0] issue_cmd;
  logic       command_complete;
  logic       wanted_next;
  logic       pending_next;

  assign command_free = !command_pending && !pred_busy;
  assign command_complete = !command_wanted && !command_pending && !pred_busy;

  // settings of the running search
  logic [1:0]  search_headers_m1;
  logic [3:0]  search_limit_q;
  logic [1:0]  header;
  logic        last_header;

  assign last_header = header == search_headers_m1;

  // window schedule
  logic [23:0]     arm_point;
  logic            arm_behind;
  logic            arm_reached;
  logic [BINS-1:0] done_seen;
  logic [BINS-1:0] done_all;
  logic            window_end;

  assign arm_behind = 1'((raw_index - arm_point) >> 23);
  assign arm_reached = raw_valid && !arm_behind;
  assign done_all = done_seen | lane_done;
  assign window_end = &done_all;

  // missing-record timeout
  logic [15:0] timeout_limit;
  logic [15:0] timeout_count;
  logic [3:0]  timeout_frames_used;
  logic        timeout_hit;
  logic        post_handoff;

  assign timeout_frames_used = (timeout_frames == 4'd0) ? 4'd1 : timeout_frames;
  assign timeout_hit = timeout_count >= timeout_limit;

  // handoff record
  logic [31:0] handoff_phase;
  logic [31:0] handoff_freq;
  logic [23:0] handoff_sample;
  logic        handoff_loaded;
  logic        handoff_seeded;
  logic        seeded_now;
  logic        fire;

  assign seeded_now = handoff_seeded || (derot_valid && derot_seeded);
  assign fire = (state == HANDOFF_WAIT) && handoff_loaded && seeded_now && command_free && !command_wanted;

  // search decision
  logic [3:0] limit_used;
  logic       search_failed;
  logic       search_lost;

  assign limit_used = (search_limit_q == 4'd0) ? 4'd1 : search_limit_q;
  assign search_failed = (state == PEAK_WAIT) && peak_valid && !peak_detected;
  assign search_lost = search_failed && ({4'd0, searches} + 12'd1 >= {8'd0, limit_used});

  // state transitions
  logic search_begin;
  logic enter_coast;
  logic start_track;
  logic track_update;

  always_comb begin
    state_next = state;
    consume = 1'b0;
    request = 1'b0;
    request_cmd = CMD_PREDICT;
    record_issue = 1'b0;
    record_cmd = CMD_UPDATE;
    enter_coast = 1'b0;
    start_track = 1'b0;
    track_update = 1'b0;

    case (state)
      IDLE: begin
        if (record_valid && !record_locked) begin
          consume = 1'b1;
        end else if (record_valid && command_free && !command_wanted) begin
          consume = 1'b1;
          record_issue = 1'b1;
          record_cmd = CMD_INIT;
          start_track = 1'b1;
          state_next = TRACK;
        end
      end

      TRACK: begin
        if (timeout_hit) begin
          consume = record_valid;
          enter_coast = 1'b1;
        end else if (record_valid && !record_locked) begin
          consume = 1'b1;
          enter_coast = !post_handoff;
        end else if (record_valid && command_free && !command_wanted) begin
          consume = 1'b1;
          record_issue = 1'b1;
          record_cmd = CMD_UPDATE;
          track_update = 1'b1;
        end
        if (enter_coast) begin
          request = 1'b1;
          request_cmd = CMD_COAST;
          state_next = COAST_WAIT;
        end
      end

      COAST_WAIT: begin
        consume = record_valid;
        if (command_complete) begin
          state_next = ARM_WAIT;
        end
      end

      ARM_WAIT: begin
        consume = record_valid;
        if (arm_reached) begin
          state_next = WINDOW;
        end
      end

      WINDOW: begin
        consume = record_valid;
        if (window_end && last_header) begin
          state_next = PEAK_WAIT;
        end else if (window_end) begin
          request = 1'b1;
          request_cmd = CMD_PREDICT;
          state_next = COAST_WAIT;
        end
      end

      PEAK_WAIT: begin
        consume = record_valid;
        if (peak_valid && peak_detected) begin
          request = 1'b1;
          request_cmd = CMD_HANDOFF;
          state_next = HANDOFF_WAIT;
        end else if (search_lost) begin
          state_next = IDLE;
        end else if (search_failed) begin
          request = 1'b1;
          request_cmd = CMD_PREDICT;
          state_next = COAST_WAIT;
        end
      end

      HANDOFF_WAIT: begin
        consume = record_valid;
        if (fire) begin
          request = 1'b1;
          request_cmd = CMD_FINISH;
          state_next = TRACK;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // command issue
  always_comb begin
    issue = 1'b0;
    issue_cmd = record_cmd;
    wanted_next = command_wanted;
    if (record_issue) begin
      issue = 1'b1;
    end else if (command_wanted && command_free) begin
      issue = 1'b1;
      issue_cmd = wanted_cmd;
      wanted_next = 1'b0;
    end else if (request && command_free) begin
      issue = 1'b1;
      issue_cmd = request_cmd;
    end else if (request) begin
      wanted_next = 1'b1;
    end
  end

  assign search_begin = enter_coast || (search_failed && !search_lost);
  assign pending_next = issue || wanted_next || (command_pending && !pred_done);

  // measurement ready
  logic coast_next;
  logic track_next;
  logic ready_next;

  assign coast_next = (state_next != IDLE) && (state_next != TRACK);
  assign track_next = state_next == TRACK;
  assign ready_next = started && (coast_next || (!transfer && !record_keep && !(track_next && (pending_next || pred_busy))));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      meas_ready <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      started <= 1'b1;
      meas_ready <= ready_next;
      record_valid <= record_keep || transfer;
      assert (!(record_keep && transfer));
    end
  end

  // record register, loaded straight from the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_data <= '0;
    end else if (transfer) begin
      record_data <= meas_data;
    end
  end

  // predictor command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_cmd_valid <= 1'b0;
      pred_cmd <= CMD_INIT;
      command_pending <= 1'b0;
      command_wanted <= 1'b0;
      wanted_cmd <= CMD_INIT;
    end else begin
      pred_cmd_valid <= issue;
      command_pending <= issue || (command_pending && !pred_done);
      command_wanted <= wanted_next;
      if (issue) begin
        pred_cmd <= issue_cmd;
      end
      if (request && !issue) begin
        wanted_cmd <= request_cmd;
      end
      assert (!(request && command_wanted));
    end
  end

  // state and search bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      post_handoff <= 1'b0;
      lost <= 1'b0;
      searches <= '0;
      header <= '0;
      search_headers_m1 <= '0;
      search_limit_q <= '0;
      peak_threshold <= '0;
      pred_window_shift <= '0;
      pred_now_index <= '0;
    end else begin
      state <= state_next;

      if (start_track) begin
        lost <= 1'b0;
      end else if (search_lost) begin
        lost <= 1'b1;
      end

      if (fire) begin
        post_handoff <= 1'b1;
      end else if (track_update || enter_coast) begin
        post_handoff <= 1'b0;
      end

      if (enter_coast) begin
        pred_now_index <= sample_count;
        searches <= '0;
        search_limit_q <= search_limit;
      end else if ((state == PEAK_WAIT) && peak_valid) begin
        searches <= searches + 8'd1;
      end

      // search settings hold from a search's start to its end
      if (search_begin) begin
        header <= '0;
        search_headers_m1 <= headers_m1;
        peak_threshold <= threshold;
      end else if ((state == WINDOW) && window_end && !last_header) begin
        header <= header + 2'd1;
      end

      if (state == IDLE || state == TRACK || search_begin) begin
        pred_window_shift <= window_shift;
      end
    end
  end

  // window arming
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_point <= '0;
      lane_base <= '0;
      capture_freeze_index <= '0;
      lane_arm <= 1'b0;
      lane_first_header <= 1'b0;
      lane_last_header <= 1'b0;
      capture_freeze_arm <= 1'b0;
      corr_enable <= 1'b0;
      window_open <= 1'b0;
      done_seen <= '0;
      peak_start <= 1'b0;
    end else begin
      lane_arm <= 1'b0;
      capture_freeze_arm <= 1'b0;
      peak_start <= 1'b0;

      if ((state == COAST_WAIT) && command_complete) begin
        arm_point <= pred_centre - 24'd256;
        lane_base <= pred_centre - 24'd1;
        capture_freeze_index <= pred_centre + 24'd254;
      end

      if ((state == ARM_WAIT) && arm_reached) begin
        lane_arm <= 1'b1;
        lane_first_header <= header == 2'd0;
        lane_last_header <= last_header;
        capture_freeze_arm <= last_header;
        corr_enable <= 1'b1;
        window_open <= 1'b1;
        done_seen <= '0;
      end else if (state == WINDOW) begin
        done_seen <= done_all;
        if (window_end) begin
          corr_enable <= 1'b0;
          window_open <= 1'b0;
          peak_start <= last_header;
        end
      end
    end
  end

  // the predictor reads the record while meas_ready is low
  assign pred_record = record_data;
  assign pred_last_index = capture_freeze_index;

  // capture and replay control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_restart <= 1'b0;
      replay_truncate <= 1'b0;
      replay_start <= 1'b0;
    end else begin
      capture_restart <= enter_coast || search_failed;
      replay_truncate <= enter_coast && replay_active;
      replay_start <= fire;
    end
  end

  // handoff seed and record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handoff_phase <= '0;
      handoff_freq <= '0;
      handoff_sample <= '0;
      handoff_loaded <= 1'b0;
      handoff_seeded <= 1'b0;
      handoff_data <= '0;
      handoff_valid <= 1'b0;
    end else begin
      handoff_valid <= fire;

      if (state != HANDOFF_WAIT) begin
        handoff_loaded <= 1'b0;
        handoff_seeded <= 1'b0;
      end else begin
        if (pred_seed_load) begin
          handoff_phase <= pred_seed_phase;
          handoff_freq <= pred_seed_freq;
          handoff_sample <= pred_seed_sample;
          handoff_loaded <= 1'b1;
        end
        if (handoff_loaded && derot_valid && derot_seeded) begin
          handoff_seeded <= 1'b1;
        end
      end

      if (fire) begin
        handoff_data <= {handoff_phase, handoff_freq, handoff_sample, peak_best_offset, peak_signed_bin, 24'd0, search_headers_m1, 2'd0};
      end
    end
  end

  // missing-record timeout
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_limit <= 16'hffff;
      timeout_count <= '0;
    end else begin
      timeout_limit <= {4'd0, frame_len} * {12'd0, timeout_frames_used};
      if (start_track || track_update || fire) begin
        timeout_count <= '0;
      end else if ((state == TRACK) && raw_valid && !timeout_hit) begin
        timeout_count <= timeout_count + 16'd1;
      end
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
      state_code <= '0;
    end else begin
      status[0] <= state == TRACK;
      status[1] <= (state != IDLE) && (state != TRACK);
      status[2] <= window_open;
      status[3] <= lost;
      if (state == IDLE) begin
        state_code <= 2'd0;
      end else if (state == TRACK) begin
        state_code <= 2'd1;
      end else begin
        state_code <= 2'd2;
      end
    end
  end

endmodule
