// 24-bit floating-point multiply, two stages, round to nearest even
module fp24_mul (
  input  logic        clk,
  input  logic [23:0] a,
  input  logic [23:0] b,
  output logic [23:0] result
);

  // Stage 1: two half products and the exponent sum
  // The operands arrive late through the lanes' operand multiplexers, so the
  // final carry-propagate add of the product waits for stage 2.
  logic        zero_in;
  logic [23:0] product_low;
  logic [23:0] product_high;
  logic [9:0]  exp_sum;

  logic        s1_zero;
  logic        s1_sign;
  logic [23:0] s1_low;
  logic [23:0] s1_high;
  logic [9:0]  s1_exp;

  assign zero_in      = (a[22:15] == 8'd0) || (b[22:15] == 8'd0);
  assign product_low  = {1'b1, a[14:0]} * b[7:0];
  assign product_high = {1'b1, a[14:0]} * {1'b1, b[14:8]};
  assign exp_sum      = {2'b00, a[22:15]} + {2'b00, b[22:15]};

  always_ff @(posedge clk) begin
    s1_zero <= zero_in;
    s1_sign <= a[23] ^ b[23];
    s1_low  <= product_low;
    s1_high <= product_high;
    s1_exp  <= exp_sum;
  end

  // Stage 2: product, normalise, round, range
  logic [31:0] s1_product;
  logic        high;
  logic [15:0] mant;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [16:0] mant_rounded;
  logic signed [11:0] exp_out;
  logic [23:0] packed_value;

  assign s1_product = {s1_high, 8'd0} + {8'd0, s1_low};
  assign high   = s1_product[31];
  assign mant   = high ? s1_product[31:16] : s1_product[30:15];
  assign guard  = high ? s1_product[15] : s1_product[14];
  assign sticky = high ? (|s1_product[14:0]) : (|s1_product[13:0]);
  assign round_up     = guard && (sticky || mant[0]);
  assign mant_rounded = {1'b0, mant} + {16'd0, round_up};
  assign exp_out = $signed({2'b00, s1_exp}) - 12'sd127 + $signed({11'd0, high}) + $signed({11'd0, mant_rounded[16]});

  always_comb begin
    if (s1_zero || exp_out < 12'sd1) begin
      packed_value = 24'd0;
    end else if (exp_out > 12'sd255) begin
      packed_value = {s1_sign, 23'h7FFFFF};
    end else begin
      packed_value = {s1_sign, exp_out[7:0], mant_rounded[16] ? mant_rounded[15:1] : mant_rounded[14:0]};
    end
  end

  always_ff @(posedge clk) begin
    result <= packed_value;
  end

endmodule
