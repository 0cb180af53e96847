// Weight to coefficient: round(w * 2^16) to nearest even, saturated to 16 bits
module fp24_to_coef (
  input  logic [23:0] value,
  output logic [15:0] coef
);

  logic        negative;
  logic        too_large;
  logic [7:0]  right_shift;
  logic [32:0] shifted;
  logic [15:0] whole;
  logic        guard;
  logic        sticky;
  logic [16:0] magnitude;

  assign negative    = value[23];
  assign too_large   = value[22:15] >= 8'd126;
  assign right_shift = 8'd126 - value[22:15];
  assign shifted     = (right_shift > 8'd32) ? 33'd0 : ({1'b1, value[14:0], 17'd0} >> right_shift);
  assign whole       = shifted[32:17];
  assign guard       = shifted[16];
  assign sticky      = |shifted[15:0];
  assign magnitude   = {1'b0, whole} + {16'd0, guard && (sticky || whole[0])};

  always_comb begin
    if (value[22:15] == 8'd0) begin
      coef = 16'd0;
    end else if (negative) begin
      coef = (too_large || magnitude[16] || magnitude[15]) ? 16'h8000 : (16'd0 - magnitude[15:0]);
    end else begin
      coef = (too_large || magnitude[16] || magnitude[15]) ? 16'h7FFF : magnitude[15:0];
    end
  end

endmodule
