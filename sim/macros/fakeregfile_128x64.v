// Simulation model of the kit's fakeregfile_128x64, with the pins of its LEF
//
// A read of the word that is written on the same edge returns X in the
// written bits, because the macro does not define it. It is not reported:
// before reset has acted the engine's flops can hold such a pair, and the
// unknown data then reaches nothing.
module fakeregfile_128x64 (
  input             wclk,
  input             rclk,
  input             wen_in,
  input             ren_in,
  input      [6:0]  waddr_in,
  input      [6:0]  raddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:127];

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in && wmask_in != 64'd0) begin
        rdata_out <= (mem[raddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
