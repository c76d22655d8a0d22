`timescale 1ns/1ps

module galium_acq_tb;

  import acq_model_pkg::*;

  localparam logic [127:0] SYNC_HEADER = 128'h3d9c2ee15afbd02461e44c4313c12036;
  localparam logic [7:0] NODE = 8'h41;
  localparam logic [31:0] ID_WORD = 32'h6A1C_0100;
  localparam int HISTORY = 65536;
  localparam int LATENCY_BOUND = 112;
  localparam logic [7:0] RSP_OK = 8'h00;
  localparam logic [7:0] RSP_FAILED = 8'h01;
  localparam logic [7:0] RSP_BAD = 8'h02;
  localparam int DEMOD_OFF = 0;
  localparam int DEMOD_TRACK = 1;
  localparam int DEMOD_LOST = 2;
  localparam int FADE_MARGIN = 300;
  localparam int PREDICT_CYCLES = 8;

  // one bin is 1/128 turn per sample. An offset of 3.6 bins leaks enough into the neighbour bin to outweigh the header sidelobes.
  localparam logic [31:0] BIN_STEP = 32'h0200_0000;
  localparam logic [31:0] NEAR_BIN4 = 32'd120795955;

  // pins

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  logic [7:0] sample_i = 8'h00;
  logic [7:0] sample_q = 8'h00;
  logic sample_valid = 1'b0;
  logic [95:0] meas_data = '0;
  logic meas_valid = 1'b0;
  wire meas_ready;
  wire [15:0] replay_tdata;
  wire replay_tvalid;
  wire replay_tlast;
  logic replay_tready = 1'b0;
  wire [127:0] handoff_data;
  wire handoff_valid;
  wire [3:0] status;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_in_valid = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_valid;

  galium_acq dut (.*);

  // run control

  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 7.30;
  real watchdog_us = 1000.0;
  int errors = 0;
  bit verdict_given = 1'b0;
  bit verbose = 1'b0;
  acq_model model;
  longint core_cycle = 0;
  longint ring_cycle = 0;
  event core_tick;
  event ring_tick;

  function automatic void fail(string what);
    errors++;
    $display("[%0.1f ns] check failed: %s", $realtime, what);
    if (errors >= 10) begin
      verdict_given = 1'b1;
      $display("BENCH FAIL: %0d checks failed in %s", errors, test_name);
      $error("bench stopped after %0d failed checks", errors);
      $finish;
    end
  endfunction

  function automatic void note(string what);
    $display("[%0.1f ns] %s", $realtime, what);
  endfunction

  // both resets fall from unknown at time zero, so their asynchronous clear acts before the first edge
  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  // clocks and watchdog

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // the ring phase keeps every ring edge clear of every core edge at 7.30 ns
  initial begin
    #1.234;
    forever begin
      #20.0;
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    real limit_us;
    limit_us = 0.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    forever begin
      #1000.0;
      if (limit_us > 0.0) watchdog_us = limit_us;
      if ($realtime > watchdog_us * 1000.0) begin
        verdict_given = 1'b1;
        $display("BENCH FAIL: watchdog expired at %0.0f us in %s", watchdog_us, test_name);
        $error("watchdog expired");
        $finish;
      end
    end
  end

  // reset bookkeeping

  bit core_in_reset = 1'b1;
  longint core_assert_cycle = 0;
  longint core_release_at = -1;
  longint core_release_cycle = -100;
  bit early_samples = 1'b0;
  bit ring_in_reset = 1'b1;
  longint ring_assert_cycle = 0;
  longint ring_release_at = -1;
  longint ring_release_cycle = -100;
  longint ring_reset_mark = 0;
  int core_resets = 0;
  int ring_resets = 0;
  real core_release_time = 0.0;
  real ring_release_time = 0.0;
  bit ring_busy = 1'b0;

  // signal source

  bit samples_on = 1'b0;
  int gap_percent = 0;
  longint n_acc = 0;
  logic [15:0] sample_hist [HISTORY];
  longint sample_stamp [HISTORY];
  real cos_table [1024];
  real sin_table [1024];
  bit signal_enabled = 1'b0;
  int frame_len_sig = 2300;
  longint frame_origin = 0;
  int amplitude = 100;
  int data_percent = 100;
  int noise_level = 5;
  logic [31:0] carrier_phase = 32'h0;
  logic [31:0] carrier_freq = 32'h0;
  logic [31:0] carrier_rate = 32'h0;
  longint fade_from = -1;
  longint fade_to = -1;
  bit fade_applied = 1'b0;
  logic [31:0] fade_freq_jump = 32'h0;
  logic [31:0] fade_phase_jump = 32'h0;
  int fade_time_jump = 0;
  logic [31:0] hdr_phase [16];
  logic [31:0] hdr_freq [16];
  bit hdr_present [16];
  logic [1:0] data_symbol = 2'd0;
  longint gen_frame = 0;
  int gen_pos = 0;

  // demodulator stand-in

  int demod_state = DEMOD_OFF;
  int record_phase = 575;
  int shift_tb = 0;
  bit lost_sends_unlocked = 1'b1;
  bit relock_on_handoff = 1'b1;
  bit relock_on_idle = 1'b0;
  longint relock_frame = 0;
  longint unlock_frame = -1;
  int extra_phase = -1;
  bit extra_locked = 1'b0;
  int jitter_t = 0;
  int jitter_f = 0;
  int jitter_p = 0;
  logic [95:0] rec_queue [$];
  bit rec_gaps = 1'b1;
  int rec_gap_pre = 8;
  int rec_gap_post = 32;
  int rec_wait = 0;
  int post_gap = 0;
  bit burst_unlocked = 1'b0;
  int records_taken = 0;
  int burst_taken = 0;
  int burst_at_handoff = 0;
  logic [95:0] burst_record = '0;
  int burst_taken_at_handoff = 0;
  bit burst_locked = 1'b0;
  longint burst_take_cycle = -1;
  int locked_at_fire = 0;
  longint ready_low_until = -1;
  longint record_take_cycle = 0;

  // replay reader

  int tready_percent = 100;
  logic [15:0] rx_beats [$];
  longint replay_ends [$];
  bit coast_in_packet = 1'b0;
  int beats_at_coast = 0;
  bit beat_held = 1'b0;
  logic [16:0] held_beat;
  int packets_full = 0;
  int packets_truncated = 0;
  int packets_cut = 0;
  int packets_partial = 0;
  int last_packet_beats = 0;

  // handoff and status monitors

  int handoffs = 0;
  bit energy_known = 1'b0;
  int max_latency = 0;
  int min_latency = 1000000;
  logic [127:0] last_handoff = '0;
  logic [127:0] handoff_seen = '0;
  bit prev_handoff_valid = 1'b0;
  longint handoff_cycle = 0;
  logic [3:0] model_status_last = 4'h0;
  logic [3:0] dut_status_last = 4'h0;
  logic [3:0] dut_matched = 4'h0;
  logic [3:0] change_value [$];
  longint change_n [$];
  longint change_cycle [$];
  bit dut_transient = 1'b0;
  longint transient_cycle = 0;
  longint window_cycles = 0;
  longint window_samples = 0;
  int windows_seen = 0;
  int coasts_seen = 0;
  int losts_seen = 0;
  int event_count [8];

  // helpers

  function automatic longint floor_div(longint a, longint b);
    if (a >= 0) return a / b;
    return -((-a + b - 1) / b);
  endfunction

  function automatic longint header_at(longint frame);
    return frame_origin + frame * longint'(frame_len_sig);
  endfunction

  function automatic longint frame_now();
    return floor_div(n_acc - frame_origin, longint'(frame_len_sig));
  endfunction

  function automatic int spread(int width);
    if (width <= 0) return 0;
    return int'($urandom_range(0, 2 * width)) - width;
  endfunction

  function automatic int clamp127(int value);
    if (value > 127) return 127;
    if (value < -127) return -127;
    return value;
  endfunction

  function automatic logic [31:0] search_word(int headers, int limit, int lookback, int timeout, int rate_shift);
    logic [31:0] word;
    word = '0;
    word[1:0] = 2'(headers - 1);
    word[7:4] = 4'(limit);
    word[13:8] = 6'(lookback);
    word[19:16] = 4'(timeout);
    word[23:20] = 4'(rate_shift);
    return word;
  endfunction

  // sample generator

  function automatic void make_sample(output logic [7:0] value_i, output logic [7:0] value_q);
    longint offset;
    int symbol_code;
    int sym_re;
    int sym_im;
    int level;
    int index;
    real c;
    real s;
    real re;
    real im;
    bit on;

    if (fade_from >= 0 && !fade_applied && n_acc >= header_at(fade_from) - FADE_MARGIN) begin
      fade_applied = 1'b1;
      carrier_freq = carrier_freq + fade_freq_jump;
      carrier_phase = carrier_phase + fade_phase_jump;
      frame_origin = frame_origin + fade_time_jump;
    end
    if (fade_applied && n_acc >= header_at(fade_to) - FADE_MARGIN) begin
      fade_applied = 1'b0;
      fade_from = -1;
    end
    on = signal_enabled && !fade_applied;

    offset = n_acc - frame_origin;
    gen_frame = floor_div(offset, longint'(frame_len_sig));
    gen_pos = int'(offset - gen_frame * longint'(frame_len_sig));
    if (gen_pos == 0 && gen_frame >= 0) begin
      hdr_phase[gen_frame % 16] = carrier_phase;
      hdr_freq[gen_frame % 16] = carrier_freq;
      hdr_present[gen_frame % 16] = on;
    end

    if (gen_pos < 128) begin
      symbol_code = int'(SYNC_HEADER[2 * (gen_pos / 2) +: 2]);
    end else begin
      if (gen_pos % 2 == 0) data_symbol = 2'($urandom);
      symbol_code = int'(data_symbol);
    end
    case (symbol_code)
      0: begin
        sym_re = 1;
        sym_im = 0;
      end
      1: begin
        sym_re = 0;
        sym_im = 1;
      end
      2: begin
        sym_re = -1;
        sym_im = 0;
      end
      default: begin
        sym_re = 0;
        sym_im = -1;
      end
    endcase

    level = on ? amplitude : 0;
    if (gen_pos >= 128) level = level * data_percent / 100;
    index = int'(carrier_phase[31:22]);
    c = cos_table[index];
    s = sin_table[index];
    re = real'(level) * (real'(sym_re) * c - real'(sym_im) * s) + real'(spread(noise_level) + spread(noise_level));
    im = real'(level) * (real'(sym_re) * s + real'(sym_im) * c) + real'(spread(noise_level) + spread(noise_level));
    value_i = 8'(clamp127(int'(re)));
    value_q = 8'(clamp127(int'(im)));

    carrier_phase = carrier_phase + carrier_freq;
    carrier_freq = carrier_freq + carrier_rate;
  endfunction

  // demodulator records

  function automatic logic [95:0] measurement(longint frame, bit locked);
    logic [31:0] timing;
    logic [31:0] freq;
    logic [23:0] phase;
    if (!locked) return {32'($urandom), 32'($urandom), 24'($urandom), 7'($urandom), 1'b0};
    timing = 32'(header_at(frame) << 8) + 32'(spread(jitter_t));
    freq = hdr_freq[frame % 16] + 32'(spread(jitter_f));
    phase = hdr_phase[frame % 16][31:8] + 24'(spread(jitter_p));
    return {timing, freq, phase, 7'($urandom), 1'b1};
  endfunction

  // a locked record for a frame whose header is still ahead, extrapolated from the carrier now
  function automatic logic [95:0] measurement_ahead(longint frame);
    logic [31:0] phase;
    phase = carrier_phase + carrier_freq * 32'(header_at(frame) - n_acc);
    return {32'(header_at(frame) << 8), carrier_freq, phase[31:8], 7'($urandom), 1'b1};
  endfunction

  function automatic void queue_record(logic [95:0] record);
    if (rec_queue.size() == 0) rec_wait = rec_gaps ? rec_gap_pre : 0;
    rec_queue.push_back(record);
  endfunction

  function automatic void demod_frame(longint frame);
    bit present;
    present = hdr_present[frame % 16];
    case (demod_state)
      DEMOD_TRACK: begin
        if (frame < relock_frame) begin
          if (lost_sends_unlocked) queue_record(measurement(frame, 1'b0));
        end else if (present && frame != unlock_frame) begin
          queue_record(measurement(frame, 1'b1));
        end else begin
          queue_record(measurement(frame, 1'b0));
          demod_state = DEMOD_LOST;
        end
      end
      DEMOD_LOST: begin
        if (relock_on_idle && status[1:0] == 2'b00 && present) begin
          queue_record(measurement(frame, 1'b1));
          demod_state = DEMOD_TRACK;
          relock_frame = frame;
        end else if (lost_sends_unlocked) begin
          queue_record(measurement(frame, 1'b0));
        end
      end
      default: begin
      end
    endcase
  endfunction

  // model bookkeeping

  function automatic void note_model_status();
    logic [3:0] value;
    value = model.status();
    if (value != model_status_last) begin
      change_value.push_back(value);
      change_n.push_back(n_acc);
      change_cycle.push_back(core_cycle);
      model_status_last = value;
      if (verbose) note($sformatf("model status %b at sample %0d, x_t %h", value, n_acc, model.read_reg(ADDR_X_P + 3)));
    end
    while (model.event_q.size() > 0) begin
      event_count[model.event_q[0].kind & 7]++;
      model.event_q.delete(0);
    end
  endfunction

  function automatic void core_flush();
    model.reset_core();
    model.handoff_q.delete();
    model.replay_q.delete();
    model.event_q.delete();
    rec_queue.delete();
    rec_wait = 0;
    post_gap = 0;
    burst_unlocked = 1'b0;
    if (rx_beats.size() > 0) packets_cut++;
    rx_beats.delete();
    replay_ends.delete();
    coast_in_packet = 1'b0;
    beat_held = 1'b0;
    change_value.delete();
    change_n.delete();
    change_cycle.delete();
    model_status_last = 4'h0;
    dut_status_last = 4'h0;
    dut_matched = 4'h0;
    dut_transient = 1'b0;
    n_acc = 0;
    signal_enabled = 1'b0;
    fade_from = -1;
    fade_applied = 1'b0;
    demod_state = DEMOD_OFF;
    unlock_frame = -1;
    last_handoff = '0;
    prev_handoff_valid = 1'b0;
    energy_known = 1'b0;
    ready_low_until = -1;
    burst_locked = 1'b0;
    burst_take_cycle = -1;
  endfunction

  // replay packets

  function automatic void packet_done();
    logic [15:0] expected [$];
    longint last_abs;
    int got;
    int full;
    longint first_abs;
    if (model.replay_q.size() == 0 || replay_ends.size() == 0) begin
      fail($sformatf("replay packet of %0d beats with no handoff behind it", rx_beats.size()));
      rx_beats.delete();
      return;
    end
    expected = model.replay_q[0].beats;
    model.replay_q.delete(0);
    last_abs = replay_ends[0];
    replay_ends.delete(0);
    got = rx_beats.size();
    full = expected.size();
    first_abs = last_abs - longint'(full) + 1;
    if (full > 2048) fail($sformatf("model replay of %0d beats", full));
    if (got > full) begin
      fail($sformatf("replay packet has %0d beats, expected %0d", got, full));
    end else if (got < full && !coast_in_packet) begin
      fail($sformatf("replay packet ended after %0d of %0d beats with no coast entry", got, full));
    end else if (got < full && got > beats_at_coast + 2) begin
      fail($sformatf("truncated replay ran %0d beats past the coast entry (at beat %0d)", got - beats_at_coast, beats_at_coast));
    end
    for (int k = 0; k < got && k < full; k++) begin
      if (rx_beats[k] !== expected[k]) begin
        fail($sformatf("replay beat %0d of %0d is %h, model %h", k, full, rx_beats[k], expected[k]));
        break;
      end
      if (first_abs + k >= 0 && rx_beats[k] !== sample_hist[(first_abs + k) % HISTORY]) begin
        fail($sformatf("replay beat %0d is %h, sample %0d was %h", k, rx_beats[k], first_abs + k, sample_hist[(first_abs + k) % HISTORY]));
        break;
      end
    end
    last_packet_beats = got;
    if (got == full) packets_full++;
    else packets_truncated++;
    if (full < 2048) packets_partial++;
    rx_beats.delete();
    coast_in_packet = 1'b0;
  endfunction

  // core domain

  function automatic void check_core_outputs();
    longint latency;
    logic [127:0] expected;
    longint last_abs;

    if (core_in_reset) begin
      if (core_cycle > core_assert_cycle + 2) begin
        if (meas_ready !== 1'b0) fail("meas_ready not low in core reset");
        if (replay_tvalid !== 1'b0) fail("replay_tvalid not low in core reset");
        if (handoff_valid !== 1'b0) fail("handoff_valid not low in core reset");
        if (status !== 4'h0) fail($sformatf("status %b in core reset", status));
        if (handoff_data !== '0) fail("handoff_data not cleared by core reset");
      end
      return;
    end

    // in test mode the reset synchronizer is bypassed, so the third-edge rule does not apply
    if (!test_mode && core_cycle - core_release_cycle <= 2 && meas_ready !== 1'b0) fail("meas_ready high before the third edge after core reset");
    if ($isunknown({meas_ready, replay_tvalid, handoff_valid, status})) fail("unknown value on a core control output");
    if (meas_ready === 1'b1 && core_cycle <= ready_low_until)
      fail($sformatf("meas_ready high %0d cycles after a record taken in idle or track", core_cycle - record_take_cycle));

    // handoff
    if (handoff_valid === 1'b1) begin
      if (prev_handoff_valid) fail("handoff_valid high for more than one cycle");
      handoffs++;
      energy_known = 1'b1;
      handoff_cycle = core_cycle;
      handoff_seen = handoff_data;
      if (rx_beats.size() > 0) fail("handoff while the previous replay packet is unfinished");
      if (meas_ready === 1'b1) fail("meas_ready high in the handoff_valid cycle");
      if (model.handoff_q.size() == 0) begin
        fail($sformatf("handoff %h with none expected", handoff_data));
      end else begin
        expected = model.handoff_q[0].data;
        last_abs = longint'(model.handoff_q[0].last_index_abs);
        model.handoff_q.delete(0);
        if (handoff_data !== expected) fail($sformatf("handoff record %h, model %h", handoff_data, expected));
        latency = core_cycle - sample_stamp[last_abs % HISTORY];
        if (gap_percent == 0 && latency > LATENCY_BOUND) fail($sformatf("handoff latency %0d cycles", latency));
        if (latency <= HANDOFF_SEED_DELAY) fail($sformatf("handoff after %0d cycles, before the reseeded sample", latency));
        if (gap_percent == 0 && int'(latency) > max_latency) max_latency = int'(latency);
        if (gap_percent == 0 && int'(latency) < min_latency) min_latency = int'(latency);
        replay_ends.push_back(last_abs);
        coast_in_packet = 1'b0;
      end
      if (demod_state == DEMOD_LOST && relock_on_handoff) begin
        demod_state = DEMOD_TRACK;
        relock_frame = frame_now() + 1;
      end
      last_handoff = handoff_data;
      if (burst_locked) locked_record_at_fire();
      if (verbose) note($sformatf("handoff %0d: offset %0d bin %0d headers %0d, windows %0d, latency %0d, carrier %h x_f %h",
                                  handoffs, handoff_data[39:32], $signed(handoff_data[31:28]), handoff_data[3:2] + 1, windows_seen, max_latency,
                                  carrier_freq, model.read_reg(ADDR_X_P + 1)));
    end else if (handoff_data !== last_handoff) begin
      fail("handoff_data changed without handoff_valid");
      last_handoff = handoff_data;
    end
    prev_handoff_valid = (handoff_valid === 1'b1);

    // status against the model
    if (status !== dut_status_last) begin
      if (status[2] && !dut_status_last[2]) windows_seen++;
      if (status[1] && !dut_status_last[1]) begin
        coasts_seen++;
        if (replay_ends.size() > 0) begin
          coast_in_packet = 1'b1;
          beats_at_coast = rx_beats.size();
        end
      end
      if (status[3] && !dut_status_last[3]) begin
        losts_seen++;
        energy_known = 1'b1;
      end
      if (verbose) note($sformatf("status %b at sample %0d", status, n_acc));
      status_changed(status);
      dut_status_last = status;
    end
    if (dut_transient && core_cycle - transient_cycle > 40) begin
      fail($sformatf("status held %b between model states %b and %b", status, dut_matched, change_value.size() ? change_value[0] : 4'hx));
      dut_transient = 1'b0;
    end
    if (change_value.size() > 0 && core_cycle - change_cycle[0] > 400 && n_acc - change_n[0] > 300) begin
      fail($sformatf("status stayed %b, model changed to %b at sample %0d", status, change_value[0], change_n[0]));
      dut_matched = change_value[0];
      change_value.delete(0);
      change_n.delete(0);
      change_cycle.delete(0);
    end
  endfunction

  function automatic void status_changed(logic [3:0] value);
    longint lag;
    if (change_value.size() > 0 && value == change_value[0]) begin
      lag = n_acc - change_n[0];
      if (lag < 0 || (lag > 250 && core_cycle - change_cycle[0] > 250)) fail($sformatf("status %b came %0d samples after the model", value, lag));
      dut_matched = value;
      change_value.delete(0);
      change_n.delete(0);
      change_cycle.delete(0);
      dut_transient = 1'b0;
    end else if (change_value.size() > 1 && value == change_value[1] && change_n[1] - change_n[0] <= 2) begin
      dut_matched = value;
      repeat (2) begin
        change_value.delete(0);
        change_n.delete(0);
        change_cycle.delete(0);
      end
      dut_transient = 1'b0;
    end else if (change_value.size() > 0 && ((value ^ dut_matched) & (value ^ change_value[0])) == 4'h0) begin
      if (!dut_transient) transient_cycle = core_cycle;
      dut_transient = 1'b1;
    end else begin
      fail($sformatf("status went to %b, model at %b next %b", value, dut_matched, change_value.size() ? change_value[0] : dut_matched));
      dut_matched = value;
    end
  endfunction

  function automatic void drive_replay();
    bit ready;
    if (beat_held && !core_in_reset) begin
      if (replay_tvalid !== 1'b1 || {replay_tlast, replay_tdata} !== held_beat) fail("replay beat changed before it was taken");
    end
    if (tready_percent >= 100) ready = 1'b1;
    else if (tready_percent <= 0) ready = 1'b0;
    else ready = ($urandom_range(0, 99) < tready_percent);
    replay_tready = ready;
    beat_held = !core_in_reset && (replay_tvalid === 1'b1) && !ready;
    held_beat = {replay_tlast, replay_tdata};
    if (!core_in_reset && replay_tvalid === 1'b1 && ready) begin
      if (replay_ends.size() == 0) fail("replay beat with no handoff behind it");
      rx_beats.push_back(replay_tdata);
      model.replay_beat_accepted();
      if (replay_tlast === 1'b1) packet_done();
    end
  endfunction

  // a record taken in idle or track drops meas_ready for a cycle, and a locked one keeps it low while the predictor runs
  function automatic void hold_ready_after(logic [95:0] record);
    if (model.state != ST_IDLE && model.state != ST_TRACK) return;
    record_take_cycle = core_cycle;
    ready_low_until = core_cycle + (record[0] ? PREDICT_CYCLES : 1);
  endfunction

  // the record taken at the edge that raises handoff_valid belongs to track, so it waits for the finish and then updates
  function automatic void locked_record_at_fire();
    burst_locked = 1'b0;
    if (burst_take_cycle != core_cycle - 1) begin
      fail("no locked record taken in the cycle before handoff_valid");
      return;
    end
    if (model.state != ST_TRACK) begin
      fail("model still coasting when handoff_valid rose");
      return;
    end
    hold_ready_after(burst_record);
    model.push_record(burst_record);
    note_model_status();
    locked_at_fire++;
  endfunction

  function automatic void drive_record();
    meas_valid = 1'b0;
    meas_data = {32'($urandom), 32'($urandom), 32'($urandom)};
    if (core_in_reset) return;
    if (burst_locked) begin
      // records before the handoff land in coast and are dropped, so the model sees only the last one
      meas_valid = 1'b1;
      meas_data = burst_record;
      if (meas_ready === 1'b1) burst_take_cycle = core_cycle;
      return;
    end
    if (burst_unlocked) begin
      meas_valid = 1'b1;
      meas_data = burst_record;
      if (handoff_valid === 1'b1) burst_at_handoff++;
      if (meas_ready === 1'b1) begin
        model.push_record(meas_data);
        note_model_status();
        burst_taken++;
        if (handoff_valid === 1'b1) burst_taken_at_handoff++;
        burst_record = measurement(0, 1'b0);
      end
      return;
    end
    if (rec_queue.size() == 0) return;
    if (rec_wait > 0) begin
      rec_wait--;
      return;
    end
    meas_valid = 1'b1;
    meas_data = rec_queue[0];
    if (meas_ready === 1'b1) begin
      hold_ready_after(rec_queue[0]);
      model.push_record(rec_queue[0]);
      if (verbose) note($sformatf("record %h at sample %0d", rec_queue[0], n_acc));
      note_model_status();
      records_taken++;
      rec_queue.delete(0);
      post_gap = rec_gaps ? rec_gap_post : 0;
      if (rec_queue.size() > 0) rec_wait = rec_gaps ? rec_gap_pre : 0;
    end
  endfunction

  function automatic void drive_sample();
    bit go;
    logic [7:0] value_i;
    logic [7:0] value_q;
    sample_valid = 1'b0;
    sample_i = 8'($urandom);
    sample_q = 8'($urandom);
    go = samples_on && !core_in_reset && (core_cycle - core_release_cycle >= 2) && post_gap == 0;
    if (rec_gaps && rec_queue.size() > 0) go = 1'b0;
    if (go && gap_percent > 0 && $urandom_range(0, 99) < gap_percent) go = 1'b0;
    if (go) begin
      make_sample(value_i, value_q);
      sample_i = value_i;
      sample_q = value_q;
      sample_valid = 1'b1;
      model.push_sample(value_i, value_q);
      sample_hist[n_acc % HISTORY] = {value_i, value_q};
      sample_stamp[n_acc % HISTORY] = core_cycle;
      n_acc++;
      note_model_status();
      if (gen_frame >= 0 && gen_pos == record_phase) demod_frame(gen_frame);
      if (gen_frame >= 0 && gen_pos == extra_phase && demod_state == DEMOD_LOST && status[1]) queue_record(measurement(gen_frame, extra_locked));
    end else if (early_samples && !core_in_reset && core_cycle - core_release_cycle < 2) begin
      sample_valid = 1'b1;
    end
    if (post_gap > 0) post_gap--;
    if (!core_in_reset && status[2] === 1'b1) begin
      window_cycles++;
      if (go) window_samples++;
    end
  endfunction

  always @(negedge core_clk) begin
    core_cycle++;
    if (core_in_reset && core_release_at >= 0 && core_cycle >= core_release_at) begin
      core_rst_n = 1'b1;
      core_in_reset = 1'b0;
      core_release_cycle = core_cycle;
      core_release_at = -1;
      core_release_time = $realtime;
    end
    check_core_outputs();
    drive_replay();
    drive_record();
    drive_sample();
    -> core_tick;
  end

  // register ring

  int ring_tx [$];
  logic [7:0] ring_rx [$];
  longint ring_rx_start = 0;
  bit rsp_wanted = 1'b0;
  bit rsp_got = 1'b0;
  logic [7:0] rsp_bytes [8];
  longint rsp_first_cycle = 0;
  longint req_first_cycle = 0;
  longint req_first_core = 0;
  longint req_last_cycle = 0;
  bit req_started = 1'b0;
  logic [7:0] fwd_bytes [$];
  int fwd_lengths [$];
  longint fwd_tx_cycle [$];
  int forwarded = 0;
  int fwd_latency = -1;

  // transmit codes hold a byte, or -1 for idle, with flags for the first byte of a request (bit 8), the first byte of a forwarded frame (bit 9) and the last byte (bit 10)
  function automatic void ring_frame_done();
    int length;
    if (ring_in_reset || ring_rx_start <= ring_reset_mark) return;
    if (fwd_lengths.size() > 0 && ring_rx[0] !== 8'h00) begin
      length = fwd_lengths[0];
      if (ring_rx.size() != length) fail($sformatf("forwarded frame of %0d bytes came out with %0d", length, ring_rx.size()));
      for (int k = 0; k < length && k < ring_rx.size(); k++) begin
        if (ring_rx[k] !== fwd_bytes[k]) begin
          fail($sformatf("forwarded byte %0d is %h, sent %h", k, ring_rx[k], fwd_bytes[k]));
          break;
        end
      end
      if (ring_rx_start - fwd_tx_cycle[0] != 1) fail($sformatf("forwarding latency %0d ring cycles", ring_rx_start - fwd_tx_cycle[0]));
      fwd_latency = int'(ring_rx_start - fwd_tx_cycle[0]);
      repeat (length) fwd_bytes.delete(0);
      fwd_lengths.delete(0);
      fwd_tx_cycle.delete(0);
      forwarded++;
      return;
    end
    if (ring_rx[0] !== 8'h00) begin
      fail($sformatf("ring frame from nowhere, first byte %h, %0d bytes", ring_rx[0], ring_rx.size()));
      return;
    end
    if (ring_rx.size() != 8) fail($sformatf("response of %0d bytes", ring_rx.size()));
    if (!rsp_wanted) begin
      fail("response with no request outstanding");
      return;
    end
    if (rsp_got) begin
      fail("second response to one request");
      return;
    end
    for (int k = 0; k < 8; k++) rsp_bytes[k] = (k < ring_rx.size()) ? ring_rx[k] : 8'hxx;
    rsp_got = 1'b1;
    rsp_first_cycle = ring_rx_start;
  endfunction

  always @(negedge ring_clk) begin
    int code;
    ring_cycle++;
    if (ring_in_reset && ring_release_at >= 0 && ring_cycle >= ring_release_at) begin
      ring_rst_n = 1'b1;
      ring_in_reset = 1'b0;
      ring_release_cycle = ring_cycle;
      ring_release_at = -1;
      ring_release_time = $realtime;
    end

    if (ring_in_reset) begin
      if (ring_cycle > ring_assert_cycle + 2 && ring_out_valid !== 1'b0) fail("ring_out_valid not low in ring reset");
    end else if ($isunknown(ring_out_valid)) begin
      fail("unknown value on ring_out_valid");
    end
    if (ring_out_valid === 1'b1 && !ring_in_reset) begin
      if (ring_rx.size() == 0) ring_rx_start = ring_cycle;
      ring_rx.push_back(ring_out_data);
    end else if (ring_rx.size() > 0) begin
      ring_frame_done();
      ring_rx.delete();
    end

    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);
    if (ring_tx.size() > 0) begin
      code = ring_tx[0];
      ring_tx.delete(0);
      if (code >= 0) begin
        ring_in_valid = 1'b1;
        ring_in_data = code[7:0];
        if (code[8]) begin
          req_first_cycle = ring_cycle;
          req_first_core = core_cycle;
          req_started = 1'b1;
        end
        if (code[9]) fwd_tx_cycle.push_back(ring_cycle);
        if (code[10]) req_last_cycle = ring_cycle;
      end
    end
    -> ring_tick;
  end

  // waits

  task automatic cycles(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(ring_tick);
  endtask

  task automatic wait_sample(longint target);
    longint guard;
    guard = core_cycle + 8 * (target - n_acc) + 50000;
    while (n_acc < target) begin
      @(core_tick);
      if (core_cycle > guard) begin
        fail($sformatf("samples stalled at %0d waiting for %0d", n_acc, target));
        return;
      end
    end
  endtask

  task automatic wait_frame(longint frame, int position = 0);
    wait_sample(header_at(frame) + position);
  endtask

  bit lost_allowed = 1'b0;

  task automatic wait_handoff(int frames);
    int earlier;
    int lost_earlier;
    longint limit;
    earlier = handoffs;
    lost_earlier = losts_seen;
    limit = n_acc + longint'(frames) * longint'(frame_len_sig);
    while (handoffs == earlier && n_acc < limit && errors < 10 && !(lost_allowed && losts_seen != lost_earlier)) @(core_tick);
    if (handoffs == earlier && !(lost_allowed && losts_seen != lost_earlier)) fail($sformatf("no handoff within %0d frames", frames));
  endtask

  task automatic wait_status(logic [3:0] mask, logic [3:0] value, longint limit_cycles, string what);
    longint limit;
    limit = core_cycle + limit_cycles;
    while ((status & mask) !== value && core_cycle < limit) @(core_tick);
    if ((status & mask) !== value) fail($sformatf("status %b never reached %b (mask %b): %s", status, value, mask, what));
  endtask

  task automatic wait_replay_idle(longint limit_cycles);
    longint limit;
    limit = core_cycle + limit_cycles;
    while ((replay_ends.size() > 0 || rx_beats.size() > 0) && core_cycle < limit) @(core_tick);
    if (replay_ends.size() > 0) fail($sformatf("replay unfinished after %0d cycles (%0d beats in)", limit_cycles, rx_beats.size()));
  endtask

  task automatic hold_samples();
    while (rec_queue.size() > 0 || post_gap > 0 || burst_unlocked) @(core_tick);
    samples_on = 1'b0;
  endtask

  // resets

  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_assert_cycle = core_cycle;
    core_release_at = -1;
    core_resets++;
    core_flush();
  endtask

  task automatic core_reset_pulse(real hold_ns = 160.0);
    @(core_tick);
    core_reset_assert();
    core_release_at = core_cycle + longint'($ceil(hold_ns / period_ns));
    while (core_in_reset) @(core_tick);
  endtask

  task automatic ring_reset_assert();
    ring_rst_n = 1'b0;
    ring_in_reset = 1'b1;
    ring_assert_cycle = ring_cycle;
    ring_release_at = -1;
    ring_reset_mark = ring_cycle;
    ring_resets++;
  endtask

  task automatic ring_reset_pulse(int hold_cycles = 4);
    @(ring_tick);
    ring_reset_assert();
    ring_release_at = ring_cycle + hold_cycles;
    while (ring_in_reset) @(ring_tick);
    ring_cycles(3);
  endtask

  task automatic both_resets(real hold_ns = 160.0);
    @(ring_tick);
    ring_reset_assert();
    core_reset_assert();
    ring_release_at = ring_cycle + longint'($ceil(hold_ns / 40.0));
    core_release_at = core_cycle + longint'($ceil(hold_ns / period_ns)) + 1;
    while (core_in_reset || ring_in_reset) @(core_tick);
    ring_cycles(3);
  endtask

  // ring accesses

  task automatic ring_send(int frame [$], bit forward = 1'b0);
    while (ring_tx.size() > 0) @(ring_tick);
    for (int k = 0; k < frame.size(); k++) begin
      int code;
      code = frame[k] & 255;
      if (k == 0) code = code | (forward ? 512 : 256);
      if (k == frame.size() - 1) code = code | 1024;
      ring_tx.push_back(code);
      if (forward) fwd_bytes.push_back(8'(frame[k]));
    end
    if (forward) fwd_lengths.push_back(frame.size());
    ring_tx.push_back(-1);
  endtask

  task automatic ring_request(int frame [$], int limit, output bit got);
    int waited;
    while (ring_busy) @(ring_tick);
    ring_busy = 1'b1;
    while (ring_tx.size() > 0) @(ring_tick);
    rsp_wanted = 1'b1;
    rsp_got = 1'b0;
    req_started = 1'b0;
    ring_send(frame);
    waited = 0;
    while (!rsp_got && waited < limit + frame.size()) begin
      @(ring_tick);
      waited++;
    end
    got = rsp_got;
    rsp_wanted = 1'b0;
    ring_busy = 1'b0;
  endtask

  task automatic ring_access(bit write, int unsigned addr, logic [31:0] data, output bit got,
                             output logic [7:0] code, output logic [31:0] value, input int limit = 80);
    int frame [$];
    frame.push_back(int'(NODE));
    frame.push_back(write ? 2 : 1);
    frame.push_back(int'(addr[15:8]));
    frame.push_back(int'(addr[7:0]));
    if (write) begin
      frame.push_back(int'(data[31:24]));
      frame.push_back(int'(data[23:16]));
      frame.push_back(int'(data[15:8]));
      frame.push_back(int'(data[7:0]));
    end
    ring_request(frame, limit, got);
    code = 8'hxx;
    value = 'x;
    if (got) begin
      code = rsp_bytes[1];
      value = {rsp_bytes[4], rsp_bytes[5], rsp_bytes[6], rsp_bytes[7]};
      if ({rsp_bytes[2], rsp_bytes[3]} !== addr[15:0]) fail($sformatf("response to %h carries address %h", addr[15:0], {rsp_bytes[2], rsp_bytes[3]}));
      if (write && code == RSP_OK && value !== 32'h0) fail($sformatf("write response carries data %h", value));
    end
  endtask

  // expected answer from the register map
  function automatic int expected_code(int unsigned addr, bit write);
    bit energy;
    energy = addr >= 'h1000 && addr <= 'h17FF;
    if (core_in_reset) return int'(RSP_FAILED);
    if (write) return (addr >= 'h0001 && addr <= 'h000D) ? int'(RSP_OK) : int'(RSP_BAD);
    if (!(addr <= 'h000D || (addr >= 'h0010 && addr <= 'h0016) || energy)) return int'(RSP_BAD);
    if (energy && model.read_fails(addr)) return int'(RSP_FAILED);
    return int'(RSP_OK);
  endfunction

  task automatic reg_read(int unsigned addr, output logic [31:0] value);
    bit got;
    logic [7:0] code;
    logic [31:0] data;
    int expect_code;
    ring_access(1'b0, addr, 32'h0, got, code, data);
    value = data;
    if (!got) begin
      fail($sformatf("no response to a read of %h", addr));
      return;
    end
    expect_code = expected_code(addr, 1'b0);
    if (code !== 8'(expect_code)) begin
      fail($sformatf("read of %h answered %h, expected %0d", addr, code, expect_code));
    end else if (code == RSP_OK && data !== model.read_reg(addr)) begin
      fail($sformatf("read of %h gave %h, model %h", addr, data, model.read_reg(addr)));
    end
  endtask

  task automatic reg_check(int unsigned addr);
    logic [31:0] value;
    reg_read(addr, value);
  endtask

  task automatic reg_write(int unsigned addr, logic [31:0] data);
    bit got;
    logic [7:0] code;
    logic [31:0] value;
    int expect_code;
    ring_access(1'b1, addr, data, got, code, value);
    if (!got) begin
      fail($sformatf("no response to a write of %h", addr));
      return;
    end
    expect_code = expected_code(addr, 1'b1);
    if (code !== 8'(expect_code)) fail($sformatf("write of %h answered %h, expected %0d", addr, code, expect_code));
    if (code == RSP_OK) model.write_reg(addr, data);
    if (code == RSP_OK && addr == ADDR_WINDOW_SHIFT) shift_tb = int'($signed(data[9:0]));
  endtask

  task automatic probe_state(int settle = 3000);
    hold_samples();
    cycles(settle);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_PEAK);
    reg_check(ADDR_PEAK_ENERGY);
    for (int k = 0; k < 4; k++) reg_check(ADDR_X_P + k);
    samples_on = 1'b1;
  endtask

  // a window cut by a core reset leaves the memories undefined until the next search completes
  task automatic read_energy(int words);
    if (!energy_known) begin
      if (verbose) note("energy read skipped, no search completed since the core reset");
      return;
    end
    hold_samples();
    cycles(100);
    if (words >= 2048) begin
      for (int k = 0; k < 2048; k++) reg_check(ADDR_ENERGY + k);
    end else begin
      for (int k = 0; k < words; k++) reg_check(ADDR_ENERGY + $urandom_range(0, 2047));
    end
    reg_check(ADDR_PEAK);
    reg_check(ADDR_PEAK_ENERGY);
    samples_on = 1'b1;
  endtask

  // bring-up

  task automatic setup_search(int length, int headers, int limit, int lookback, int timeout,
                              int shift = 0, int rate_shift = 12);
    reg_write(ADDR_FRAME_LEN, 32'(length));
    reg_write(ADDR_SEARCH, search_word(headers, limit, lookback, timeout, rate_shift));
    reg_write(ADDR_WINDOW_SHIFT, 32'(shift) & 32'h0000_FFFF);
  endtask

  task automatic set_headers(int headers, int limit, int lookback, int timeout, int rate_shift = 12);
    reg_write(ADDR_SEARCH, search_word(headers, limit, lookback, timeout, rate_shift));
  endtask

  task automatic start_signal(int length, int lead = 700);
    frame_len_sig = length;
    record_phase = length / 4;
    frame_origin = n_acc + lead;
    fade_from = -1;
    fade_applied = 1'b0;
    carrier_phase = $urandom;
    carrier_freq = 32'($urandom_range(0, 2000000)) - 32'd1000000;
    signal_enabled = 1'b1;
    relock_frame = 0;
    demod_state = DEMOD_TRACK;
    samples_on = 1'b1;
  endtask

  task automatic fade(longint from, longint to, logic [31:0] freq_jump = 0, int time_jump = 0);
    fade_from = from;
    fade_to = to;
    fade_applied = 1'b0;
    fade_freq_jump = freq_jump;
    fade_phase_jump = $urandom;
    fade_time_jump = time_jump;
  endtask

  // first window of a coast
  function automatic longint window_frame_after(longint entry);
    longint frame;
    longint lead;
    frame = floor_div(entry - frame_origin, longint'(frame_len_sig));
    lead = header_at(frame) + shift_tb - 256 - entry;
    while (lead < 2048) begin
      if (lead > 2048 - 80) fail($sformatf("bench put a coast entry %0d samples from the target rule", 2048 - lead));
      frame++;
      lead = header_at(frame) + shift_tb - 256 - entry;
    end
    if (lead < 2048 + 80) fail($sformatf("bench put a coast entry %0d samples from the target rule", lead - 2048));
    return frame;
  endfunction

  function automatic longint coast_first_window(longint fade_frame);
    return window_frame_after(header_at(fade_frame) + record_phase + 1);
  endfunction

  // fade, then reacquire after failed searches
  task automatic fade_and_reacquire(int headers, int failed, logic [31:0] freq_jump = 0, int time_jump = 0);
    longint first;
    longint window;
    first = frame_now() + 1;
    window = coast_first_window(first);
    fade(first, window + longint'(headers * failed), freq_jump, time_jump);
    wait_handoff(int'(window - frame_now()) + headers * (failed + 1) + 3);
  endtask

  task automatic power_up(bit mode = 1'b0);
    test_mode = mode;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_in_reset = 1'b1;
    ring_in_reset = 1'b1;
    core_assert_cycle = core_cycle;
    ring_assert_cycle = ring_cycle;
    ring_reset_mark = ring_cycle;
    #(160.0);
    @(ring_tick);
    ring_release_at = ring_cycle + 1;
    @(core_tick);
    core_release_at = core_cycle + 1;
    while (core_in_reset || ring_in_reset) @(core_tick);
    ring_cycles(3);
    samples_on = 1'b1;
  endtask

  // with a sample in every cycle the status pin shows a coast by timeout four samples after the model enters it: one
  // cycle to the entry, two through the state and status registers and one to this task's reading
  task automatic timeout_entry();
    longint model_entry;
    longint limit;
    limit = n_acc + 40 * frame_len_sig;
    while (model.state != ST_COAST && n_acc < limit) @(core_tick);
    model_entry = n_acc;
    while (status[1] !== 1'b1 && n_acc < model_entry + 100) @(core_tick);
    note($sformatf("timeout coast: model at sample %0d, status at sample %0d", model_entry, n_acc));
    if (n_acc - model_entry != 4)
      fail($sformatf("coast by timeout shown %0d samples after the model entered it, expected 4", n_acc - model_entry));
  endtask

  task automatic finish_test();
    tready_percent = 100;
    wait_replay_idle(60000);
    cycles(300);
    if (model.handoff_q.size() > 0) fail($sformatf("%0d handoffs expected by the model never came", model.handoff_q.size()));
    if (model.replay_q.size() > 0) fail($sformatf("%0d replay packets expected by the model never came", model.replay_q.size()));
    verdict_given = 1'b1;
    $display("summary %s: samples %0d, handoffs %0d, windows %0d, coasts %0d, lost %0d, records %0d (+%0d burst)",
             test_name, n_acc, handoffs, windows_seen, coasts_seen, losts_seen, records_taken, burst_taken);
    $display("summary %s: replays full %0d, truncated %0d, partial %0d, cut by reset %0d, forwarded frames %0d",
             test_name, packets_full, packets_truncated, packets_partial, packets_cut, forwarded);
    $display("summary %s: handoff latency %0d..%0d cycles, events track %0d coast %0d lost %0d handoff %0d",
             test_name, (handoffs > 0) ? min_latency : 0, max_latency, event_count[EV_TRACK], event_count[EV_COAST],
             event_count[EV_LOST], event_count[EV_HANDOFF]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed in %s", errors, test_name);
      $error("bench failed");
    end
    $finish;
  endtask

  // A failed assertion or $error stops the run where it happens. Where final blocks still run, this line gives the
  // run its verdict, because the test never reached its own.
  final begin
    if (!verdict_given) $display("BENCH FAIL: %s stopped at %0.1f ns before its verdict", test_name, $realtime);
  end

  // background register traffic

  bit background_on = 1'b0;
  int background_reads = 0;

  task automatic background_traffic();
    bit got;
    logic [7:0] code;
    logic [31:0] value;
    int core_mark;
    int ring_mark;
    bit core_touched;
    bit ring_touched;
    while (background_on) begin
      core_mark = core_resets;
      ring_mark = ring_resets;
      ring_touched = ring_in_reset || $realtime - ring_release_time < 400.0;
      ring_access(1'b0, ADDR_ID, 32'h0, got, code, value, 80);
      core_touched = core_in_reset || core_resets != core_mark || $realtime - core_release_time < 800.0;
      if (got) begin
        background_reads++;
        if (code == RSP_OK && value !== ID_WORD) fail($sformatf("ID read gave %h", value));
        if (code == RSP_FAILED && !core_touched) fail("ID read failed with the core out of reset");
        if (code != RSP_OK && code != RSP_FAILED) fail($sformatf("ID read answered %h", code));
      end else if (ring_resets == ring_mark && !ring_in_reset && !ring_touched) begin
        fail("ID read lost without a ring reset");
      end
      ring_cycles($urandom_range(3, 30));
    end
  endtask

  // sustained searches, also the power workload

  task automatic test_workload();
    real rate;
    watchdog_us = 6000.0;
    power_up();
    rec_gaps = 1'b0;
    setup_search(2800, 1, 15, 8, 3);
    jitter_t = 24;
    jitter_f = 3000;
    jitter_p = 5000;
    carrier_rate = 32'd1;
    start_signal(2800);
    record_phase = 700;
    wait_frame(4);
    for (int k = 0; k < 8; k++) begin
      int headers;
      int failed;
      headers = 1 + (k % 4);
      failed = k % 3;
      set_headers(headers, 15, 8, 3);
      fade_and_reacquire(headers, failed, (k % 2) ? BIN_STEP : 32'h0);
      if (handoff_seen[3:2] != 2'(headers - 1)) fail($sformatf("handoff reports %0d headers, searched %0d", handoff_seen[3:2] + 1, headers));
      wait_frame(frame_now() + 3);
    end
    rate = (window_cycles > 0) ? real'(window_samples) * 1000.0 / (real'(window_cycles) * period_ns) : 0.0;
    if (window_cycles == 0) fail("no search window seen");
    $display("FIGURE sample_rate_msps %0.3f", rate);
    $display("FIGURE handoff_cycles %0d", max_latency);
    finish_test();
  endtask

  // fades after reset and after a handoff

  task automatic test_fades();
    int counts [5];
    longint first;
    counts = '{0, 1, 5, 62, 63};
    watchdog_us = 9000.0;
    power_up();
    for (int c = 0; c < 5; c++) begin
      if (c > 0) both_resets();
      samples_on = 1'b1;
      setup_search(2300, 1, 4, 63, 3);
      jitter_t = 40;
      jitter_f = 5000;
      jitter_p = 8000;
      carrier_rate = 32'd2;
      start_signal(2300);

      first = longint'(counts[c]) + 1;
      fade(first, first + 1);
      wait_frame(first, record_phase + 400);
      if (status[1] !== 1'b1) fail($sformatf("no coast after %0d frames of track", counts[c]));
      probe_state();
      wait_handoff(4);

      first = frame_now() + 1 + longint'(counts[c]);
      if (counts[c] == 0) begin
        fade(first, first + 3);
        wait_frame(first + 2, record_phase + 400);
      end else begin
        fade(first, first + 1);
        wait_frame(first, record_phase + 400);
      end
      if (status[1] !== 1'b1) fail($sformatf("no coast %0d frames after the handoff", counts[c]));
      probe_state();
      wait_handoff(5);
      wait_frame(frame_now() + 2);
      probe_state(400);
    end
    finish_test();
  endtask

  // capture and replay

  task automatic test_replay();
    longint first;
    int cut_before;
    watchdog_us = 9000.0;
    power_up();
    setup_search(2300, 1, 8, 4, 3);
    jitter_t = 20;
    jitter_f = 2000;
    start_signal(2300);
    tready_percent = 70;
    wait_frame(3);

    // two failed windows, then a pass
    fade_and_reacquire(1, 2);
    wait_replay_idle(40000);
    if (last_packet_beats != 2048) fail($sformatf("replay after two failed windows has %0d beats", last_packet_beats));

    // four headers, the first search fails
    set_headers(4, 8, 4, 3);
    wait_frame(frame_now() + 2);
    fade_and_reacquire(4, 1);
    if (handoff_seen[3:2] != 2'd3) fail("four-header search not reported");
    wait_replay_idle(40000);

    // replay_tready held low across the next fade
    set_headers(1, 8, 4, 3);
    wait_frame(frame_now() + 2);
    tready_percent = 0;
    fade_and_reacquire(1, 0);
    wait_frame(frame_now() + 2);
    if (rx_beats.size() != 0) fail("replay beats taken with replay_tready low");
    first = frame_now() + 1;
    fade(first, first + 1);
    wait_status(4'b0010, 4'b0010, 8000, "coast during a held replay");
    cycles(300);
    tready_percent = 100;
    cycles(20);
    if (replay_ends.size() != 0 || last_packet_beats != 2) fail($sformatf("held replay ended with %0d beats", last_packet_beats));
    wait_handoff(5);
    wait_replay_idle(20000);

    // a slow reader, the next fade truncates the replay
    wait_frame(frame_now() + 2);
    tready_percent = 5;
    fade_and_reacquire(1, 0);
    wait_frame(frame_now() + 2);
    first = frame_now() + 1;
    fade(first, first + 1);
    wait_status(4'b0010, 4'b0010, 8000, "coast during a slow replay");
    cycles(100);
    tready_percent = 100;
    wait_handoff(4);
    wait_replay_idle(20000);

    // the frozen sample on either half of a capture word
    for (int k = 0; k < 4; k++) begin
      reg_write(ADDR_WINDOW_SHIFT, 32'(k % 2));
      record_phase = 575 + k / 2;
      tready_percent = (k % 2) ? 100 : 50;
      wait_frame(frame_now() + 2);
      fade_and_reacquire(1, 0);
      wait_replay_idle(20000);
    end

    // core reset in the middle of a replay
    tready_percent = 30;
    wait_frame(frame_now() + 2);
    fade_and_reacquire(1, 0);
    cycles(400);
    if (rx_beats.size() == 0) fail("replay not under way before the core reset");
    cut_before = packets_cut;
    core_reset_pulse();
    if (packets_cut != cut_before + 1) fail("core reset did not cut the replay");
    cycles(100);
    if (rx_beats.size() != 0) fail("replay beats after the core reset");
    samples_on = 1'b1;
    tready_percent = 100;
    setup_search(2300, 1, 8, 4, 3);
    start_signal(2300);
    wait_frame(3);
    fade_and_reacquire(1, 1);
    finish_test();
  endtask

  // energy memories, peak bins and settings latched per search

  task automatic test_energy();
    longint first;
    longint window;
    watchdog_us = 9000.0;
    power_up();
    // fast frequency tracking and a slow rate, so that each fade's jump shows up as the intended bin
    setup_search(2300, 2, 6, 4, 3, -20, 15);
    reg_write(ADDR_R_P + 1, 32'h0000_0400);
    reg_write(ADDR_Q_P + 1, 32'h0004_0000);
    reg_write(ADDR_R_P + 2, 32'h00FF_FFFF);
    reg_write(ADDR_Q_P + 2, 32'h0000_0000);
    reg_write(ADDR_P_INIT, 32'h0000_0100);

    // weak data between headers, so that the bins beside the peak carry the peak's own leakage
    data_percent = 20;
    start_signal(2300);
    wait_frame(3);

    // bin 4 with bin 3 above bin 5
    fade_and_reacquire(2, 0, NEAR_BIN4);
    if (handoff_seen[31:28] != 4'd4) fail($sformatf("peak bin %0d, expected +4", $signed(handoff_seen[31:28])));
    read_energy(2048);
    wait_frame(frame_now() + 5);

    // header count rewritten during a search
    set_headers(4, 6, 4, 3, 15);
    wait_frame(frame_now() + 2);
    first = frame_now() + 1;
    window = coast_first_window(first);
    fade(first, window, -NEAR_BIN4 - (carrier_freq - model.read_reg(ADDR_X_P + 1)));
    wait_frame(window, -120);
    if (status[2] !== 1'b1) fail("window not open where expected");
    reg_check(ADDR_ENERGY + 32'h0123);
    reg_check(ADDR_ENERGY + 32'h07FF);
    reg_check(ADDR_THRESHOLD);
    wait_frame(window, 700);
    set_headers(1, 6, 4, 3, 15);
    wait_handoff(6);
    if (handoff_seen[3:2] != 2'd3) fail("header count changed inside a search");
    if (handoff_seen[31:28] != 4'b1100) fail($sformatf("peak bin %0d, expected -4", $signed(handoff_seen[31:28])));
    read_energy(256);
    wait_frame(frame_now() + 5);
    fade_and_reacquire(1, 0, BIN_STEP * 2 - (carrier_freq - model.read_reg(ADDR_X_P + 1)));
    if (handoff_seen[3:2] != 2'd0) fail("new header count not used by the next search");
    if (handoff_seen[31:28] != 4'd2) fail($sformatf("peak bin %0d, expected +2", $signed(handoff_seen[31:28])));
    read_energy(256);

    // a quiet window whose detection only bit 11 of the threshold decides
    wait_frame(frame_now() + 3);
    reg_write(ADDR_THRESHOLD, 32'h0000_0800);
    first = frame_now() + 1;
    window = coast_first_window(first);
    fade(first, window + 1);
    noise_level = 1;
    wait_status(4'b0100, 4'b0100, 8 * 2300, "quiet window");
    reg_write(ADDR_THRESHOLD, THRESHOLD_RESET);
    wait_status(4'b0100, 4'b0000, 2300, "end of the quiet window");
    noise_level = 5;
    cycles(60);
    if (model.peak_detected || model.peak_energy == 0 || model.peak_energy > 32'h0000_0800)
      fail($sformatf("quiet window left a peak of %h, outside 1 to 800", model.peak_energy));
    note($sformatf("quiet window peak %h against a threshold of 800", model.peak_energy));
    reg_check(ADDR_PEAK);
    reg_check(ADDR_PEAK_ENERGY);
    wait_handoff(4);
    read_energy(256);
    finish_test();
  endtask

  // register ring

  task automatic ring_raw(int frame [$], output bit got, output logic [7:0] code);
    ring_request(frame, 60, got);
    code = got ? rsp_bytes[1] : 8'hxx;
  endtask

  task automatic ring_forward(int frame [$]);
    int waited;
    while (ring_busy) @(ring_tick);
    ring_busy = 1'b1;
    ring_send(frame, 1'b1);
    waited = 0;
    while (fwd_lengths.size() > 0 && waited < 60) begin
      @(ring_tick);
      waited++;
    end
    if (fwd_lengths.size() > 0) begin
      fail("forwarded frame did not come out");
      fwd_bytes.delete();
      fwd_lengths.delete();
      fwd_tx_cycle.delete();
    end
    ring_busy = 1'b0;
  endtask

  task automatic expect_bad(int frame [$], string what);
    bit got;
    logic [7:0] code;
    ring_raw(frame, got, code);
    if (!got) fail($sformatf("no response to %s", what));
    else if (code !== RSP_BAD) fail($sformatf("%s answered %h", what, code));
  endtask

  task automatic register_map();
    int unmapped [$];
    int readonly [$];
    logic [31:0] value;
    reg_check(ADDR_ID);
    for (int a = 1; a <= 'hD; a++) reg_check(a);
    for (int a = 1; a <= 'hD; a++) begin
      reg_write(a, $urandom);
      reg_check(a);
    end
    reg_write(ADDR_FRAME_LEN, 32'd1000);
    reg_check(ADDR_FRAME_LEN);
    unmapped = '{'h000E, 'h000F, 'h0017, 'h0018, 'h0020, 'h0100, 'h0FFF, 'h1800, 'h2000, 'h8000, 'hFFFF};
    readonly = '{'h0000, 'h0010, 'h0011, 'h0012, 'h0013, 'h0016, 'h1000, 'h17FF};
    foreach (unmapped[k]) reg_check(unmapped[k]);
    foreach (unmapped[k]) reg_write(unmapped[k], $urandom);
    foreach (readonly[k]) reg_write(readonly[k], $urandom);
    for (int a = 0; a <= 'hD; a++) reg_check(a);
    reg_check(ADDR_STATUS);

    expect_bad('{NODE, 8'h00, 8'h00, 8'h03}, "command 00");
    expect_bad('{NODE, 8'h03, 8'h00, 8'h03}, "command 03");
    expect_bad('{NODE, 8'h81, 8'h00, 8'h03}, "command 81");
    expect_bad('{NODE, 8'h01, 8'h00}, "a three-byte read");
    expect_bad('{NODE, 8'h01}, "a two-byte frame");
    expect_bad('{NODE, 8'h01, 8'h00, 8'h03, 8'h55}, "a five-byte read");
    expect_bad('{NODE, 8'h02, 8'h00, 8'h03, 8'h11, 8'h22, 8'h33}, "a seven-byte write");
    expect_bad('{NODE, 8'h02, 8'h00, 8'h03, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55}, "a nine-byte write");
    expect_bad('{NODE, 8'h01, 8'h00, 8'h03, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A,
                 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F, 8'h10}, "a twenty-byte read");
    reg_check(ADDR_THRESHOLD);

    ring_forward('{8'h42, 8'h01, 8'h00, 8'h00});
    ring_forward('{8'h40, 8'h02, 8'h00, 8'h03, 8'hDE, 8'hAD, 8'hBE, 8'hEF});
    ring_forward('{8'hC1});
    ring_forward('{8'h01, 8'h41, 8'h01, 8'h00, 8'h00, 8'h41, 8'h41, 8'h41, 8'h41, 8'h41, 8'h41, 8'h41});
    reg_check(ADDR_ID);
  endtask

  // overlapping requests
  task automatic request_overlap();
    int first [$];
    int second [$];
    int waited;
    first = '{NODE, 8'h01, 8'h00, 8'h01};
    second = '{NODE, 8'h02, 8'h00, 8'h03, 8'h0B, 8'hAD, 8'hF0, 8'h0D};
    while (ring_busy) @(ring_tick);
    ring_busy = 1'b1;
    rsp_wanted = 1'b1;
    rsp_got = 1'b0;
    ring_send(first);
    ring_send(second);
    waited = 0;
    while (waited < 120) begin
      @(ring_tick);
      waited++;
    end
    if (!rsp_got) fail("no response to the first of two requests");
    else if ({rsp_bytes[2], rsp_bytes[3]} !== 16'h0001) fail("response belongs to the dropped request");
    rsp_wanted = 1'b0;
    ring_busy = 1'b0;
    reg_check(ADDR_THRESHOLD);
  endtask

  // frames around the ring reset release
  task automatic ring_release_frames();
    int frame [$];
    int waited;
    logic [31:0] earlier;
    for (int edge_index = 1; edge_index <= 4; edge_index++) begin
      while (ring_busy) @(ring_tick);
      ring_busy = 1'b1;
      @(ring_tick);
      ring_reset_assert();
      ring_release_at = ring_cycle + 4;
      rsp_wanted = 1'b1;
      rsp_got = 1'b0;
      repeat (2 + edge_index) ring_tx.push_back(-1);
      frame = '{NODE, 8'h01, 8'h00, 8'h00};
      ring_send(frame);
      waited = 0;
      while (waited < 60) begin
        @(ring_tick);
        waited++;
      end
      if (edge_index >= 3) begin
        if (!rsp_got) fail($sformatf("frame starting at edge %0d after the ring reset was not answered", edge_index));
        else if (rsp_bytes[1] !== RSP_OK || {rsp_bytes[4], rsp_bytes[5], rsp_bytes[6], rsp_bytes[7]} !== ID_WORD)
          fail($sformatf("frame at edge %0d answered %h with %h", edge_index, rsp_bytes[1], {rsp_bytes[4], rsp_bytes[5], rsp_bytes[6], rsp_bytes[7]}));
      end else if (rsp_got) begin
        fail($sformatf("frame starting at edge %0d after the ring reset was answered", edge_index));
      end
      rsp_wanted = 1'b0;
      ring_busy = 1'b0;
      reg_check(ADDR_ID);
    end

    // release inside a frame
    earlier = model.read_reg(ADDR_THRESHOLD);
    for (int variant = 0; variant < 2; variant++) begin
      while (ring_busy) @(ring_tick);
      ring_busy = 1'b1;
      @(ring_tick);
      ring_reset_assert();
      ring_release_at = ring_cycle + 4;
      rsp_wanted = 1'b1;
      rsp_got = 1'b0;
      if (variant == 0) frame = '{NODE, 8'h02, 8'h00, 8'h03, 8'hCA, 8'hFE, 8'h00, 8'h01};
      else frame = '{NODE, NODE, 8'h02, 8'h00, 8'h03, 8'hCA, 8'hFE, 8'h00, 8'h02, NODE, 8'h02, 8'h00, 8'h03, 8'h00};
      ring_send(frame);
      waited = 0;
      while (waited < 60) begin
        @(ring_tick);
        waited++;
      end
      if (rsp_got) fail("frame cut by the ring reset release was answered");
      rsp_wanted = 1'b0;
      ring_busy = 1'b0;
      reg_check(ADDR_THRESHOLD);
    end
    if (model.read_reg(ADDR_THRESHOLD) !== earlier) fail("bench lost track of THRESHOLD");
  endtask

  // one access, reset at a given core cycle
  int sweep_ok = 0;
  int sweep_failed = 0;
  int sweep_lost = 0;

  task automatic sweep_case(int kind, int which, int offset, int unsigned energy_word, ref int failed_seen);
    bit got;
    logic [7:0] code;
    logic [31:0] value;
    logic [31:0] earlier;
    logic [31:0] written;
    logic [31:0] check;
    int unsigned addr;
    int tries;
    addr = (kind == 1) ? energy_word : ADDR_THRESHOLD;
    earlier = model.read_reg(addr);
    written = 32'h5A00_0000 | 32'(offset) | (32'(which) << 16) | (32'(kind) << 12);
    req_started = 1'b0;
    fork
      ring_access(kind == 2, addr, written, got, code, value, 60);
      begin
        while (!req_started) @(core_tick);
        while (core_cycle < req_first_core + offset) @(core_tick);
        if (which == 0) begin
          core_reset_assert();
          #(160.0);
          core_release_at = core_cycle + 1;
        end else begin
          ring_reset_assert();
          #(160.0);
          ring_release_at = ring_cycle + 1;
        end
        while (core_in_reset || ring_in_reset) @(core_tick);
      end
    join
    ring_cycles(3);

    if (which == 0 && !got) fail($sformatf("no response to access kind %0d with a core reset at cycle %0d", kind, offset));
    if (!got) sweep_lost++;
    else if (code == RSP_OK) sweep_ok++;
    else sweep_failed++;
    if (got) begin
      if (code == RSP_FAILED) begin
        failed_seen++;
        if (which == 1) fail($sformatf("failed status with only a ring reset (kind %0d, cycle %0d)", kind, offset));
      end else if (code == RSP_OK) begin
        if (kind == 0 && value !== earlier && value !== model.read_reg(addr))
          fail($sformatf("read across a core reset at cycle %0d gave %h (before %h)", offset, value, earlier));
        if (kind == 1 && value !== earlier)
          fail($sformatf("energy read with a %s reset at cycle %0d gave %h, memory holds %h", which ? "ring" : "core", offset, value, earlier));
      end else begin
        fail($sformatf("access kind %0d with a reset at cycle %0d answered %h", kind, offset, code));
      end
    end

    // fresh request after the reset
    for (tries = 0; tries < 6; tries++) begin
      ring_access(1'b0, ADDR_FRAME_LEN, 32'h0, got, code, value, 60);
      if (got && code == RSP_OK) break;
      if (got && code == RSP_FAILED && $realtime - core_release_time < 2000.0) continue;
      fail($sformatf("first access after the reset (kind %0d, cycle %0d) got %0d %h", kind, offset, got, code));
      break;
    end
    if (got && code == RSP_OK && value !== model.read_reg(ADDR_FRAME_LEN))
      fail($sformatf("read of FRAME_LEN after a reset gave %h, expected %h", value, model.read_reg(ADDR_FRAME_LEN)));

    if (kind == 2) begin
      ring_access(1'b0, ADDR_THRESHOLD, 32'h0, got, code, check, 60);
      if (!got || code != RSP_OK) fail("THRESHOLD not readable after the sweep");
      else if (check === written) model.write_reg(ADDR_THRESHOLD, written);
      else if (check !== model.read_reg(ADDR_THRESHOLD))
        fail($sformatf("THRESHOLD %h after a write cut by a %s reset, expected %h or %h", check, which ? "ring" : "core", model.read_reg(ADDR_THRESHOLD), written));
    end
  endtask

  task automatic reset_sweeps();
    int unsigned energy_word;
    longint start_core;
    longint span;
    int failed_seen;
    bit got;
    logic [7:0] code;
    logic [31:0] value;
    energy_word = ADDR_ENERGY + 32'h0280 + $urandom_range(0, 127);
    reg_check(energy_word);
    reg_write(ADDR_THRESHOLD, 32'h1234_5678);
    for (int kind = 0; kind < 3; kind++) begin
      req_started = 1'b0;
      ring_access(kind == 2, (kind == 1) ? energy_word : ADDR_THRESHOLD, 32'h1234_5678, got, code, value);
      span = core_cycle - req_first_core;
      note($sformatf("access kind %0d takes %0d core cycles", kind, span));
      for (int which = 0; which < 2; which++) begin
        failed_seen = 0;
        for (int offset = 0; offset <= span; offset++) begin
          sweep_case(kind, which, offset, energy_word, failed_seen);
          if (which == 0 && model.read_reg(ADDR_THRESHOLD) != 32'h1234_5678) reg_write(ADDR_THRESHOLD, 32'h1234_5678);
        end
        if (which == 0 && failed_seen == 0) fail($sformatf("no access of kind %0d was failed by a core reset", kind));
        note($sformatf("%s reset across access kind %0d: %0d answered ok, %0d failed, %0d unanswered",
                       which ? "ring" : "core", kind, sweep_ok, sweep_failed, sweep_lost));
        sweep_ok = 0;
        sweep_failed = 0;
        sweep_lost = 0;
      end
    end
  endtask

  task automatic core_held_in_reset();
    bit got;
    logic [7:0] code;
    logic [31:0] value;
    int unsigned addrs [6];
    int tries;
    addrs = '{ADDR_ID, ADDR_THRESHOLD, ADDR_ENERGY + 32'h0345, ADDR_THRESHOLD, 32'h000E, ADDR_STATUS};
    @(core_tick);
    core_reset_assert();
    cycles(40);
    for (int k = 0; k < 12; k++) begin
      ring_access(k % 6 == 3, addrs[k % 6], $urandom, got, code, value);
      if (!got) fail("no response with the core in reset");
      else begin
        if (code !== RSP_FAILED) fail($sformatf("access %0d answered %h with the core in reset", k, code));
        if (rsp_first_cycle - req_last_cycle > 8) fail($sformatf("failed answer took %0d ring cycles", rsp_first_cycle - req_last_cycle));
      end
      if (k == 5) ring_forward('{8'h07, 8'h01, 8'h02});
    end
    core_release_at = core_cycle + 1;
    while (core_in_reset) @(core_tick);
    for (tries = 0; tries < 6; tries++) begin
      ring_access(1'b0, ADDR_ID, 32'h0, got, code, value);
      if (!got) fail("no response just after the core reset");
      if (!got || code != RSP_FAILED) break;
    end
    if (got && (code !== RSP_OK || value !== ID_WORD)) fail($sformatf("first read after the core reset: %h %h", code, value));
    for (int a = 1; a <= 'hD; a++) reg_check(a);
  endtask

  task automatic test_ring();
    watchdog_us = 9000.0;
    power_up();
    setup_search(2300, 1, 2, 4, 3);
    start_signal(2300);
    wait_frame(2);
    fade_and_reacquire(1, 0);
    wait_replay_idle(20000);
    hold_samples();
    cycles(200);
    register_map();
    request_overlap();
    ring_release_frames();
    reset_sweeps();
    core_held_in_reset();
    finish_test();
  endtask

  // resets alone and together

  task automatic bring_up(int length = 2300, int reg_length = 0);
    samples_on = 1'b1;
    setup_search((reg_length > 0) ? reg_length : length, 1 + $urandom_range(0, 1), 4, 4, 3);
    jitter_t = 20;
    jitter_f = 2000;
    start_signal(length);
    wait_frame(2);
    fade_and_reacquire(1 + int'(model.read_reg(ADDR_SEARCH) & 3), 0);
  endtask

  task automatic after_core_release_access();
    // first-cycle accesses after a core reset. The samples at the first two edges must be ignored.
    early_samples = 1'b1;
    rec_wait = 0;
    rec_queue.push_back({32'($urandom), 32'($urandom), 32'($urandom) & ~32'h1});
  endtask

  // core reset while the peak result is valid
  task automatic core_reset_at_peak();
    int headers;
    int failed;
    int falls;
    longint window;
    longint limit;
    logic [3:0] previous;

    headers = 1 + $urandom_range(0, 1);
    failed = $urandom_range(0, 1);
    set_headers(headers, 4, 4, 3);
    wait_frame(frame_now() + 2);
    window = coast_first_window(frame_now() + 1);
    fade(frame_now() + 1, window + longint'(headers * failed));
    limit = header_at(window + headers) + frame_len_sig;
    falls = 0;
    previous = status;
    while (falls < headers && n_acc < limit) begin
      @(core_tick);
      if (previous[2] === 1'b1 && status[2] === 1'b0) falls++;
      previous = status;
    end
    if (falls < headers) begin
      fail($sformatf("search of %0d headers saw %0d window ends", headers, falls));
      return;
    end

    // the result is valid from the third edge after the window flag falls until the control takes it
    cycles(3);
    if (status !== 4'b0010 || handoff_valid !== 1'b0) fail($sformatf("status %b before the reset at the peak result", status));
    core_reset_assert();
    core_release_at = core_cycle + longint'($ceil(160.0 / period_ns));
    after_core_release_access();
    while (core_in_reset) @(core_tick);

    for (int k = 0; k < 200; k++) begin
      @(core_tick);
      if (status !== 4'h0 || handoff_valid !== 1'b0 || replay_tvalid !== 1'b0) begin
        fail($sformatf("status %b, handoff_valid %b, replay_tvalid %b %0d cycles after a reset at the peak result",
                       status, handoff_valid, replay_tvalid, k + 1));
        break;
      end
    end
    reg_check(ADDR_STATUS);
    reg_check(ADDR_PEAK);
    reg_check(ADDR_PEAK_ENERGY);
    bring_up();
  endtask

  task automatic test_resets();
    watchdog_us = 9000.0;
    fork
      begin
        repeat (20) begin
          #7.0;
          scan_en = $urandom;
          scan_in = $urandom;
        end
        scan_en = 1'b0;
        scan_in = 8'h00;
      end
    join_none
    power_up(1'b1);
    bring_up();
    wait_replay_idle(20000);
    wait_frame(frame_now() + 1, 900);

    // both resets at minimum length
    @(ring_tick);
    ring_reset_assert();
    core_reset_assert();
    repeat (8) begin
      #10.0;
      scan_en = $urandom;
      scan_in = $urandom;
    end
    scan_en = 1'b0;
    scan_in = 8'h00;
    test_mode = 1'b0;
    ring_release_at = ring_cycle + 1;
    core_release_at = core_cycle + 1;
    after_core_release_access();
    while (core_in_reset || ring_in_reset) @(core_tick);
    ring_cycles(3);
    bring_up();

    // core reset during a window
    background_on = 1'b1;
    fork
      background_traffic();
    join_none
    wait_frame(frame_now() + 2);
    fade(frame_now() + 1, frame_now() + 3);
    wait_status(4'b0100, 4'b0100, 12000, "window before the core reset");
    cycles($urandom_range(10, 300));
    @(core_tick);
    core_reset_assert();
    core_release_at = core_cycle + longint'($ceil(160.0 / period_ns));
    after_core_release_access();
    while (core_in_reset) @(core_tick);
    bring_up();
    core_reset_at_peak();

    // core reset during a replay, then a frame length below the clamp
    tready_percent = 20;
    wait_frame(frame_now() + 2);
    fade_and_reacquire(1, 0);
    wait_frame(frame_now() + 1, record_phase - 4);
    core_reset_pulse();
    tready_percent = 100;
    bring_up(2048, 1000);
    wait_frame(frame_now() + 2);
    fade_and_reacquire(1, 0);

    // ring reset during a search
    wait_frame(frame_now() + 2);
    fade(frame_now() + 1, frame_now() + 3);
    wait_status(4'b0100, 4'b0100, 12000, "window before the ring reset");
    ring_reset_pulse();
    wait_handoff(5);
    wait_frame(frame_now() + 2);
    ring_reset_pulse();
    probe_state(400);
    background_on = 1'b0;
    ring_cycles(100);

    // minimum-length resets from random states
    for (int k = 0; k < 6; k++) begin
      int choice;
      choice = k % 3;
      tready_percent = 30 + $urandom_range(0, 70);
      wait_frame(frame_now() + 1);
      if ($urandom_range(0, 1)) fade(frame_now() + 1, frame_now() + 2);
      cycles($urandom_range(0, 2 * frame_len_sig));
      if (choice == 0) begin
        core_reset_pulse();
      end else if (choice == 1) begin
        ring_reset_pulse();
      end else begin
        both_resets();
      end
      if (choice != 1) begin
        after_core_release_access();
        bring_up();
      end else begin
        reg_check(ADDR_ID);
        wait_frame(frame_now() + 1);
        fade_and_reacquire(1 + int'(model.read_reg(ADDR_SEARCH) & 3), 0);
      end
    end
    finish_test();
  endtask

  // records outside track

  task automatic test_records();
    longint first;
    longint window;
    int earlier;
    int burst_before;
    watchdog_us = 9000.0;
    power_up();
    setup_search(2300, 1, 2, 6, 2);
    jitter_t = 30;
    jitter_f = 3000;
    jitter_p = 6000;
    start_signal(2300);
    wait_frame(4);

    // loss-of-lock records while coasting
    extra_phase = 60;
    extra_locked = 1'b0;
    earlier = event_count[EV_LOST];
    first = frame_now() + 1;
    fade(first, first + 4);
    wait_status(4'b1011, 4'b1000, 5 * 2300 * 2, "lost search back to idle");
    if (event_count[EV_LOST] != earlier + 1) fail("model did not lose the search");

    // gains at their limits. Phase gets P + R = 0, timing gets R = 0 and the frequency covariance saturates.
    reg_write(ADDR_P_INIT, 32'h0);
    reg_write(ADDR_Q_P, 32'h0);
    reg_write(ADDR_R_P, 32'h0);
    reg_write(ADDR_R_P + 3, 32'h0);
    reg_write(ADDR_Q_P + 1, 32'h00FF_FFFF);

    // a locked record in idle starts tracking again
    relock_on_idle = 1'b1;
    extra_phase = -1;
    wait_status(4'b1011, 4'b0001, 6 * 2300 * 2, "track after idle");
    relock_on_idle = 1'b0;
    wait_frame(frame_now() + 3);
    probe_state(400);

    // a locked record during a coast is dropped as well
    extra_phase = 1400;
    extra_locked = 1'b1;
    fade_and_reacquire(1, 1);
    extra_phase = -1;
    wait_frame(frame_now() + 3);

    // records around the handoff
    first = frame_now() + 1;
    window = coast_first_window(first);
    fade(first, window);
    wait_frame(window, 220);
    earlier = handoffs;
    burst_before = burst_taken;
    burst_unlocked = 1'b1;
    while (handoffs == earlier && n_acc < header_at(window) + 600) @(core_tick);
    cycles(40);
    burst_unlocked = 1'b0;
    if (handoffs == earlier) fail("no handoff during the record burst");
    if (burst_taken - burst_before < 60) fail("record burst not taken around the handoff");
    if (burst_at_handoff != 1) fail($sformatf("%0d loss-of-lock records offered in the handoff_valid cycle", burst_at_handoff));
    if (burst_taken_at_handoff != 0) fail("loss-of-lock record taken in the handoff_valid cycle");
    wait_frame(frame_now() + 3);
    if (status !== 4'b0001) fail($sformatf("status %b after a burst at the handoff", status));

    // a locked record taken just before handoff_valid. The demodulator then skips a frame, since the record describes the next one.
    set_headers(1, 2, 6, 3);
    lost_sends_unlocked = 1'b0;
    first = frame_now() + 1;
    window = coast_first_window(first);
    fade(first, window);
    wait_frame(window, 220);
    earlier = handoffs;
    burst_before = locked_at_fire;
    burst_record = measurement_ahead(window + 1);
    burst_locked = 1'b1;
    while (handoffs == earlier && n_acc < header_at(window) + 600) @(core_tick);
    burst_locked = 1'b0;
    if (handoffs == earlier) fail("no handoff during the locked record burst");
    if (locked_at_fire != burst_before + 1) fail("locked record at the handoff not taken");
    relock_frame = window + 2;
    wait_frame(window + 2, record_phase + 200);
    lost_sends_unlocked = 1'b1;
    if (status !== 4'b0001) fail($sformatf("status %b after a locked record at the handoff", status));
    probe_state(400);
    set_headers(1, 2, 6, 2);

    // no lock after a handoff
    relock_on_handoff = 1'b0;
    first = frame_now() + 1;
    fade(first, first + 1);
    wait_handoff(4);
    first = frame_now() + 2;
    timeout_entry();
    wait_frame(first, record_phase + 400);
    if (status[1] !== 1'b1) fail("no coast after a handoff without lock");
    probe_state();
    relock_on_handoff = 1'b1;
    wait_handoff(5);
    wait_frame(frame_now() + 3);

    // records stop, timeout field 0
    lost_sends_unlocked = 1'b0;
    set_headers(1, 2, 6, 0);
    first = frame_now() + 1;
    wait_frame(first, -10);
    demod_state = DEMOD_LOST;
    fade(first, first + 2);
    wait_status(4'b0010, 4'b0010, 2 * 2300 * 2, "coast after one silent frame");
    set_headers(1, 2, 6, 2);
    wait_handoff(6);
    lost_sends_unlocked = 1'b1;
    wait_frame(frame_now() + 2);
    probe_state(400);
    finish_test();
  endtask

  // random mix

  task automatic random_settings();
    int length;
    length = 2200 + $urandom_range(0, 600);
    rec_gaps = $urandom_range(0, 1);
    reg_write(ADDR_FRAME_LEN, 32'(length));
    reg_write(ADDR_SEARCH, search_word(1 + $urandom_range(0, 3), 2 + $urandom_range(0, 3), $urandom_range(0, 20), 2 + $urandom_range(0, 1), $urandom_range(10, 15)));
    reg_write(ADDR_WINDOW_SHIFT, 32'(int'($urandom_range(0, 100)) - 50) & 32'h0000_FFFF);
    reg_write(ADDR_THRESHOLD, 32'h0008_0000 << $urandom_range(0, 2));
    reg_write(ADDR_P_INIT, 32'h0001_0000 << $urandom_range(0, 8));
    for (int k = 0; k < 4; k++) begin
      reg_write(ADDR_Q_P + k, 32'h0000_1000 << $urandom_range(0, 6));
      reg_write(ADDR_R_P + k, 32'h0000_0400 << $urandom_range(0, 6));
    end
    gap_percent = $urandom_range(0, 1) ? 0 : 5 + $urandom_range(0, 15);
    jitter_t = $urandom_range(0, 64);
    jitter_f = $urandom_range(0, 20000);
    jitter_p = $urandom_range(0, 30000);
    noise_level = 3 + $urandom_range(0, 5);
    amplitude = 80 + $urandom_range(0, 30);
    carrier_rate = 32'($urandom_range(0, 6)) - 32'd3;
    start_signal(length);
  endtask

  task automatic test_random();
    int headers;
    int limit;
    watchdog_us = 9000.0;
    lost_allowed = 1'b1;
    relock_on_idle = 1'b1;
    power_up();
    random_settings();
    wait_frame(3);
    for (int k = 0; k < 14; k++) begin
      int op;
      op = $urandom_range(0, 11);
      headers = 1 + int'(model.read_reg(ADDR_SEARCH) & 3);
      limit = int'((model.read_reg(ADDR_SEARCH) >> 4) & 15);
      tready_percent = ($urandom_range(0, 2) == 0) ? 15 : 100;
      if (op <= 5) begin
        fade_and_reacquire(headers, $urandom_range(0, limit - 1), 32'(int'($urandom_range(0, 6)) - 3) * (BIN_STEP / 2), int'($urandom_range(0, 20)) - 10);
      end else if (op == 6) begin
        probe_state();
      end else if (op == 7) begin
        reg_write(ADDR_SEARCH, search_word(1 + $urandom_range(0, 3), 2 + $urandom_range(0, 3), $urandom_range(0, 63), 2 + $urandom_range(0, 1), $urandom_range(10, 15)));
        reg_write(ADDR_Q_P + $urandom_range(0, 3), 32'h0000_1000 << $urandom_range(0, 6));
      end else if (op == 8) begin
        wait_replay_idle(60000);
        read_energy(48);
      end else if (op == 9) begin
        cycles($urandom_range(0, frame_len_sig));
        ring_reset_pulse();
        reg_check(ADDR_ID);
      end else begin
        cycles($urandom_range(0, 2 * frame_len_sig));
        if (op == 10) core_reset_pulse();
        else both_resets();
        after_core_release_access();
        random_settings();
        wait_frame(2);
      end
      wait_frame(frame_now() + 4);
    end
    finish_test();
  endtask

  initial begin
    for (int k = 0; k < 1024; k++) begin
      cos_table[k] = $cos(2.0 * 3.14159265358979 * real'(k) / 1024.0);
      sin_table[k] = $sin(2.0 * 3.14159265358979 * real'(k) / 1024.0);
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    model = new();
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "fades": test_fades();
      "replay": test_replay();
      "energy": test_energy();
      "ring": test_ring();
      "resets": test_resets();
      "records": test_records();
      "random": test_random();
      default: begin
        verdict_given = 1'b1;
        $display("BENCH FAIL: unknown test %s", test_name);
        $error("unknown test");
        $finish;
      end
    endcase
  end

endmodule
