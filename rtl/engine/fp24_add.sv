// 24-bit floating-point add, two stages, round to nearest even
module fp24_add (
  input  logic        clk,
  input  logic [23:0] a,
  input  logic [23:0] b,
  output logic [23:0] result
);

  // Stage 1: order by magnitude, align, add
  logic        a_zero;
  logic        b_zero;
  logic        swap;
  logic [23:0] larger;
  logic [22:0] smaller;
  logic [7:0]  shift;
  logic [33:0] smaller_shifted;
  logic [18:0] larger_ext;
  logic [18:0] smaller_ext;
  logic        subtract;
  logic [19:0] sum;

  logic        s1_a_zero;
  logic        s1_b_zero;
  logic [23:0] s1_a;
  logic [23:0] s1_b;
  logic        s1_sign;
  logic [7:0]  s1_exp;
  logic [19:0] s1_sum;

  assign a_zero   = (a[22:15] == 8'd0);
  assign b_zero   = (b[22:15] == 8'd0);
  assign swap     = b[22:0] > a[22:0];
  assign larger  = swap ? b : a;
  assign smaller = swap ? a[22:0] : b[22:0];
  assign shift   = larger[22:15] - smaller[22:15];
  assign smaller_shifted = (shift > 8'd33) ? 34'd0 : ({1'b1, smaller[14:0], 18'd0} >> shift);
  assign larger_ext  = {1'b1, larger[14:0], 3'b000};
  assign smaller_ext = {smaller_shifted[33:16], |smaller_shifted[15:0]};
  assign subtract  = a[23] ^ b[23];
  assign sum = subtract ? ({1'b0, larger_ext} - {1'b0, smaller_ext}) : ({1'b0, larger_ext} + {1'b0, smaller_ext});

  always_ff @(posedge clk) begin
    s1_a_zero <= a_zero;
    s1_b_zero <= b_zero;
    s1_a      <= a;
    s1_b      <= b;
    s1_sign   <= larger[23];
    s1_exp    <= larger[22:15];
    s1_sum    <= sum;
  end

  // Stage 2: normalise, round, range
  logic [4:0]  lead_zeros;
  logic [18:0] normalised;
  logic [15:0] mant;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [16:0] mant_rounded;
  logic signed [10:0] exp_out;
  logic [23:0] packed_value;

  always_comb begin
    lead_zeros = 5'd19;
    for (int n = 0; n < 19; n++) begin
      if (s1_sum[n]) begin
        lead_zeros = 5'(18 - n);
      end
    end
    if (s1_sum[19]) begin
      lead_zeros = 5'd0;
    end
  end

  assign normalised = s1_sum[18:0] << lead_zeros;
  assign mant   = s1_sum[19] ? s1_sum[19:4] : normalised[18:3];
  assign guard  = s1_sum[19] ? s1_sum[3] : normalised[2];
  assign sticky = s1_sum[19] ? (|s1_sum[2:0]) : (|normalised[1:0]);
  assign round_up     = guard && (sticky || mant[0]);
  assign mant_rounded = {1'b0, mant} + {16'd0, round_up};
  assign exp_out = $signed({3'b000, s1_exp}) + $signed({10'd0, s1_sum[19]}) - $signed({6'd0, lead_zeros}) + $signed({10'd0, mant_rounded[16]});

  always_comb begin
    if (s1_a_zero) begin
      packed_value = s1_b_zero ? 24'd0 : s1_b;
    end else if (s1_b_zero) begin
      packed_value = s1_a;
    end else if (s1_sum == 20'd0 || exp_out < 11'sd1) begin
      packed_value = 24'd0;
    end else if (exp_out > 11'sd255) begin
      packed_value = {s1_sign, 23'h7FFFFF};
    end else begin
      packed_value = {s1_sign, exp_out[7:0], mant_rounded[16] ? mant_rounded[15:1] : mant_rounded[14:0]};
    end
  end

  always_ff @(posedge clk) begin
    result <= packed_value;
  end

endmodule
