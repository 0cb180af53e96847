module top (clk, scan_en, en, d, q);
  input clk;
  input scan_en;
  input en;
  input d;
  output q;
  wire middle;

  DFFHQNx1_ASAP7_75t_R t0 (.CLK(clk), .D(d), .QN(middle));
  blk u_blk0 (.clk(clk), .scan_en(scan_en), .en(en), .d(middle), .q(q));
endmodule
