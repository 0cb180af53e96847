// 128x64 register file (1R1W) behind the kit's fakeregfile_128x64
module rf_128x64 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (write_addr),
    .raddr_in  (read_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

endmodule
