module acq_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [23:0] covariance,
  input  logic [23:0] noise,
  output logic        busy,
  output logic [23:0] gain
);

  logic [24:0] divisor;
  logic [24:0] remainder;
  logic [23:0] quotient;
  logic [4:0]  steps;
  logic        divisor_zero;
  logic [25:0] doubled;
  logic        fits;

  // the quotient of P * 2^24 by P + R needs only 24 bits because P <= P + R,
  // and with R = 0 the remainder stays at P and every bit sets, which gives
  // the clamp to 2^24 - 1 without a separate compare
  assign doubled = {remainder, 1'b0};
  assign fits = doubled >= {1'b0, divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor <= '0;
      remainder <= '0;
      quotient <= '0;
      steps <= '0;
      busy <= 1'b0;
      divisor_zero <= 1'b0;
    end else if (start) begin
      divisor <= {1'b0, covariance} + {1'b0, noise};
      remainder <= {1'b0, covariance};
      quotient <= '0;
      steps <= 5'd24;
      busy <= 1'b1;
      divisor_zero <= (covariance == 24'd0) && (noise == 24'd0);
    end else if (busy) begin
      if (fits) begin
        remainder <= 25'(doubled - {1'b0, divisor});
      end else begin
        remainder <= doubled[24:0];
      end
      quotient <= {quotient[22:0], fits};
      steps <= steps - 5'd1;
      busy <= steps != 5'd1;
    end
  end

  // zero gain when P + R = 0
  assign gain = divisor_zero ? 24'd0 : quotient;

endmodule
