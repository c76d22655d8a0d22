module acq_dft (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             in_valid,
  input  logic [23:0]      in_index,
  input  logic [8*11-1:0]  seg_re,
  input  logic [8*11-1:0]  seg_im,
  output logic             out_valid,
  output logic [23:0]      out_index,
  output logic [8*15-1:0]  bin_re,
  output logic [8*15-1:0]  bin_im
);

  logic                 gate_enable;
  logic                 dft_clk;
  logic [4:1]           stage_valid;
  logic [23:0]          index [4:1];
  logic signed [10:0]   sum_re [8];
  logic signed [10:0]   sum_im [8];
  logic signed [11:0]   outer_re [2][2];
  logic signed [11:0]   outer_im [2][2];
  logic signed [11:0]   inner_re [2][2];
  logic signed [11:0]   inner_im [2][2];
  logic signed [12:0]   even_re [4][4:1];
  logic signed [12:0]   even_im [4][4:1];
  logic signed [12:0]   odd_re [4];
  logic signed [12:0]   odd_im [4];
  logic signed [12:0]   odd_late_re [2][4:2];
  logic signed [12:0]   odd_late_im [2][4:2];
  logic signed [13:0]   plus [2][3:2];
  logic signed [13:0]   minus [2][3:2];
  logic signed [16:0]   plus_x5 [2];
  logic signed [16:0]   minus_x5 [2];
  logic signed [19:0]   plus_x45 [2];
  logic signed [19:0]   minus_x45 [2];
  logic signed [21:0]   plus_x181 [2];
  logic signed [21:0]   minus_x181 [2];
  logic signed [13:0]   twiddle_u [2];
  logic signed [13:0]   twiddle_v [2];

  // clock gate
  assign gate_enable = enable | in_valid | (|stage_valid);

  acq_clock_gate dft_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gclk(dft_clk)
  );

  // valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[3:1], in_valid};
      out_valid <= stage_valid[4];
    end
  end

  always_ff @(posedge dft_clk) begin
    index[1] <= in_index;
    for (int stage = 2; stage <= 4; stage++) begin
      index[stage] <= index[stage-1];
    end
    out_index <= index[4];
  end

  for (genvar k = 0; k < 8; k++) begin : g_input
    assign sum_re[k] = seg_re[11*k +: 11];
    assign sum_im[k] = seg_im[11*k +: 11];
  end

  // half 0 takes S0, S2, S4, S6 and half 1 takes S1, S3, S5, S7
  for (genvar half = 0; half < 2; half++) begin : g_half
    assign outer_re[half][0] = 12'(sum_re[half]) + 12'(sum_re[half+4]);
    assign outer_im[half][0] = 12'(sum_im[half]) + 12'(sum_im[half+4]);
    assign outer_re[half][1] = 12'(sum_re[half]) - 12'(sum_re[half+4]);
    assign outer_im[half][1] = 12'(sum_im[half]) - 12'(sum_im[half+4]);
    assign inner_re[half][0] = 12'(sum_re[half+2]) + 12'(sum_re[half+6]);
    assign inner_im[half][0] = 12'(sum_im[half+2]) + 12'(sum_im[half+6]);
    assign inner_re[half][1] = 12'(sum_re[half+2]) - 12'(sum_re[half+6]);
    assign inner_im[half][1] = 12'(sum_im[half+2]) - 12'(sum_im[half+6]);
  end

  // four-point transforms
  always_ff @(posedge dft_clk) begin
    even_re[0][1] <= 13'(outer_re[0][0]) + 13'(inner_re[0][0]);
    even_im[0][1] <= 13'(outer_im[0][0]) + 13'(inner_im[0][0]);
    even_re[1][1] <= 13'(outer_re[0][1]) + 13'(inner_im[0][1]);
    even_im[1][1] <= 13'(outer_im[0][1]) - 13'(inner_re[0][1]);
    even_re[2][1] <= 13'(outer_re[0][0]) - 13'(inner_re[0][0]);
    even_im[2][1] <= 13'(outer_im[0][0]) - 13'(inner_im[0][0]);
    even_re[3][1] <= 13'(outer_re[0][1]) - 13'(inner_im[0][1]);
    even_im[3][1] <= 13'(outer_im[0][1]) + 13'(inner_re[0][1]);

    odd_re[0] <= 13'(outer_re[1][0]) + 13'(inner_re[1][0]);
    odd_im[0] <= 13'(outer_im[1][0]) + 13'(inner_im[1][0]);
    odd_re[1] <= 13'(outer_re[1][1]) + 13'(inner_im[1][1]);
    odd_im[1] <= 13'(outer_im[1][1]) - 13'(inner_re[1][1]);
    odd_re[2] <= 13'(outer_re[1][0]) - 13'(inner_re[1][0]);
    odd_im[2] <= 13'(outer_im[1][0]) - 13'(inner_im[1][0]);
    odd_re[3] <= 13'(outer_re[1][1]) - 13'(inner_im[1][1]);
    odd_im[3] <= 13'(outer_im[1][1]) + 13'(inner_re[1][1]);
  end

  // terms without a twiddle wait for the twiddled ones
  always_ff @(posedge dft_clk) begin
    for (int q = 0; q < 4; q++) begin
      even_re[q][2] <= even_re[q][1];
      even_im[q][2] <= even_im[q][1];
    end
    for (int t = 0; t < 2; t++) begin
      odd_late_re[t][2] <= odd_re[2*t];
      odd_late_im[t][2] <= odd_im[2*t];
    end
    for (int stage = 3; stage <= 4; stage++) begin
      for (int q = 0; q < 4; q++) begin
        even_re[q][stage] <= even_re[q][stage-1];
        even_im[q][stage] <= even_im[q][stage-1];
      end
      for (int t = 0; t < 2; t++) begin
        odd_late_re[t][stage] <= odd_late_re[t][stage-1];
        odd_late_im[t][stage] <= odd_late_im[t][stage-1];
      end
    end
  end

  // twiddles of odd terms 1 and 3, one adder per stage with 181 = 4 * 5 * 9 + 1
  for (genvar t = 0; t < 2; t++) begin : g_twiddle
    localparam int Q = 2 * t + 1;

    always_ff @(posedge dft_clk) begin
      plus[t][2] <= 14'(odd_re[Q]) + 14'(odd_im[Q]);
      minus[t][2] <= 14'(odd_im[Q]) - 14'(odd_re[Q]);
      plus[t][3] <= plus[t][2];
      minus[t][3] <= minus[t][2];
    end

    assign plus_x5[t] = 17'(plus[t][2]) + (17'(plus[t][2]) <<< 2);
    assign minus_x5[t] = 17'(minus[t][2]) + (17'(minus[t][2]) <<< 2);

    always_ff @(posedge dft_clk) begin
      plus_x45[t] <= 20'(plus_x5[t]) + (20'(plus_x5[t]) <<< 3);
      minus_x45[t] <= 20'(minus_x5[t]) + (20'(minus_x5[t]) <<< 3);
    end

    assign plus_x181[t] = (22'(plus_x45[t]) <<< 2) + 22'(plus[t][3]);
    assign minus_x181[t] = (22'(minus_x45[t]) <<< 2) + 22'(minus[t][3]);

    always_ff @(posedge dft_clk) begin
      twiddle_u[t] <= 14'(plus_x181[t] >>> 8);
      twiddle_v[t] <= 14'(minus_x181[t] >>> 8);
    end
  end

  // output butterflies
  always_ff @(posedge dft_clk) begin
    bin_re[15*0 +: 15] <= 15'(even_re[0][4]) + 15'(odd_late_re[0][4]);
    bin_im[15*0 +: 15] <= 15'(even_im[0][4]) + 15'(odd_late_im[0][4]);
    bin_re[15*4 +: 15] <= 15'(even_re[0][4]) - 15'(odd_late_re[0][4]);
    bin_im[15*4 +: 15] <= 15'(even_im[0][4]) - 15'(odd_late_im[0][4]);

    bin_re[15*1 +: 15] <= 15'(even_re[1][4]) + 15'(twiddle_u[0]);
    bin_im[15*1 +: 15] <= 15'(even_im[1][4]) + 15'(twiddle_v[0]);
    bin_re[15*5 +: 15] <= 15'(even_re[1][4]) - 15'(twiddle_u[0]);
    bin_im[15*5 +: 15] <= 15'(even_im[1][4]) - 15'(twiddle_v[0]);

    bin_re[15*2 +: 15] <= 15'(even_re[2][4]) + 15'(odd_late_im[1][4]);
    bin_im[15*2 +: 15] <= 15'(even_im[2][4]) - 15'(odd_late_re[1][4]);
    bin_re[15*6 +: 15] <= 15'(even_re[2][4]) - 15'(odd_late_im[1][4]);
    bin_im[15*6 +: 15] <= 15'(even_im[2][4]) + 15'(odd_late_re[1][4]);

    bin_re[15*3 +: 15] <= 15'(even_re[3][4]) + 15'(twiddle_v[1]);
    bin_im[15*3 +: 15] <= 15'(even_im[3][4]) - 15'(twiddle_u[1]);
    bin_re[15*7 +: 15] <= 15'(even_re[3][4]) - 15'(twiddle_v[1]);
    bin_im[15*7 +: 15] <= 15'(even_im[3][4]) + 15'(twiddle_u[1]);
  end

endmodule
