module acq_multiplier (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [23:0] b,
  input  logic        b_signed,
  output logic [55:0] product
);

  // each partial product keeps only its inverted sign bit above bit 31, and the
  // missing sign extensions of all 13 rows are summed into this one constant
  localparam logic [55:0] SIGN_OFFSET = 56'haa_aaab_0000_0000;

  logic [26:0] digits;
  logic [55:0] rows [14];
  logic [55:0] level1 [10];
  logic [55:0] level2 [7];
  logic [55:0] level3 [5];
  logic [55:0] level4 [4];
  logic [55:0] level5 [3];
  logic [55:0] tree_sum;
  logic [55:0] tree_carry;

  logic [55:0] sum_q;
  logic [55:0] carry_q;
  logic [28:0] low_q;
  logic [27:0] sum_high_q;
  logic [27:0] carry_high_q;

  function automatic logic [55:0] csa_sum(input logic [55:0] x, input logic [55:0] y, input logic [55:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [55:0] csa_carry(input logic [55:0] x, input logic [55:0] y, input logic [55:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // radix-4 booth rows
  always_comb begin
    logic [2:0]  triple;
    logic        one;
    logic        two;
    logic [32:0] selected;
    logic [32:0] flipped;
    logic [55:0] negatives;

    digits = {b_signed & b[23], b_signed & b[23], b, 1'b0};
    negatives = '0;
    for (int i = 0; i < 13; i++) begin
      triple = digits[2*i +: 3];
      one = triple[1] ^ triple[0];
      two = (triple == 3'b100) || (triple == 3'b011);
      if (one) begin
        selected = {a[31], a};
      end else if (two) begin
        selected = {a, 1'b0};
      end else begin
        selected = '0;
      end
      flipped = selected ^ {33{triple[2]}};
      rows[i] = {23'd0, ~flipped[32], flipped[31:0]} << (2 * i);
      negatives[2*i] = triple[2];
    end
    rows[13] = SIGN_OFFSET | negatives;
  end

  // carry-save tree, 14 rows to 2
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      level1[2*g] = csa_sum(rows[3*g], rows[3*g+1], rows[3*g+2]);
      level1[2*g+1] = csa_carry(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    level1[8] = rows[12];
    level1[9] = rows[13];

    for (int g = 0; g < 3; g++) begin
      level2[2*g] = csa_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
      level2[2*g+1] = csa_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    level2[6] = level1[9];

    for (int g = 0; g < 2; g++) begin
      level3[2*g] = csa_sum(level2[3*g], level2[3*g+1], level2[3*g+2]);
      level3[2*g+1] = csa_carry(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    level3[4] = level2[6];

    level4[0] = csa_sum(level3[0], level3[1], level3[2]);
    level4[1] = csa_carry(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    level4[3] = level3[4];

    level5[0] = csa_sum(level4[0], level4[1], level4[2]);
    level5[1] = csa_carry(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];

    tree_sum = csa_sum(level5[0], level5[1], level5[2]);
    tree_carry = csa_carry(level5[0], level5[1], level5[2]);
  end

  // stage 1
  always_ff @(posedge clk) begin
    sum_q <= tree_sum;
    carry_q <= tree_carry;
  end

  // stage 2, low half of the final add
  always_ff @(posedge clk) begin
    low_q <= {1'b0, sum_q[27:0]} + {1'b0, carry_q[27:0]};
    sum_high_q <= sum_q[55:28];
    carry_high_q <= carry_q[55:28];
  end

  // stage 3, high half
  always_ff @(posedge clk) begin
    product[27:0] <= low_q[27:0];
    product[55:28] <= sum_high_q + carry_high_q + {27'd0, low_q[28]};
  end

endmodule
