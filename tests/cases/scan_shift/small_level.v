// Small routed-style level with two scan chains, for the scan shift check
module small_level (clk,
    rst_n,
    scan_en,
    scan_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input scan_mode;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clock_leaf;
 wire gated_clock;
 wire enable_buffered;
 wire scan_in_0_buffered;
 wire scan_in_1_buffered;
 wire stage_0;
 wire stage_1;
 wire stage_1_inverted;
 wire stage_2;
 wire stage_2_buffered;
 wire stage_3;
 wire stage_4;
 wire stage_5;
 wire next_1;
 wire next_4;

 BUFx2_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(clock_leaf));
 BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en),
    .Y(enable_buffered));
 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clock_leaf),
    .ENA(data_in),
    .SE(enable_buffered),
    .GCLK(gated_clock));

 BUFx2_ASAP7_75t_R scan_in_0_buffer (.A(scan_in[0]),
    .Y(scan_in_0_buffered));
 BUFx2_ASAP7_75t_R scan_in_1_buffer (.A(scan_in[1]),
    .Y(scan_in_1_buffered));

 SDFHx1_ASAP7_75t_R \u_first.q[0]$_DFF_P_  (.CLK(clock_leaf),
    .D(data_in),
    .QN(stage_0),
    .SE(enable_buffered),
    .SI(scan_in_0_buffered));
 NAND2xp5_ASAP7_75t_R next_1_gate (.A(stage_0),
    .B(rst_n),
    .Y(next_1));
 SDFHx1_ASAP7_75t_R \u_first.q[1]$_DFF_P_  (.CLK(clock_leaf),
    .D(next_1),
    .QN(stage_1),
    .SE(enable_buffered),
    .SI(stage_0));
 INVx1_ASAP7_75t_R hold_inverter (.A(stage_1),
    .Y(stage_1_inverted));
 SDFHx1_ASAP7_75t_L \u_first.q[2]$_DFF_P_  (.CLK(clock_leaf),
    .D(stage_1),
    .QN(stage_2),
    .SE(enable_buffered),
    .SI(stage_1_inverted));
 BUFx2_ASAP7_75t_R scan_out_0_buffer (.A(stage_2),
    .Y(stage_2_buffered));

 SDFHx1_ASAP7_75t_R \u_second.q[0]$_DFF_P_  (.CLK(gated_clock),
    .D(stage_2),
    .QN(stage_3),
    .SE(enable_buffered),
    .SI(scan_in_1_buffered));
 NAND2xp5_ASAP7_75t_R next_4_gate (.A(stage_3),
    .B(data_in),
    .Y(next_4));
 SDFHx1_ASAP7_75t_R \u_second.q[1]$_DFF_P_  (.CLK(gated_clock),
    .D(next_4),
    .QN(stage_4),
    .SE(enable_buffered),
    .SI(stage_3));
 SDFHx1_ASAP7_75t_R \u_second.q[2]$_DFF_P_  (.CLK(gated_clock),
    .D(stage_4),
    .QN(stage_5),
    .SE(enable_buffered),
    .SI(stage_4));

 assign scan_out[0] = stage_2_buffered;
 assign scan_out[1] = stage_5;
 assign data_out = stage_5;
endmodule
