// Behavioural model of the kit's fakeram_256x64 for the project's own runs
module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] mem [0:255];

  // A write overwrites the word and also reads its old contents, as the macro
  // does. With ce_in low the output is unknown, so the design must not use it.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (^{we_in, addr_in} === 1'bx) begin
        $error("fakeram_256x64: unknown we_in or addr_in while enabled");
      end
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
