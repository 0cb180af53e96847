// Sum tree over the coefficient products (R6, R7)
module corrector_sum_tree
  import greenfinch_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       valid_r5,
  input  logic [NUM_TERMS-1:0][29:0] product_r5,
  output logic                       valid_r7,
  output logic [33:0]                sum_r7
);

  // R6 adds groups of four products, R7 adds the groups
  localparam int GROUPS = (NUM_TERMS + 3) / 4;

  logic                    valid_r6;
  logic [GROUPS-1:0][31:0] group_sum;
  logic [GROUPS-1:0][31:0] group_r6;
  logic [33:0]             total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_r6 <= 1'b0;
      valid_r7 <= 1'b0;
    end else begin
      valid_r6 <= valid_r5;
      valid_r7 <= valid_r6;
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] = '0;
      for (int i = 4 * g; i < 4 * g + 4 && i < NUM_TERMS; i++) begin
        group_sum[g] = group_sum[g] + 32'($signed(product_r5[i]));
      end
    end
  end

  always_ff @(posedge clk) begin
    group_r6 <= group_sum;
  end

  always_comb begin
    total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total = total + 34'($signed(group_r6[g]));
    end
  end

  always_ff @(posedge clk) begin
    sum_r7 <= total;
  end

endmodule
