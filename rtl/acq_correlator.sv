module acq_correlator
  import acq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             in_valid,
  input  logic [7:0]       in_i,
  input  logic [7:0]       in_q,
  input  logic [23:0]      in_index,
  output logic             out_valid,
  output logic [23:0]      out_index,
  output logic [8*11-1:0]  seg_re,
  output logic [8*11-1:0]  seg_im
);

  localparam int LENGTH = 128;
  localparam int SYMBOLS = 64;
  localparam int QUARTERS = 16;

  // a tap with a negative sign is inverted, and the ones it lacks are added
  // back once per segment, so no tap needs its own negation adder
  function automatic logic [3:0] inverted_taps(int segment, bit imaginary);
    logic [3:0] count;
    logic [1:0] symbol;
    count = '0;
    for (int m = 8 * segment; m < 8 * segment + 8; m++) begin
      symbol = HEADER[2*m +: 2];
      if (imaginary) begin
        count = count + 4'(symbol[0] ^ symbol[1]);
      end else begin
        count = count + 4'(symbol[1]);
      end
    end
    return count;
  endfunction

  logic                line_enable;
  logic                line_clk;
  logic                pipe_enable;
  logic                pipe_clk;
  logic [7:0]          fill;
  logic                line_valid;
  logic                quarter_valid;
  logic [23:0]         line_index;
  logic [23:0]         quarter_index;
  logic signed [7:0]   line_i [LENGTH];
  logic signed [7:0]   line_q [LENGTH];
  logic signed [7:0]   term_re [SYMBOLS];
  logic signed [7:0]   term_im [SYMBOLS];
  logic signed [9:0]   quarter_re [QUARTERS];
  logic signed [9:0]   quarter_im [QUARTERS];

  // clock gates
  assign line_enable = enable & in_valid;
  assign pipe_enable = line_valid | quarter_valid;

  acq_clock_gate line_gate (
    .clk(clk),
    .enable(line_enable),
    .test_enable(scan_en),
    .gclk(line_clk)
  );

  acq_clock_gate pipe_gate (
    .clk(clk),
    .enable(pipe_enable),
    .test_enable(scan_en),
    .gclk(pipe_clk)
  );

  // fill count and valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
      line_valid <= 1'b0;
      quarter_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (!enable) begin
        fill <= '0;
      end else if (in_valid && !fill[7]) begin
        fill <= fill + 8'd1;
      end
      line_valid <= line_enable & (fill[7] | (&fill[6:0]));
      quarter_valid <= line_valid;
      out_valid <= quarter_valid;
    end
  end

  // delay line, newest sample at position 0
  always_ff @(posedge line_clk) begin
    line_i[0] <= in_i;
    line_q[0] <= in_q;
    line_index <= in_index;
    for (int k = 1; k < LENGTH; k++) begin
      line_i[k] <= line_i[k-1];
      line_q[k] <= line_q[k-1];
    end
  end

  // header taps
  for (genvar m = 0; m < SYMBOLS; m++) begin : g_tap
    localparam logic [1:0] SYMBOL = HEADER[2*m +: 2];
    localparam int POSITION = LENGTH - 1 - 2 * m;

    logic signed [7:0] source_re;
    logic signed [7:0] source_im;

    assign source_re = SYMBOL[0] ? line_q[POSITION] : line_i[POSITION];
    assign source_im = SYMBOL[0] ? line_i[POSITION] : line_q[POSITION];
    assign term_re[m] = SYMBOL[1] ? ~source_re : source_re;
    assign term_im[m] = (SYMBOL[0] ^ SYMBOL[1]) ? ~source_im : source_im;
  end

  // four-tap sums
  always_ff @(posedge pipe_clk) begin
    quarter_index <= line_index;
    for (int k = 0; k < QUARTERS; k++) begin
      quarter_re[k] <= (10'(term_re[4*k]) + 10'(term_re[4*k+1])) + (10'(term_re[4*k+2]) + 10'(term_re[4*k+3]));
      quarter_im[k] <= (10'(term_im[4*k]) + 10'(term_im[4*k+1])) + (10'(term_im[4*k+2]) + 10'(term_im[4*k+3]));
    end
  end

  // segment sums
  always_ff @(posedge pipe_clk) begin
    out_index <= quarter_index;
    for (int k = 0; k < 8; k++) begin
      seg_re[11*k +: 11] <= 11'(quarter_re[2*k]) + 11'(quarter_re[2*k+1]) + 11'(inverted_taps(k, 1'b0));
      seg_im[11*k +: 11] <= 11'(quarter_im[2*k]) + 11'(quarter_im[2*k+1]) + 11'(inverted_taps(k, 1'b1));
    end
  end

endmodule
