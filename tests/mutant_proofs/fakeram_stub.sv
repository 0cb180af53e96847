// The SRAM macro cut to two words, picked by address bit 0
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
  // Both copies in a miter start from the same contents, so zero them
  logic [63:0] word_0 = 64'd0;
  logic [63:0] word_1 = 64'd0;
  logic [63:0] out = 64'd0;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      out <= addr_in[0] ? word_1 : word_0;
      if (we_in && !addr_in[0]) word_0 <= wd_in;
      if (we_in && addr_in[0]) word_1 <= wd_in;
    end
  end

  assign rd_out = out;
endmodule
