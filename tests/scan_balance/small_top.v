// Small top level around small_block, with chains that pass through spine
// flops before the block, a chain of spine flops alone and a spare flop
module small_top (clk,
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
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire clock_leaf;
 wire enable_buffered;
 wire scan_in_0_buffered;
 wire scan_in_1_buffered;
 wire scan_in_2_buffered;
 wire block_out;
 wire segment_0_0;
 wire segment_0_1;
 wire segment_1_0;
 wire segment_1_inverted;
 wire own_0;
 wire own_1;
 wire own_2;
 wire own_3;
 wire own_4;
 wire own_4_buffered;
 wire next_own_1;

 BUFx2_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(clock_leaf));
 BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en),
    .Y(enable_buffered));

 BUFx2_ASAP7_75t_R scan_in_0_buffer (.A(scan_in[0]),
    .Y(scan_in_0_buffered));
 BUFx2_ASAP7_75t_R scan_in_1_buffer (.A(scan_in[1]),
    .Y(scan_in_1_buffered));
 BUFx2_ASAP7_75t_R scan_in_2_buffer (.A(scan_in[2]),
    .Y(scan_in_2_buffered));

 SDFHx1_ASAP7_75t_R \u_spine.a_q[0]$_DFF_P_  (.CLK(clock_leaf),
    .D(data_in),
    .QN(segment_0_0),
    .SE(enable_buffered),
    .SI(scan_in_0_buffered));
 SDFHx1_ASAP7_75t_R \u_spine.a_q[1]$_DFF_P_  (.CLK(clock_leaf),
    .D(segment_0_0),
    .QN(segment_0_1),
    .SE(enable_buffered),
    .SI(segment_0_0));

 SDFHx1_ASAP7_75t_R \u_spine.b_q[0]$_DFF_P_  (.CLK(clock_leaf),
    .D(segment_0_1),
    .QN(segment_1_0),
    .SE(enable_buffered),
    .SI(scan_in_1_buffered));
 INVx1_ASAP7_75t_R segment_1_inverter (.A(segment_1_0),
    .Y(segment_1_inverted));

 small_block u_block (.clk(clock_leaf),
    .scan_en(enable_buffered),
    .scan_mode(scan_mode),
    .data_in(segment_1_0),
    .data_out(block_out),
    .scan_in({segment_1_inverted,
    segment_0_1}),
    .scan_out({scan_out[1],
    scan_out[0]}));

 SDFHx1_ASAP7_75t_R \u_spine.c_q[0]$_DFF_P_  (.CLK(clock_leaf),
    .D(block_out),
    .QN(own_0),
    .SE(enable_buffered),
    .SI(scan_in_2_buffered));
 NAND2xp5_ASAP7_75t_R next_own_1_gate (.A(own_0),
    .B(data_in),
    .Y(next_own_1));
 SDFHx1_ASAP7_75t_R \u_spine.c_q[1]$_DFF_P_  (.CLK(clock_leaf),
    .D(next_own_1),
    .QN(own_1),
    .SE(enable_buffered),
    .SI(own_0));
 SDFHx1_ASAP7_75t_R \u_spine.c_q[2]$_DFF_P_  (.CLK(clock_leaf),
    .D(own_1),
    .QN(own_2),
    .SE(enable_buffered),
    .SI(own_1));
 SDFHx1_ASAP7_75t_R \u_spine.c_q[3]$_DFF_P_  (.CLK(clock_leaf),
    .D(own_2),
    .QN(own_3),
    .SE(enable_buffered),
    .SI(own_2));
 SDFHx1_ASAP7_75t_R \u_spine.c_q[4]$_DFF_P_  (.CLK(clock_leaf),
    .D(own_3),
    .QN(own_4),
    .SE(enable_buffered),
    .SI(own_3));
 BUFx2_ASAP7_75t_R scan_out_2_buffer (.A(own_4),
    .Y(own_4_buffered));

 SDFHx1_ASAP7_75t_R spare_flop_0 (.CLK(clock_leaf),
    .D(1'b0),
    .QN(),
    .SE(1'b0),
    .SI(1'b0));

 assign scan_out[2] = own_4_buffered;
 assign data_out = own_4;
endmodule
