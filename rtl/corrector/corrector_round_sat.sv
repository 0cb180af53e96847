// Output stage: y = sat14(x0 + ((sum + 2^15) >>> 16)) into the R8 register
module corrector_round_sat
  import greenfinch_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [CODE_BITS-1:0] x0_r3,
  input  logic                 valid_r7,
  input  logic [33:0]          sum_r7,
  output logic                 cor_valid,
  output logic [CODE_BITS-1:0] cor_code,
  output logic [CODE_BITS-1:0] x0_r8
);

  logic [CODE_BITS-1:0] x0_r4;
  logic [CODE_BITS-1:0] x0_r5;
  logic [CODE_BITS-1:0] x0_r6;
  logic [CODE_BITS-1:0] x0_r7;
  logic signed [34:0]   biased;
  logic signed [34:0]   shifted;
  logic [CODE_BITS-1:0] saturated;

  // x0 delay to the output stage
  always_ff @(posedge clk) begin
    x0_r4 <= x0_r3;
    x0_r5 <= x0_r4;
    x0_r6 <= x0_r5;
    x0_r7 <= x0_r6;
    x0_r8 <= x0_r7;
  end

  // x0 enters above the rounding point, so one adder does both additions
  assign biased = 35'($signed(sum_r7)) + (35'($signed(x0_r7)) <<< 16) + 35'sd32768;
  assign shifted = biased >>> 16;

  always_comb begin
    if (shifted > 35'sd8191) begin
      saturated = 14'h1FFF;
    end else if (shifted < -35'sd8192) begin
      saturated = 14'h2000;
    end else begin
      saturated = shifted[CODE_BITS-1:0];
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cor_valid <= 1'b0;
      cor_code <= '0;
    end else begin
      cor_valid <= valid_r7;
      cor_code <= valid_r7 ? saturated : '0;
    end
  end

endmodule
