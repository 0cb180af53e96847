// Exact conversion of a signed integer of up to 2^16 in magnitude, optionally scaled by 2^-16
module fp24_from_int (
  input  logic [16:0] value,
  input  logic        scale16,
  output logic [23:0] result
);

  logic        negative;
  logic [16:0] magnitude;
  logic [4:0]  lead_zeros;
  logic [16:0] normalised;
  logic [7:0]  exp_out;

  assign negative  = value[16];
  assign magnitude = negative ? (17'd0 - value) : value;

  always_comb begin
    lead_zeros = 5'd17;
    for (int n = 0; n < 17; n++) begin
      if (magnitude[n]) begin
        lead_zeros = 5'(16 - n);
      end
    end
  end

  assign normalised = magnitude << lead_zeros;
  assign exp_out    = 8'd143 - {3'd0, lead_zeros} - (scale16 ? 8'd16 : 8'd0);
  assign result     = (magnitude == 17'd0) ? 24'd0 : {negative, exp_out, 15'(normalised >> 1)};

endmodule
