module blk (clk, scan_en, en, d, q);
  input clk;
  input scan_en;
  input en;
  input d;
  output q;
  wire gated;

  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(en), .SE(scan_en), .GCLK(gated));
  DFFHQNx1_ASAP7_75t_R f0 (.CLK(gated), .D(d), .QN(q));
endmodule
