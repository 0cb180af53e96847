// Kernel term k of a window, by the corrector's integer rule, converted to floating point
module rls_term (
  input  logic        clk,
  input  logic [55:0] window,
  input  logic [3:0]  index,
  output logic [23:0] term
);

  // Operands: a linear tap is its code times 2^13, so one rounding rule serves every term
  logic [13:0] code [4];
  logic [1:0]  first;
  logic [1:0]  second;
  logic        linear;
  logic signed [14:0] operand_a;
  logic signed [14:0] operand_b;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      code[n] = window[14 * n +: 14];
    end
  end

  // Term order of the kernel table, padded to 16 entries
  localparam logic [1:0] FIRST [16]  = '{2'd0, 2'd1, 2'd2, 2'd3, 2'd0, 2'd0, 2'd1, 2'd0, 2'd1, 2'd2, 2'd0, 2'd1, 2'd2, 2'd3, 2'd3, 2'd3};
  localparam logic [1:0] SECOND [16] = '{2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd1, 2'd1, 2'd2, 2'd2, 2'd2, 2'd3, 2'd3, 2'd3, 2'd3, 2'd3, 2'd3};

  assign linear = (index < 4'd4);
  assign first  = FIRST[index];
  assign second = SECOND[index];

  assign operand_a = $signed({code[first][13], code[first]});
  assign operand_b = linear ? 15'sd8192 : $signed({code[second][13], code[second]});

  logic signed [29:0] product;

  always_ff @(posedge clk) begin
    product <= operand_a * operand_b;
  end

  // Round at 2^-13, saturate to 14 bits, convert
  logic signed [29:0] rounded;
  logic signed [16:0] value;
  logic [23:0] converted;

  assign rounded = (product + 30'sd4096) >>> 13;
  assign value   = (rounded > 30'sd8191) ? 17'sd8191 : ((rounded < -30'sd8192) ? -17'sd8192 : 17'(rounded));

  fp24_from_int u_convert (
    .value   (value),
    .scale16 (1'b0),
    .result  (converted)
  );

  always_ff @(posedge clk) begin
    term <= converted;
  end

endmodule
