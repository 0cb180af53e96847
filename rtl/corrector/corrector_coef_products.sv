// Coefficient products c[k] * t[k] (R4, R5).
// R4 holds each 16 x 14 product in carry-save form and R5 adds the two
// vectors. The active bank is sampled only at R4, so a swap falls between
// two samples.
module corrector_coef_products
  import greenfinch_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                valid_r3,
  input  logic [NUM_TERMS-1:0][CODE_BITS-1:0] term_r3,
  input  logic [NUM_TERMS-1:0][COEF_BITS-1:0] coef,
  output logic                                valid_r5,
  output logic [NUM_TERMS-1:0][29:0]          product_r5
);

  logic valid_r4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_r4 <= 1'b0;
      valid_r5 <= 1'b0;
    end else begin
      valid_r4 <= valid_r3;
      valid_r5 <= valid_r4;
    end
  end

  for (genvar k = 0; k < NUM_TERMS; k++) begin : g_product
    logic [29:0] sum_r4;
    logic [29:0] carry_r4;
    logic [29:0] product;

    // R4 carry-save product, Booth coded on the term
    corrector_multiplier #(
      .MULTIPLICAND_BITS (COEF_BITS)
    ) u_multiplier (
      .clk          (clk),
      .multiplicand (coef[k]),
      .multiplier   (term_r3[k]),
      .sum_q        (sum_r4),
      .carry_q      (carry_r4)
    );

    // R5 sum
    always_ff @(posedge clk) begin
      product <= sum_r4 + carry_r4;
    end

    assign product_r5[k] = product;
  end

endmodule
