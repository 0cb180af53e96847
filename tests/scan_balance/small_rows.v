// Small top level before the scan stitch: four small_block partitions in two
// rows around a spine of 20 clk and 3 hclk scan flops, whose SI pins are open
module small_rows (clk,
    hclk,
    scan_en,
    scan_mode,
    data_in,
    scan_in,
    scan_out);
 input clk;
 input hclk;
 input scan_en;
 input scan_mode;
 input data_in;
 input [10:0] scan_in;
 output [10:0] scan_out;

 wire scan_in_0_buffered;
 wire scan_in_2_buffered;
 wire scan_in_3_buffered;
 wire scan_in_4_buffered;
 wire scan_in_5_buffered;
 wire scan_in_6_buffered;
 wire scan_in_7_buffered;
 wire scan_in_4_repeated;
 wire scan_in_4_repeated_back;
 wire scan_in_7_repeated;
 wire scan_in_7_repeated_back;
 wire block_0_out;
 wire block_1_out;
 wire block_2_out;
 wire block_3_out;

 // Port buffers and repeaters as global placement leaves them
 BUFx2_ASAP7_75t_R input_0 (.A(scan_in[0]),
    .Y(scan_in_0_buffered));
 BUFx2_ASAP7_75t_R input_2 (.A(scan_in[2]),
    .Y(scan_in_2_buffered));
 BUFx2_ASAP7_75t_R input_3 (.A(scan_in[3]),
    .Y(scan_in_3_buffered));
 BUFx2_ASAP7_75t_R input_4 (.A(scan_in[4]),
    .Y(scan_in_4_buffered));
 BUFx2_ASAP7_75t_R input_5 (.A(scan_in[5]),
    .Y(scan_in_5_buffered));
 BUFx2_ASAP7_75t_R input_6 (.A(scan_in[6]),
    .Y(scan_in_6_buffered));
 BUFx2_ASAP7_75t_R input_7 (.A(scan_in[7]),
    .Y(scan_in_7_buffered));
 INVx2_ASAP7_75t_R repeater_4_0 (.A(scan_in_4_buffered),
    .Y(scan_in_4_repeated));
 INVx2_ASAP7_75t_R repeater_4_1 (.A(scan_in_4_repeated),
    .Y(scan_in_4_repeated_back));
 INVx2_ASAP7_75t_R repeater_7_0 (.A(scan_in_7_buffered),
    .Y(scan_in_7_repeated));
 INVx2_ASAP7_75t_R repeater_7_1 (.A(scan_in_7_repeated),
    .Y(scan_in_7_repeated_back));

 // Partitions: row 0 is u_block0 (west) and u_block1 (east)
 small_block u_block0 (.clk(clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .data_in(data_in),
    .data_out(block_0_out),
    .scan_in({scan_in[1],
    scan_in_0_buffered}),
    .scan_out({scan_out[1],
    scan_out[0]}));
 small_block u_block1 (.clk(clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .data_in(data_in),
    .data_out(block_1_out),
    .scan_in({scan_in_3_buffered,
    scan_in_2_buffered}),
    .scan_out({scan_out[3],
    scan_out[2]}));
 small_block u_block2 (.clk(clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .data_in(data_in),
    .data_out(block_2_out),
    .scan_in({scan_in_5_buffered,
    scan_in_4_repeated_back}),
    .scan_out({scan_out[5],
    scan_out[4]}));
 small_block u_block3 (.clk(clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .data_in(data_in),
    .data_out(block_3_out),
    .scan_in({scan_in_7_repeated_back,
    scan_in_6_buffered}),
    .scan_out({scan_out[7],
    scan_out[6]}));

 // Spine
 SDFHx1_ASAP7_75t_R \u_spine.q[0]$_DFF_P_  (.CLK(clk),
    .D(data_in),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_R \u_spine.q[1]$_DFF_P_  (.CLK(clk),
    .D(data_in),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_R \u_spine.q[2]$_DFF_P_  (.CLK(clk),
    .D(data_in),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_R \u_spine.q[3]$_DFF_P_  (.CLK(clk),
    .D(data_in),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_R \u_spine.q[4]$_DFF_P_  (.CLK(clk),
    .D(data_in),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_R \u_spine.q[5]$_DFF_P_  (.CLK(clk),
    .D(data_in),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_R \u_spine.q[6]$_DFF_P_  (.CLK(clk),
    .D(data_in),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_R \u_spine.q[7]$_DFF_P_  (.CLK(clk),
    .D(data_in),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_R \u_spine.q[8]$_DFF_P_  (.CLK(clk),
    .D(data_in),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_R \u_spine.q[9]$_DFF_P_  (.CLK(clk),
    .D(data_in),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_R \u_spine.q[10]$_DFF_P_  (.CLK(clk),
    .D(data_in),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_R \u_spine.q[11]$_DFF_P_  (.CLK(clk),
    .D(data_in),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_R \u_spine.q[12]$_DFF_P_  (.CLK(clk),
    .D(data_in),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_R \u_spine.q[13]$_DFF_P_  (.CLK(clk),
    .D(data_in),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_R \u_spine.q[14]$_DFF_P_  (.CLK(clk),
    .D(data_in),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_R \u_spine.q[15]$_DFF_P_  (.CLK(clk),
    .D(data_in),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_R \u_spine.q[16]$_DFF_P_  (.CLK(clk),
    .D(data_in),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_R \u_spine.q[17]$_DFF_P_  (.CLK(clk),
    .D(data_in),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_R \u_spine.q[18]$_DFF_P_  (.CLK(clk),
    .D(data_in),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_R \u_spine.q[19]$_DFF_P_  (.CLK(clk),
    .D(data_in),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_R \u_ahb.q[0]$_DFF_P_  (.CLK(hclk),
    .D(data_in),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_R \u_ahb.q[1]$_DFF_P_  (.CLK(hclk),
    .D(data_in),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_R \u_sync.meta[0]$_DFF_P_  (.CLK(hclk),
    .D(data_in),
    .SE(scan_en));
endmodule
