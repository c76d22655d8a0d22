package acq_model_pkg;

  localparam int EV_TRACK = 1;
  localparam int EV_COAST = 2;
  localparam int EV_LOST = 3;
  localparam int EV_HANDOFF = 4;

  localparam int ST_IDLE = 0;
  localparam int ST_TRACK = 1;
  localparam int ST_COAST = 2;

  localparam int ACCESS_OK = 0;
  localparam int ACCESS_FAILED = 1;
  localparam int ACCESS_BAD = 2;

  localparam int BINS = 8;
  localparam int OFFSETS = 256;
  localparam int SNAPSHOT_SLOTS = 64;
  localparam int CAPTURE_SAMPLES = 2048;
  localparam logic [127:0] HEADER = 128'h3d9c2ee15afbd02461e44c4313c12036;
  localparam logic [31:0] ID_VALUE = 32'h6A1C_0100;
  localparam int HANDOFF_SEED_DELAY = 64;
  localparam int COAST_LEAD = 2048;
  localparam int DEROTATOR_LATENCY = 4;

  localparam int unsigned INDEX_MASK = 32'h00FF_FFFF;
  localparam int unsigned INDEX_HALF = 32'h0080_0000;
  localparam longint unsigned P_MAX = 64'h00FF_FFFF;

  localparam int unsigned ADDR_ID = 32'h0000;
  localparam int unsigned ADDR_FRAME_LEN = 32'h0001;
  localparam int unsigned ADDR_SEARCH = 32'h0002;
  localparam int unsigned ADDR_THRESHOLD = 32'h0003;
  localparam int unsigned ADDR_WINDOW_SHIFT = 32'h0004;
  localparam int unsigned ADDR_P_INIT = 32'h0005;
  localparam int unsigned ADDR_Q_P = 32'h0006;
  localparam int unsigned ADDR_R_P = 32'h000A;
  localparam int unsigned ADDR_STATUS = 32'h0010;
  localparam int unsigned ADDR_PEAK = 32'h0011;
  localparam int unsigned ADDR_PEAK_ENERGY = 32'h0012;
  localparam int unsigned ADDR_X_P = 32'h0013;
  localparam int unsigned ADDR_ENERGY = 32'h1000;
  localparam int unsigned ADDR_ENERGY_END = 32'h17FF;

  localparam logic [31:0] FRAME_LEN_RESET = 32'd4000;
  localparam logic [31:0] FRAME_LEN_MASK = 32'h0000_0FFF;
  localparam logic [31:0] SEARCH_RESET = 32'h00C3_0410;
  localparam logic [31:0] SEARCH_MASK = 32'h00FF_3FF3;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0010_0000;
  localparam logic [31:0] P_INIT_RESET = 32'h0010_0000;
  localparam logic [31:0] Q_RESET = 32'h0000_1000;
  localparam logic [31:0] R_RESET = 32'h0010_0000;
  localparam logic [31:0] WORD24_MASK = 32'h00FF_FFFF;

  typedef struct {
    logic [127:0] data;
    int unsigned last_index_abs;
  } acq_handoff_t;

  typedef struct {
    logic [15:0] beats[$];
  } acq_replay_t;

  typedef struct {
    int kind;
    int unsigned at_sample;
  } acq_event_t;

  function automatic longint signed32(bit [31:0] value);
    return longint'($signed(value));
  endfunction

  function automatic int signed24(int unsigned value);
    return int'(value << 8) >>> 8;
  endfunction

  function automatic bit reached(int unsigned index, int unsigned point);
    return ((index - point) & INDEX_MASK) < INDEX_HALF;
  endfunction

  function automatic int clamp127(int value);
    if (value > 127) return 127;
    if (value < -127) return -127;
    return value;
  endfunction

  function automatic int round_away(real value);
    if (value >= 0.0) return int'($floor(value + 0.5));
    return -int'($floor(-value + 0.5));
  endfunction

  function automatic bit [31:0] gain(bit [23:0] p, bit [23:0] r);
    longint unsigned sum;
    longint unsigned quotient;
    sum = longint'(p) + longint'(r);
    if (sum == 0) return 0;
    quotient = (longint'(p) << 24) / sum;
    if (quotient > P_MAX) quotient = P_MAX;
    return 32'(quotient);
  endfunction

  function automatic bit [31:0] apply_gain(bit [31:0] k, bit [31:0] error, int shift);
    longint product;
    product = longint'(k) * signed32(error);
    return 32'(product >>> shift);
  endfunction

  function automatic bit [23:0] shrink(bit [23:0] p, bit [31:0] k);
    return p - 24'((longint'(k) * longint'(p)) >> 24);
  endfunction

  function automatic bit [23:0] grow(bit [23:0] p, bit [23:0] q);
    longint unsigned sum;
    sum = longint'(p) + longint'(q);
    if (sum > P_MAX) sum = P_MAX;
    return 24'(sum);
  endfunction

  class acq_model;

    acq_handoff_t handoff_q[$];
    acq_replay_t replay_q[$];
    acq_event_t event_q[$];

    int cos_table[256];
    int sin_table[256];
    int symbol[64];

    bit [31:0] reg_frame_len;
    bit [31:0] reg_search;
    bit [31:0] reg_threshold;
    bit [31:0] reg_window_shift;
    bit [31:0] reg_p_init;
    bit [31:0] reg_q[4];
    bit [31:0] reg_r[4];

    int unsigned sample_abs;
    int unsigned sample_index;

    bit [31:0] phase_acc;
    bit [47:0] freq_acc;
    bit [31:0] rate_acc;
    bit seed_pending;
    bit [31:0] seed_phase;
    bit [31:0] seed_freq;
    bit [31:0] seed_rate;
    int unsigned seed_sample;

    int history_i[128];
    int history_q[128];

    bit [31:0] energy[BINS][OFFSETS];
    bit [31:0] lane_max[BINS];
    int lane_offset[BINS];

    bit [7:0] peak_offset;
    bit [3:0] peak_bin;
    bit peak_detected;
    bit [31:0] peak_energy;

    bit [31:0] x_p;
    bit [31:0] x_f;
    bit [31:0] x_r;
    bit [31:0] x_t;
    bit [23:0] p_p;
    bit [23:0] p_f;
    bit [23:0] p_r;
    bit [23:0] p_t;
    bit [31:0] frame;

    bit [31:0] snap_x[SNAPSHOT_SLOTS][4];
    bit [23:0] snap_p[SNAPSHOT_SLOTS][4];
    bit [31:0] snap_frame[SNAPSHOT_SLOTS];
    int snap_count;
    int wr_ptr;
    int restore_slot;
    bit post_handoff;

    int state;
    bit lost;
    int unsigned timeout_count;
    int timeout_hold;
    int coast_limit;
    int searches_done;
    int search_headers;
    bit [31:0] search_threshold;
    bit [15:0] search_shift;
    int header_index;
    bit arm_pending;
    bit window_open;
    int unsigned arm_point;
    int unsigned window_centre;
    int unsigned window_base;

    bit [31:0] handoff_k_f;
    bit [31:0] handoff_k_r;
    bit [31:0] handoff_k_t;
    bit finish_pending;
    int unsigned finish_sample;
    bit [127:0] handoff_data;

    bit [15:0] capture[CAPTURE_SAMPLES];
    int capture_pos;
    int capture_count;
    bit frozen;
    bit freeze_armed;
    int unsigned freeze_index;
    bit replay_active;
    int replay_left;

    function new();
      real angle;
      for (int k = 0; k < 256; k++) begin
        angle = 2.0 * 3.14159265358979323846 * real'(k) / 256.0;
        cos_table[k] = round_away(127.0 * $cos(angle));
        sin_table[k] = round_away(127.0 * $sin(angle));
      end
      for (int m = 0; m < 64; m++) symbol[m] = int'(HEADER[2*m +: 2]);
      foreach (energy[b, o]) energy[b][o] = 0;
      foreach (capture[k]) capture[k] = 0;
      foreach (snap_frame[k]) snap_frame[k] = 0;
      reset_core();
    endfunction

    function void reset_core();
      reg_frame_len = FRAME_LEN_RESET & FRAME_LEN_MASK;
      reg_search = SEARCH_RESET;
      reg_threshold = THRESHOLD_RESET;
      reg_window_shift = 0;
      reg_p_init = P_INIT_RESET;
      for (int k = 0; k < 4; k++) begin
        reg_q[k] = Q_RESET;
        reg_r[k] = R_RESET;
      end

      sample_abs = 0;
      sample_index = 0;

      phase_acc = 0;
      freq_acc = 0;
      rate_acc = 0;
      seed_pending = 0;
      seed_phase = 0;
      seed_freq = 0;
      seed_rate = 0;
      seed_sample = 0;
      foreach (history_i[k]) begin
        history_i[k] = 0;
        history_q[k] = 0;
      end

      foreach (lane_max[b]) begin
        lane_max[b] = 0;
        lane_offset[b] = 0;
      end
      peak_offset = 0;
      peak_bin = 0;
      peak_detected = 0;
      peak_energy = 0;

      x_p = 0;
      x_f = 0;
      x_r = 0;
      x_t = 0;
      p_p = 0;
      p_f = 0;
      p_r = 0;
      p_t = 0;
      frame = 0;
      snap_count = 0;
      wr_ptr = 0;
      restore_slot = -1;
      post_handoff = 0;

      state = ST_IDLE;
      lost = 0;
      timeout_count = 0;
      timeout_hold = 0;
      coast_limit = 1;
      searches_done = 0;
      search_headers = 1;
      search_threshold = 0;
      search_shift = 0;
      header_index = 0;
      arm_pending = 0;
      window_open = 0;
      arm_point = 0;
      window_centre = 0;
      window_base = 0;

      handoff_k_f = 0;
      handoff_k_r = 0;
      handoff_k_t = 0;
      finish_pending = 0;
      finish_sample = 0;
      handoff_data = 0;

      capture_pos = 0;
      capture_count = 0;
      frozen = 0;
      freeze_armed = 0;
      freeze_index = 0;
      replay_active = 0;
      replay_left = 0;
    endfunction

    // settings

    function int frame_len();
      int value;
      value = int'(reg_frame_len[11:0]);
      return (value < 2048) ? 2048 : value;
    endfunction

    function int headers_setting();
      return int'(reg_search[1:0]) + 1;
    endfunction

    function int search_limit_setting();
      return (reg_search[7:4] == 0) ? 1 : int'(reg_search[7:4]);
    endfunction

    function int lookback_setting();
      return int'(reg_search[13:8]);
    endfunction

    function int timeout_frames_setting();
      return (reg_search[19:16] == 0) ? 1 : int'(reg_search[19:16]);
    endfunction

    function int rate_shift_setting();
      return int'(reg_search[23:20]);
    endfunction

    // register access

    function bit energy_address(int unsigned addr);
      return addr >= ADDR_ENERGY && addr <= ADDR_ENERGY_END;
    endfunction

    function bit writable(int unsigned addr);
      return (addr >= ADDR_FRAME_LEN && addr <= 32'h000D);
    endfunction

    function bit readable(int unsigned addr);
      if (addr <= 32'h000D) return 1;
      if (addr >= ADDR_STATUS && addr <= 32'h0016) return 1;
      return energy_address(addr);
    endfunction

    function int access_status(int unsigned addr, bit write);
      if (write) return writable(addr) ? ACCESS_OK : ACCESS_BAD;
      if (!readable(addr)) return ACCESS_BAD;
      if (read_fails(addr)) return ACCESS_FAILED;
      return ACCESS_OK;
    endfunction

    function void write_reg(int unsigned addr, logic [31:0] data);
      bit [31:0] value;
      value = data;
      case (addr)
        ADDR_FRAME_LEN: reg_frame_len = value & FRAME_LEN_MASK;
        ADDR_SEARCH: reg_search = value & SEARCH_MASK;
        ADDR_THRESHOLD: reg_threshold = value;
        ADDR_WINDOW_SHIFT: reg_window_shift = {22'd0, value[9:0]} | (value[9] ? 32'h0000_FC00 : 32'h0);
        ADDR_P_INIT: reg_p_init = value & WORD24_MASK;
        default: begin
          if (addr >= ADDR_Q_P && addr < ADDR_Q_P + 4) reg_q[addr - ADDR_Q_P] = value & WORD24_MASK;
          if (addr >= ADDR_R_P && addr < ADDR_R_P + 4) reg_r[addr - ADDR_R_P] = value & WORD24_MASK;
        end
      endcase
    endfunction

    function logic [31:0] read_reg(int unsigned addr);
      bit [31:0] value;
      value = 0;
      if (energy_address(addr)) return energy[addr[10:8]][addr[7:0]];
      case (addr)
        ADDR_ID: value = ID_VALUE;
        ADDR_FRAME_LEN: value = reg_frame_len;
        ADDR_SEARCH: value = reg_search;
        ADDR_THRESHOLD: value = reg_threshold;
        ADDR_WINDOW_SHIFT: value = reg_window_shift;
        ADDR_P_INIT: value = reg_p_init;
        ADDR_STATUS: begin
          value[1:0] = 2'(state);
          value[2] = window_open;
          value[3] = lost;
          value[15:8] = 8'(searches_done);
        end
        ADDR_PEAK: begin
          value[7:0] = peak_offset;
          value[11:8] = peak_bin;
          value[16] = peak_detected;
        end
        ADDR_PEAK_ENERGY: value = peak_energy;
        ADDR_X_P: value = x_p;
        ADDR_X_P + 1: value = x_f;
        ADDR_X_P + 2: value = x_r;
        ADDR_X_P + 3: value = x_t;
        default: begin
          if (addr >= ADDR_Q_P && addr < ADDR_Q_P + 4) value = reg_q[addr - ADDR_Q_P];
          if (addr >= ADDR_R_P && addr < ADDR_R_P + 4) value = reg_r[addr - ADDR_R_P];
        end
      endcase
      return value;
    endfunction

    function bit read_fails(int unsigned addr);
      return energy_address(addr) && window_open;
    endfunction

    function logic [3:0] status();
      return {lost, window_open, state == ST_COAST, state == ST_TRACK};
    endfunction

    // predictor

    function int unsigned header_start();
      return ((x_t + 32'd128) >> 8) & INDEX_MASK;
    endfunction

    function int unsigned centre_of(bit [15:0] shift);
      return (header_start() + int'($signed(shift))) & INDEX_MASK;
    endfunction

    function void extrapolate(longint distance, output bit [31:0] phase, output bit [31:0] freq);
      longint half_square;
      logic signed [127:0] rate_term;
      half_square = (distance * (distance - 1)) >>> 1;
      rate_term = 128'(signed32(x_r)) * 128'(half_square);
      rate_term = rate_term >>> 16;
      phase = x_p + 32'(signed32(x_f) * distance) + 32'(rate_term);
      freq = x_f + 32'((signed32(x_r) * distance) >>> 16);
    endfunction

    function void predict();
      bit [31:0] phase;
      bit [31:0] freq;
      int length;
      length = frame_len();
      extrapolate(longint'(length), phase, freq);
      x_p = phase;
      x_f = freq;
      x_t = x_t + (32'(length) << 8);
      p_p = grow(p_p, reg_q[0][23:0]);
      p_f = grow(p_f, reg_q[1][23:0]);
      p_r = grow(p_r, reg_q[2][23:0]);
      p_t = grow(p_t, reg_q[3][23:0]);
      frame = frame + 1;
    endfunction

    function void load_seed(bit [31:0] phase, bit [31:0] freq, int unsigned point);
      seed_pending = 1;
      seed_phase = phase;
      seed_freq = freq;
      seed_rate = x_r;
      seed_sample = point & INDEX_MASK;
    endfunction

    function void seed_frame(bit [15:0] shift);
      bit [31:0] phase;
      bit [31:0] freq;
      int distance;
      distance = int'($signed(shift)) - 256;
      extrapolate(longint'(distance), phase, freq);
      load_seed(phase, freq, header_start() + distance);
    endfunction

    function void write_snapshot();
      snap_x[wr_ptr][0] = x_p;
      snap_x[wr_ptr][1] = x_f;
      snap_x[wr_ptr][2] = x_r;
      snap_x[wr_ptr][3] = x_t;
      snap_p[wr_ptr][0] = p_p;
      snap_p[wr_ptr][1] = p_f;
      snap_p[wr_ptr][2] = p_r;
      snap_p[wr_ptr][3] = p_t;
      snap_frame[wr_ptr] = frame;
      wr_ptr = (wr_ptr + 1) % SNAPSHOT_SLOTS;
      if (snap_count < 63) snap_count++;
    endfunction

    function void restore_snapshot(int slot);
      x_p = snap_x[slot][0];
      x_f = snap_x[slot][1];
      x_r = snap_x[slot][2];
      x_t = snap_x[slot][3];
      p_p = snap_p[slot][0];
      p_f = snap_p[slot][1];
      p_r = snap_p[slot][2];
      p_t = snap_p[slot][3];
      frame = snap_frame[slot];
    endfunction

    function void predictor_init(bit [95:0] record);
      x_p = {record[31:8], 8'h00};
      x_f = record[63:32];
      x_r = 0;
      x_t = record[95:64];
      p_p = reg_p_init[23:0];
      p_f = reg_p_init[23:0];
      p_r = reg_p_init[23:0];
      p_t = reg_p_init[23:0];
      frame = 0;
      snap_count = 0;
      write_snapshot();
      predict();
      seed_frame(reg_window_shift[15:0]);
    endfunction

    function void predictor_update(bit [95:0] record);
      bit [31:0] error_p;
      bit [31:0] error_f;
      bit [31:0] error_t;
      bit [31:0] k_p;
      bit [31:0] k_f;
      bit [31:0] k_r;
      bit [31:0] k_t;
      error_p = {record[31:8], 8'h00} - x_p;
      error_f = record[63:32] - x_f;
      error_t = record[95:64] - x_t;
      k_p = gain(p_p, reg_r[0][23:0]);
      k_f = gain(p_f, reg_r[1][23:0]);
      k_r = gain(p_r, reg_r[2][23:0]);
      k_t = gain(p_t, reg_r[3][23:0]);

      x_p = x_p + apply_gain(k_p, error_p, 24);
      x_f = x_f + apply_gain(k_f, error_f, 24);
      x_t = x_t + apply_gain(k_t, error_t, 24);
      x_r = x_r + apply_gain(k_r, error_f, 8 + rate_shift_setting());
      p_p = shrink(p_p, k_p);
      p_f = shrink(p_f, k_f);
      p_r = shrink(p_r, k_r);
      p_t = shrink(p_t, k_t);

      write_snapshot();
      predict();
      seed_frame(reg_window_shift[15:0]);
    endfunction

    // capture and replay

    function void capture_restart();
      capture_count = 0;
      frozen = 0;
      freeze_armed = 0;
    endfunction

    function void capture_write(bit [15:0] word, int unsigned index);
      if (frozen) return;
      capture[capture_pos] = word;
      capture_pos = (capture_pos + 1) % CAPTURE_SAMPLES;
      if (capture_count < CAPTURE_SAMPLES) capture_count++;
      if (freeze_armed && index == freeze_index) begin
        frozen = 1;
        freeze_armed = 0;
      end
    endfunction

    function void queue_replay();
      acq_replay_t packet;
      int first;
      first = capture_pos - capture_count;
      for (int k = 0; k < capture_count; k++) packet.beats.push_back(capture[(first + k + CAPTURE_SAMPLES) % CAPTURE_SAMPLES]);
      replay_q.push_back(packet);
      replay_active = capture_count > 0;
      replay_left = capture_count;
    endfunction

    function void replay_beat_accepted();
      if (!replay_active) return;
      replay_left--;
      if (replay_left == 0) begin
        replay_active = 0;
        capture_restart();
      end
    endfunction

    // events

    function void post_event(int kind, int unsigned at_sample);
      acq_event_t item;
      item.kind = kind;
      item.at_sample = at_sample;
      event_q.push_back(item);
    endfunction

    // search windows

    function void latch_search();
      search_headers = headers_setting();
      search_threshold = reg_threshold;
      search_shift = reg_window_shift[15:0];
    endfunction

    function void arm_header();
      window_centre = centre_of(search_shift);
      arm_point = (window_centre - 256) & INDEX_MASK;
      window_base = (window_centre - 1) & INDEX_MASK;
      arm_pending = 1;
      window_open = 0;
      if (header_index == search_headers - 1) begin
        freeze_armed = 1;
        freeze_index = (window_centre + 254) & INDEX_MASK;
        foreach (lane_max[b]) begin
          lane_max[b] = 0;
          lane_offset[b] = 0;
        end
      end
    endfunction

    function void score_offset(int offset, int unsigned newest);
      int seg_re[8];
      int seg_im[8];
      int x_re[8];
      int x_im[8];
      int e_re[4];
      int e_im[4];
      int o_re[4];
      int o_im[4];
      int a_re;
      int a_im;
      int b_re;
      int b_im;
      int u1;
      int v1;
      int u3;
      int v3;
      bit [6:0] position;
      int yi;
      int yq;
      bit [31:0] value;
      bit last;

      for (int k = 0; k < 8; k++) begin
        seg_re[k] = 0;
        seg_im[k] = 0;
      end
      for (int m = 0; m < 64; m++) begin
        position = 7'(newest - 127 + 2 * m);
        yi = history_i[position];
        yq = history_q[position];
        case (symbol[m])
          0: begin
            seg_re[m / 8] += yi;
            seg_im[m / 8] += yq;
          end
          1: begin
            seg_re[m / 8] += yq;
            seg_im[m / 8] -= yi;
          end
          2: begin
            seg_re[m / 8] -= yi;
            seg_im[m / 8] -= yq;
          end
          default: begin
            seg_re[m / 8] -= yq;
            seg_im[m / 8] += yi;
          end
        endcase
      end

      // four-point transforms of even and odd segments
      for (int half = 0; half < 2; half++) begin
        a_re = seg_re[half] - seg_re[half + 4];
        a_im = seg_im[half] - seg_im[half + 4];
        b_re = seg_re[half + 2] - seg_re[half + 6];
        b_im = seg_im[half + 2] - seg_im[half + 6];
        if (half == 0) begin
          e_re[0] = seg_re[0] + seg_re[2] + seg_re[4] + seg_re[6];
          e_im[0] = seg_im[0] + seg_im[2] + seg_im[4] + seg_im[6];
          e_re[2] = seg_re[0] - seg_re[2] + seg_re[4] - seg_re[6];
          e_im[2] = seg_im[0] - seg_im[2] + seg_im[4] - seg_im[6];
          e_re[1] = a_re + b_im;
          e_im[1] = a_im - b_re;
          e_re[3] = a_re - b_im;
          e_im[3] = a_im + b_re;
        end else begin
          o_re[0] = seg_re[1] + seg_re[3] + seg_re[5] + seg_re[7];
          o_im[0] = seg_im[1] + seg_im[3] + seg_im[5] + seg_im[7];
          o_re[2] = seg_re[1] - seg_re[3] + seg_re[5] - seg_re[7];
          o_im[2] = seg_im[1] - seg_im[3] + seg_im[5] - seg_im[7];
          o_re[1] = a_re + b_im;
          o_im[1] = a_im - b_re;
          o_re[3] = a_re - b_im;
          o_im[3] = a_im + b_re;
        end
      end

      // twiddles
      u1 = ((o_re[1] + o_im[1]) * 181) >>> 8;
      v1 = ((o_im[1] - o_re[1]) * 181) >>> 8;
      u3 = ((o_re[3] + o_im[3]) * 181) >>> 8;
      v3 = ((o_im[3] - o_re[3]) * 181) >>> 8;
      x_re[0] = e_re[0] + o_re[0];
      x_im[0] = e_im[0] + o_im[0];
      x_re[4] = e_re[0] - o_re[0];
      x_im[4] = e_im[0] - o_im[0];
      x_re[1] = e_re[1] + u1;
      x_im[1] = e_im[1] + v1;
      x_re[5] = e_re[1] - u1;
      x_im[5] = e_im[1] - v1;
      x_re[2] = e_re[2] + o_im[2];
      x_im[2] = e_im[2] - o_re[2];
      x_re[6] = e_re[2] - o_im[2];
      x_im[6] = e_im[2] + o_re[2];
      x_re[3] = e_re[3] + v3;
      x_im[3] = e_im[3] - u3;
      x_re[7] = e_re[3] - v3;
      x_im[7] = e_im[3] + u3;

      // energy lanes
      last = header_index == search_headers - 1;
      for (int b = 0; b < BINS; b++) begin
        value = 32'(x_re[b] * x_re[b] + x_im[b] * x_im[b]);
        if (header_index != 0) value = value + energy[b][offset];
        energy[b][offset] = value;
        if (last && value > lane_max[b]) begin
          lane_max[b] = value;
          lane_offset[b] = offset;
        end
      end
    endfunction

    function void find_peak();
      int best;
      best = 0;
      for (int b = 1; b < BINS; b++) if (lane_max[b] > lane_max[best]) best = b;
      peak_offset = 8'(lane_offset[best]);
      peak_energy = lane_max[best];
      peak_detected = lane_max[best] > search_threshold;
      if (best < 4) peak_bin = 4'(best);
      else if (best > 4) peak_bin = 4'(best - 8);
      else peak_bin = (lane_max[3] > lane_max[5]) ? 4'd4 : 4'b1100;
    endfunction

    // state changes

    function void enter_coast(int unsigned entry_index, int unsigned entry_abs);
      int lookback;
      state = ST_COAST;
      post_event(EV_COAST, entry_abs);
      coast_limit = search_limit_setting();
      searches_done = 0;

      if (!post_handoff) begin
        lookback = lookback_setting();
        if (snap_count < lookback) lookback = snap_count;
        restore_slot = (lookback == 0) ? -1 : (wr_ptr - lookback + SNAPSHOT_SLOTS) % SNAPSHOT_SLOTS;
      end
      post_handoff = 0;
      if (restore_slot >= 0) restore_snapshot(restore_slot);

      latch_search();
      for (int guard = 0; guard < 16384; guard++) begin
        if (signed24(centre_of(search_shift) - 256 - entry_index) >= COAST_LEAD) break;
        predict();
      end
      seed_frame(search_shift);

      capture_restart();
      replay_active = 0;
      finish_pending = 0;
      header_index = 0;
      arm_header();
    endfunction

    function void start_handoff(int unsigned last_index, int unsigned last_abs);
      int sbin;
      bit [31:0] error_f;
      bit [31:0] error_t;
      int unsigned start;
      int unsigned handoff_seed;
      bit [31:0] phase;
      bit [31:0] freq;
      acq_handoff_t item;

      handoff_k_f = gain(p_f, reg_r[1][23:0]);
      handoff_k_r = gain(p_r, reg_r[2][23:0]);
      handoff_k_t = gain(p_t, reg_r[3][23:0]);
      sbin = int'($signed(peak_bin));
      error_f = 32'(sbin) << 25;
      start = (window_centre - 128 + int'(peak_offset)) & INDEX_MASK;
      error_t = (32'(start) << 8) - x_t;
      x_f = x_f + apply_gain(handoff_k_f, error_f, 24);
      x_r = x_r + apply_gain(handoff_k_r, error_f, 8 + rate_shift_setting());
      x_t = x_t + apply_gain(handoff_k_t, error_t, 24);

      handoff_seed = (last_index + HANDOFF_SEED_DELAY) & INDEX_MASK;
      extrapolate(longint'(signed24(handoff_seed - header_start())), phase, freq);
      load_seed(phase, freq, handoff_seed);

      handoff_data = {phase, freq, handoff_seed[23:0], peak_offset, peak_bin, 12'h000, 12'h000, 2'(search_headers - 1), 2'b00};
      item.data = handoff_data;
      item.last_index_abs = last_abs;
      handoff_q.push_back(item);
      queue_replay();

      finish_pending = 1;
      finish_sample = handoff_seed;
    endfunction

    function void finish_handoff(int unsigned at_abs);
      p_f = shrink(p_f, handoff_k_f);
      p_r = shrink(p_r, handoff_k_r);
      p_t = shrink(p_t, handoff_k_t);
      predict();
      seed_frame(reg_window_shift[15:0]);
      finish_pending = 0;
      state = ST_TRACK;
      post_handoff = 1;
      timeout_count = 0;
      timeout_hold = DEROTATOR_LATENCY;
      post_event(EV_HANDOFF, at_abs);
    endfunction

    function void end_window(int unsigned last_index, int unsigned last_abs);
      window_open = 0;
      if (header_index < search_headers - 1) begin
        header_index++;
        predict();
        seed_frame(search_shift);
        arm_header();
        return;
      end

      find_peak();
      searches_done++;
      if (peak_detected) begin
        start_handoff(last_index, last_abs);
      end else if (searches_done >= coast_limit) begin
        lost = 1;
        state = ST_IDLE;
        capture_restart();
        post_event(EV_LOST, last_abs);
      end else begin
        capture_restart();
        latch_search();
        predict();
        seed_frame(search_shift);
        header_index = 0;
        arm_header();
      end
    endfunction

    // sample and record inputs

    function void push_sample(logic [7:0] i, logic [7:0] q);
      int raw_i;
      int raw_q;
      int cos_value;
      int sin_value;
      bit [6:0] position;
      int unsigned index;
      int unsigned offset;

      index = sample_index;
      raw_i = int'($signed(i));
      raw_q = int'($signed(q));

      // derotator
      if (seed_pending && reached(index, seed_sample)) begin
        phase_acc = seed_phase;
        freq_acc = {seed_freq, 16'h0000};
        rate_acc = seed_rate;
        seed_pending = 0;
      end
      cos_value = cos_table[phase_acc[31:24]];
      sin_value = sin_table[phase_acc[31:24]];
      position = 7'(sample_abs);
      history_i[position] = clamp127((raw_i * cos_value + raw_q * sin_value + 64) >>> 7);
      history_q[position] = clamp127((raw_q * cos_value - raw_i * sin_value + 64) >>> 7);
      phase_acc = phase_acc + freq_acc[47:16];
      freq_acc = freq_acc + {{16{rate_acc[31]}}, rate_acc};

      capture_write({i, q}, index);

      // control
      if (state == ST_COAST) begin
        if (arm_pending && reached(index, arm_point)) begin
          arm_pending = 0;
          window_open = 1;
        end
        if (window_open) begin
          offset = (index - window_base) & INDEX_MASK;
          if (offset < OFFSETS) score_offset(int'(offset), sample_abs);
          if (offset == OFFSETS - 1) end_window(index, sample_abs);
        end
        if (finish_pending && reached(index, finish_sample)) finish_handoff(sample_abs);
      end else if (state == ST_TRACK) begin
        // the handoff fires when the seed's own sample leaves the derotator, and the count starts after that. The
        // coast is entered in the cycle after the last counted sample, so E also passes the sample taken then.
        if (timeout_hold > 0) begin
          timeout_hold--;
        end else begin
          timeout_count++;
          if (timeout_count >= timeout_frames_setting() * frame_len()) enter_coast((index + 2) & INDEX_MASK, sample_abs);
        end
      end

      sample_abs++;
      sample_index = (index + 1) & INDEX_MASK;
    endfunction

    function void push_record(logic [95:0] rec);
      bit [95:0] record;
      record = rec;
      case (state)
        ST_IDLE: begin
          if (record[0]) begin
            predictor_init(record);
            state = ST_TRACK;
            lost = 0;
            post_handoff = 0;
            timeout_count = 0;
            post_event(EV_TRACK, sample_abs);
          end
        end
        ST_TRACK: begin
          if (record[0]) begin
            if (post_handoff) snap_count = 0;
            post_handoff = 0;
            predictor_update(record);
            timeout_count = 0;
          end else if (!post_handoff) begin
            enter_coast(sample_index, sample_abs);
          end
        end
        default: begin
        end
      endcase
    endfunction

    // derotated vectors straight into the lanes, bypassing the derotator and control

    function void score_derotated(int header, int headers, int vector_i[$], int vector_q[$]);
      header_index = header;
      search_headers = headers;
      if (header == 0) search_threshold = reg_threshold;
      if (header == headers - 1) begin
        foreach (lane_max[b]) begin
          lane_max[b] = 0;
          lane_offset[b] = 0;
        end
      end
      for (int k = 0; k < vector_i.size(); k++) begin
        history_i[k & 127] = vector_i[k];
        history_q[k & 127] = vector_q[k];
        if (k >= 127 && k - 127 < OFFSETS) score_offset(k - 127, k);
      end
      if (header == headers - 1) find_peak();
    endfunction

  endclass

endpackage
