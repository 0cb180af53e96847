// First stage of a signed product, registered in carry-save form.
// The 14-bit multiplier is radix-4 Booth coded into seven rows, and the +1 of
// each negated row goes into an eighth row. Four levels of 3:2 compressors
// reduce them to a sum and a carry vector, which the next stage adds.
module corrector_multiplier #(
  parameter int MULTIPLICAND_BITS = 14
) (
  input  logic                          clk,
  input  logic [MULTIPLICAND_BITS-1:0]  multiplicand,
  input  logic [13:0]                   multiplier,
  output logic [MULTIPLICAND_BITS+13:0] sum_q,
  output logic [MULTIPLICAND_BITS+13:0] carry_q
);

  localparam int PRODUCT_BITS = MULTIPLICAND_BITS + 14;
  localparam int DIGITS = 7;

  typedef logic [PRODUCT_BITS-1:0] row_t;

  function automatic row_t add_sum(row_t a, row_t b, row_t c);
    return a ^ b ^ c;
  endfunction

  function automatic row_t add_carry(row_t a, row_t b, row_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Carry bits that the tree can set. The others are always zero and get no
  // register, because constant registers would be kept through synthesis.
  function automatic row_t carry_mask();
    row_t ones;
    row_t correction;
    row_t sum1;
    row_t carry1;
    row_t sum2;
    row_t carry2;
    row_t sum3;
    row_t carry3;
    row_t sum4;
    row_t carry4;
    row_t sum5;
    row_t carry5;
    ones = ~row_t'(0);
    correction = '0;
    for (int i = 0; i < DIGITS; i++) begin
      correction[2*i] = 1'b1;
    end
    sum1 = ones;
    carry1 = add_carry(ones, ones << 2, ones << 4);
    sum2 = ones << 6;
    carry2 = add_carry(ones << 6, ones << 8, ones << 10);
    sum3 = sum1 | carry1 | sum2;
    carry3 = add_carry(sum1, carry1, sum2);
    sum4 = carry2 | (ones << 12) | correction;
    carry4 = add_carry(carry2, ones << 12, correction);
    sum5 = sum3 | carry3 | sum4;
    carry5 = add_carry(sum3, carry3, sum4);
    return add_carry(sum5, carry5, carry4);
  endfunction

  localparam row_t CARRY_MASK = carry_mask();

  row_t rows [DIGITS + 1];
  row_t level1 [6];
  row_t level2 [4];
  row_t level3 [3];
  row_t sum_vector;
  /* verilator lint_off UNUSEDSIGNAL */
  row_t carry_vector;
  /* verilator lint_on UNUSEDSIGNAL */

  // Booth rows
  always_comb begin
    rows[DIGITS] = '0;
    for (int i = 0; i < DIGITS; i++) begin
      logic low;
      logic one;
      logic two;
      logic negative;
      row_t magnitude;
      low = (i == 0) ? 1'b0 : multiplier[2*i-1];
      one = multiplier[2*i] ^ low;
      two = (multiplier[2*i+1] ^ multiplier[2*i]) & !one;
      negative = multiplier[2*i+1];
      if (one) begin
        magnitude = PRODUCT_BITS'($signed(multiplicand));
      end else if (two) begin
        magnitude = PRODUCT_BITS'($signed(multiplicand)) << 1;
      end else begin
        magnitude = '0;
      end
      rows[i] = (negative ? ~magnitude : magnitude) << (2 * i);
      rows[DIGITS][2*i] = negative;
    end
  end

  // Compressor tree, 8 to 6 to 4 to 3 to 2 rows
  assign level1[0] = add_sum(rows[0], rows[1], rows[2]);
  assign level1[1] = add_carry(rows[0], rows[1], rows[2]);
  assign level1[2] = add_sum(rows[3], rows[4], rows[5]);
  assign level1[3] = add_carry(rows[3], rows[4], rows[5]);
  assign level1[4] = rows[6];
  assign level1[5] = rows[7];

  assign level2[0] = add_sum(level1[0], level1[1], level1[2]);
  assign level2[1] = add_carry(level1[0], level1[1], level1[2]);
  assign level2[2] = add_sum(level1[3], level1[4], level1[5]);
  assign level2[3] = add_carry(level1[3], level1[4], level1[5]);

  assign level3[0] = add_sum(level2[0], level2[1], level2[2]);
  assign level3[1] = add_carry(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];

  assign sum_vector = add_sum(level3[0], level3[1], level3[2]);
  assign carry_vector = add_carry(level3[0], level3[1], level3[2]);

  // Pipeline register
  always_ff @(posedge clk) begin
    sum_q <= sum_vector;
  end

  for (genvar b = 0; b < PRODUCT_BITS; b++) begin : g_carry
    if (CARRY_MASK[b]) begin : g_register
      always_ff @(posedge clk) begin
        carry_q[b] <= carry_vector[b];
      end
    end else begin : g_zero
      assign carry_q[b] = 1'b0;
    end
  end

endmodule
