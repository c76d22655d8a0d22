module acq_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  sample_i,
  input  logic [7:0]  sample_q,
  input  logic        sample_valid,
  input  logic        seed_load,
  input  logic [31:0] seed_phase,
  input  logic [31:0] seed_freq,
  input  logic [31:0] seed_rate,
  input  logic [23:0] seed_sample,
  output logic        raw_valid,
  output logic [7:0]  raw_i,
  output logic [7:0]  raw_q,
  output logic [23:0] raw_index,
  output logic [23:0] sample_count,
  output logic        derot_valid,
  output logic [7:0]  derot_i,
  output logic [7:0]  derot_q,
  output logic [23:0] derot_index,
  output logic        derot_seeded
);

  // input register and sample counter
  logic [23:0] accepted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
      raw_i <= '0;
      raw_q <= '0;
      accepted <= '0;
    end else begin
      raw_valid <= sample_valid;
      raw_i <= sample_i;
      raw_q <= sample_q;
      if (raw_valid) begin
        accepted <= accepted + 24'd1;
      end
    end
  end

  assign raw_index = accepted;
  assign sample_count = accepted + {23'd0, raw_valid};

  // staged seed
  logic        seed_pending;
  logic [31:0] staged_phase;
  logic [31:0] staged_freq;
  logic [31:0] staged_rate;
  logic [23:0] staged_sample;
  logic [23:0] seed_distance;
  logic        seed_hit;

  assign seed_distance = raw_index - staged_sample;
  assign seed_hit = raw_valid & seed_pending & (seed_distance < 24'h80_0000);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_pending <= 1'b0;
      staged_phase <= '0;
      staged_freq <= '0;
      staged_rate <= '0;
      staged_sample <= '0;
    end else begin
      if (seed_load) begin
        seed_pending <= 1'b1;
        staged_phase <= seed_phase;
        staged_freq <= seed_freq;
        staged_rate <= seed_rate;
        staged_sample <= seed_sample;
      end else if (seed_hit) begin
        seed_pending <= 1'b0;
      end
    end
  end

  // accumulator values one sample after a load, computed ahead so that the
  // recurrence itself is one adder and the reseed mux
  logic        load;
  logic [7:0]  load_theta;
  logic [31:0] load_phase;
  logic [47:0] load_freq;
  logic [31:0] load_rate;
  logic        stage_valid;
  logic [7:0]  stage_i;
  logic [7:0]  stage_q;
  logic [23:0] stage_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load <= 1'b0;
      load_theta <= '0;
      load_phase <= '0;
      load_freq <= '0;
      load_rate <= '0;
      stage_valid <= 1'b0;
      stage_i <= '0;
      stage_q <= '0;
      stage_index <= '0;
    end else begin
      load <= seed_hit;
      load_theta <= staged_phase[31:24];
      load_phase <= staged_phase + staged_freq;
      load_freq <= {staged_freq, 16'd0} + {{16{staged_rate[31]}}, staged_rate};
      load_rate <= staged_rate;
      stage_valid <= raw_valid;
      stage_i <= raw_i;
      stage_q <= raw_q;
      stage_index <= raw_index;
    end
  end

  // second-order nco
  logic [31:0] phase_acc;
  logic [47:0] freq_acc;
  logic [31:0] rate_acc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_acc <= '0;
      freq_acc <= '0;
      rate_acc <= '0;
    end else if (stage_valid) begin
      if (load) begin
        phase_acc <= load_phase;
        freq_acc <= load_freq;
        rate_acc <= load_rate;
      end else begin
        phase_acc <= phase_acc + freq_acc[47:16];
        freq_acc <= freq_acc + {{16{rate_acc[31]}}, rate_acc};
      end
    end
  end

  // table lookup
  logic [7:0] theta;
  logic [7:0] cosine;
  logic [7:0] sine;

  assign theta = load ? load_theta : phase_acc[31:24];

  acq_trig_table table_rom (
    .theta(theta),
    .cosine(cosine),
    .sine(sine)
  );

  logic              trig_valid;
  logic              trig_seeded;
  logic [23:0]       trig_index;
  logic signed [7:0] trig_i;
  logic signed [7:0] trig_q;
  logic signed [7:0] trig_cos;
  logic signed [7:0] trig_sin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_valid <= 1'b0;
      trig_seeded <= 1'b0;
      trig_index <= '0;
      trig_i <= '0;
      trig_q <= '0;
      trig_cos <= '0;
      trig_sin <= '0;
    end else begin
      trig_valid <= stage_valid;
      trig_seeded <= stage_valid & load;
      trig_index <= stage_index;
      trig_i <= stage_i;
      trig_q <= stage_q;
      trig_cos <= cosine;
      trig_sin <= sine;
    end
  end

  // products
  logic               product_valid;
  logic               product_seeded;
  logic [23:0]        product_index;
  logic signed [15:0] product_ic;
  logic signed [15:0] product_qs;
  logic signed [15:0] product_qc;
  logic signed [15:0] product_is;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_seeded <= 1'b0;
      product_index <= '0;
      product_ic <= '0;
      product_qs <= '0;
      product_qc <= '0;
      product_is <= '0;
    end else begin
      product_valid <= trig_valid;
      product_seeded <= trig_seeded;
      product_index <= trig_index;
      product_ic <= trig_i * trig_cos;
      product_qs <= trig_q * trig_sin;
      product_qc <= trig_q * trig_cos;
      product_is <= trig_i * trig_sin;
    end
  end

  // rounding and clamp
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [9:0]  scaled_i;
  logic signed [9:0]  scaled_q;
  logic [7:0]         clamped_i;
  logic [7:0]         clamped_q;

  assign sum_i = 17'(product_ic) + 17'(product_qs) + 17'sd64;
  assign sum_q = 17'(product_qc) - 17'(product_is) + 17'sd64;
  assign scaled_i = 10'(sum_i >>> 7);
  assign scaled_q = 10'(sum_q >>> 7);

  always_comb begin
    clamped_i = scaled_i[7:0];
    if (scaled_i > 10'sd127) begin
      clamped_i = 8'd127;
    end else if (scaled_i < -10'sd127) begin
      clamped_i = 8'h81;
    end
  end

  always_comb begin
    clamped_q = scaled_q[7:0];
    if (scaled_q > 10'sd127) begin
      clamped_q = 8'd127;
    end else if (scaled_q < -10'sd127) begin
      clamped_q = 8'h81;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      derot_valid <= 1'b0;
      derot_seeded <= 1'b0;
      derot_index <= '0;
      derot_i <= '0;
      derot_q <= '0;
    end else begin
      derot_valid <= product_valid;
      derot_seeded <= product_seeded;
      derot_index <= product_index;
      derot_i <= clamped_i;
      derot_q <= clamped_q;
    end
  end

endmodule
