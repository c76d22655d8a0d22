module acq_peak (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [8*32-1:0]  lane_max,
  input  logic [8*8-1:0]   lane_offset,
  input  logic [31:0]      threshold,
  output logic             valid,
  output logic [2:0]       best_bin,
  output logic [3:0]       signed_bin,
  output logic [7:0]       best_offset,
  output logic [31:0]      best_energy,
  output logic             detected
);

  logic              input_valid;
  logic              pair_valid;
  logic              quad_valid;
  logic [31:0]       lane_energy [8];
  logic [7:0]        lane_position [8];
  logic [31:0]       input_threshold;
  logic [31:0]       pair_threshold;
  logic [31:0]       quad_threshold;
  logic [31:0]       pair_energy [4];
  logic [7:0]        pair_offset [4];
  logic [2:0]        pair_bin [4];
  logic              pair_plus_four;
  logic [31:0]       quad_energy [2];
  logic [7:0]        quad_offset [2];
  logic [2:0]        quad_bin [2];
  logic              quad_plus_four;
  logic              upper_wins;
  logic              upper_detected;
  logic              lower_detected;
  logic [2:0]        final_bin;
  logic              final_negative;

  // valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      pair_valid <= 1'b0;
      quad_valid <= 1'b0;
      valid <= 1'b0;
    end else begin
      input_valid <= start;
      pair_valid <= input_valid;
      quad_valid <= pair_valid;
      valid <= quad_valid;
    end
  end

  // the lane results are held from done until the next arm, so the data
  // stages load every cycle without an enable
  always_ff @(posedge clk) begin
    input_threshold <= threshold;
    for (int b = 0; b < 8; b++) begin
      lane_energy[b] <= lane_max[32*b +: 32];
      lane_position[b] <= lane_offset[8*b +: 8];
    end
  end

  // pairs, the lower bin wins a tie
  always_ff @(posedge clk) begin
    pair_threshold <= input_threshold;
    pair_plus_four <= lane_energy[3] > lane_energy[5];
    for (int p = 0; p < 4; p++) begin
      if (lane_energy[2*p+1] > lane_energy[2*p]) begin
        pair_energy[p] <= lane_energy[2*p+1];
        pair_offset[p] <= lane_position[2*p+1];
        pair_bin[p] <= 3'(2*p+1);
      end else begin
        pair_energy[p] <= lane_energy[2*p];
        pair_offset[p] <= lane_position[2*p];
        pair_bin[p] <= 3'(2*p);
      end
    end
  end

  // quads
  always_ff @(posedge clk) begin
    quad_threshold <= pair_threshold;
    quad_plus_four <= pair_plus_four;
    for (int h = 0; h < 2; h++) begin
      if (pair_energy[2*h+1] > pair_energy[2*h]) begin
        quad_energy[h] <= pair_energy[2*h+1];
        quad_offset[h] <= pair_offset[2*h+1];
        quad_bin[h] <= pair_bin[2*h+1];
      end else begin
        quad_energy[h] <= pair_energy[2*h];
        quad_offset[h] <= pair_offset[2*h];
        quad_bin[h] <= pair_bin[2*h];
      end
    end
  end

  // best bin and threshold test side by side
  assign upper_wins = quad_energy[1] > quad_energy[0];
  assign upper_detected = quad_energy[1] > quad_threshold;
  assign lower_detected = quad_energy[0] > quad_threshold;
  assign final_bin = upper_wins ? quad_bin[1] : quad_bin[0];

  // bins 5 to 7 are negative, bin 4 is +4 only if bin 3 beats bin 5
  assign final_negative = final_bin[2] & ((final_bin[1:0] != 2'd0) | ~quad_plus_four);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_bin <= '0;
      signed_bin <= '0;
      best_offset <= '0;
      best_energy <= '0;
      detected <= 1'b0;
    end else if (quad_valid) begin
      best_bin <= final_bin;
      signed_bin <= {final_negative, final_bin};
      best_offset <= upper_wins ? quad_offset[1] : quad_offset[0];
      best_energy <= upper_wins ? quad_energy[1] : quad_energy[0];
      detected <= upper_wins ? upper_detected : lower_detected;
    end
  end

endmodule
