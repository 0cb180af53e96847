// Kernel terms: four linear taps and the pairwise products (R2, R3).
// R2 holds each 14 x 14 product in carry-save form, and R3 adds the two
// vectors, rounds at 2^-13 and saturates, so that (-8192) * (-8192) gives
// +8191 instead of wrapping.
module corrector_terms
  import greenfinch_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                valid_r1,
  input  logic [3:0][CODE_BITS-1:0]           code_r1,
  output logic                                valid_r3,
  output logic [NUM_TERMS-1:0][CODE_BITS-1:0] term_r3
);

  // Taps {first, second} of product term k
  function automatic logic [3:0] product_taps(int k);
    case (k)
      4:       product_taps = {2'd0, 2'd0};
      5:       product_taps = {2'd0, 2'd1};
      6:       product_taps = {2'd1, 2'd1};
      7:       product_taps = {2'd0, 2'd2};
      8:       product_taps = {2'd1, 2'd2};
      9:       product_taps = {2'd2, 2'd2};
      10:      product_taps = {2'd0, 2'd3};
      11:      product_taps = {2'd1, 2'd3};
      12:      product_taps = {2'd2, 2'd3};
      default: product_taps = {2'd3, 2'd3};
    endcase
  endfunction

  logic valid_r2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_r2 <= 1'b0;
      valid_r3 <= 1'b0;
    end else begin
      valid_r2 <= valid_r1;
      valid_r3 <= valid_r2;
    end
  end

  // Linear taps
  for (genvar k = 0; k < 4; k++) begin : g_tap
    logic [CODE_BITS-1:0] tap_r2;
    logic [CODE_BITS-1:0] tap_r3;

    always_ff @(posedge clk) begin
      tap_r2 <= code_r1[k];
      tap_r3 <= tap_r2;
    end

    assign term_r3[k] = tap_r3;
  end

  // Product terms
  for (genvar k = 4; k < NUM_TERMS; k++) begin : g_product
    localparam logic [3:0] TAPS = product_taps(k);

    logic [27:0]          sum_r2;
    logic [27:0]          carry_r2;
    logic signed [27:0]   product;
    logic signed [27:0]   rounded;
    logic [CODE_BITS-1:0] saturated;
    logic [CODE_BITS-1:0] term;

    // R2 carry-save product
    corrector_multiplier #(
      .MULTIPLICAND_BITS (CODE_BITS)
    ) u_multiplier (
      .clk          (clk),
      .multiplicand (code_r1[TAPS[3:2]]),
      .multiplier   (code_r1[TAPS[1:0]]),
      .sum_q        (sum_r2),
      .carry_q      (carry_r2)
    );

    // R3 add, round and saturate
    assign product = $signed(sum_r2 + carry_r2);
    assign rounded = (product + 28'sd4096) >>> 13;

    always_comb begin
      if (rounded > 28'sd8191) begin
        saturated = 14'h1FFF;
      end else if (rounded < -28'sd8192) begin
        saturated = 14'h2000;
      end else begin
        saturated = rounded[CODE_BITS-1:0];
      end
    end

    always_ff @(posedge clk) begin
      term <= saturated;
    end

    assign term_r3[k] = term;
  end

endmodule
