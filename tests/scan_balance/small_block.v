// Small hardened block with two scan chains, for the scan shift check
module small_block (clk,
    scan_en,
    scan_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input scan_mode;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire enable_buffered;
 wire stage_0;
 wire stage_1;
 wire stage_2;
 wire stage_3;
 wire stage_3_inverted;
 wire stage_4;
 wire stage_5;
 wire next_1;

 BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en),
    .Y(enable_buffered));

 SDFHx1_ASAP7_75t_R \u_left.q[0]$_DFF_P_  (.CLK(clk),
    .D(data_in),
    .QN(stage_0),
    .SE(enable_buffered),
    .SI(scan_in[0]));
 NAND2xp5_ASAP7_75t_R next_1_gate (.A(stage_0),
    .B(data_in),
    .Y(next_1));
 SDFHx1_ASAP7_75t_R \u_left.q[1]$_DFF_P_  (.CLK(clk),
    .D(next_1),
    .QN(stage_1),
    .SE(enable_buffered),
    .SI(stage_0));
 SDFHx1_ASAP7_75t_R \u_left.q[2]$_DFF_P_  (.CLK(clk),
    .D(stage_1),
    .QN(stage_2),
    .SE(enable_buffered),
    .SI(stage_1));

 SDFHx1_ASAP7_75t_R \u_right.q[0]$_DFF_P_  (.CLK(clk),
    .D(stage_2),
    .QN(stage_3),
    .SE(enable_buffered),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_R hold_inverter (.A(stage_3),
    .Y(stage_3_inverted));
 SDFHx1_ASAP7_75t_R \u_right.q[1]$_DFF_P_  (.CLK(clk),
    .D(stage_3),
    .QN(stage_4),
    .SE(enable_buffered),
    .SI(stage_3_inverted));
 SDFHx1_ASAP7_75t_R \u_right.q[2]$_DFF_P_  (.CLK(clk),
    .D(stage_4),
    .QN(stage_5),
    .SE(enable_buffered),
    .SI(stage_4));

 assign scan_out[0] = stage_2;
 assign scan_out[1] = stage_5;
 assign data_out = stage_5;
endmodule
