module top (clk, d, q);
  input clk;
  input d;
  output q;
  wire middle;

  DFFHQNx1_ASAP7_75t_R t0 (.CLK(clk), .D(d), .QN(middle));
  blk u_blk0 (.clk(clk), .d(middle), .q(q));
endmodule
