module acq_latency_probe (
  input logic        core_clk,
  input logic        core_in_reset,
  input logic        raw_valid,
  input logic [23:0] raw_index,
  input logic [23:0] pred_last_index,
  input logic        peak_start,
  input logic        peak_valid,
  input logic        peak_detected,
  input logic        pred_cmd_valid,
  input logic [2:0]  pred_cmd,
  input logic        seed_load,
  input logic        derot_valid,
  input logic        derot_seeded,
  input logic        handoff_valid
);

  longint cycle = 0;
  longint last_sample = -1;
  longint window_done = -1;
  longint peak_found = -1;
  longint handoff_command = -1;
  longint seed_ready = -1;
  longint seed_used = -1;
  int     handoffs = 0;

  // the last sample of a window reaches the input register one cycle after the pins
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (core_in_reset) begin
      handoff_command <= -1;
      seed_ready <= -1;
      seed_used <= -1;
    end else begin
      if (raw_valid && raw_index == pred_last_index) last_sample <= cycle - 1;
      if (peak_start) window_done <= cycle;
      if (peak_valid && peak_detected) peak_found <= cycle;
      if (pred_cmd_valid && pred_cmd == 3'd4) handoff_command <= cycle;
      if (seed_load && handoff_command >= 0 && seed_ready < 0) seed_ready <= cycle;
      if (derot_valid && derot_seeded && seed_ready >= 0 && seed_used < 0) seed_used <= cycle;
      if (handoff_valid) begin
        handoffs <= handoffs + 1;
        $display("LATENCY handoff %0d lanes %0d peak %0d interpolation %0d correction %0d seed_wait %0d record %0d total %0d",
                 handoffs + 1, window_done - last_sample, peak_found - window_done, handoff_command - peak_found,
                 seed_ready - handoff_command, seed_used - seed_ready, cycle - seed_used, cycle - last_sample);
        handoff_command <= -1;
        seed_ready <= -1;
        seed_used <= -1;
      end
    end
  end

endmodule

bind galium_acq acq_latency_probe latency_probe (.*);
