# greenfinch_dpc top, scan shift mode (ps, fF)

# Both clocks run at 100 MHz while shifting
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set hclk_period 10000
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 75 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they get the 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Shift held on
# The tester holds scan_en and scan_mode high for the whole shift, so the
# flops take SI, the clock gates stay open and the reset ports act directly.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# The tester gets 30% of the shift period on each side
set tester_budget 3000

# Scan chains 0 to 35 and the clk side ports
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_in [get_ports [concat $clk_scan_in {rst_n in_code* in_valid lb_*}]]
set_input_delay {*}$clk_outside -max $tester_budget $clk_in
set_input_delay {*}$clk_outside -min 0 $clk_in
set clk_out [get_ports [concat $clk_scan_out {out_code* out_valid}]]
set_output_delay {*}$clk_outside -max $tester_budget $clk_out
set_output_delay {*}$clk_outside -min 0 $clk_out

# Scan chain 36 and the hclk side ports
set hclk_in [get_ports {scan_in[36] hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready}]
set_input_delay {*}$hclk_outside -max $tester_budget $hclk_in
set_input_delay {*}$hclk_outside -min 0 $hclk_in
set hclk_out [get_ports {scan_out[36] hrdata* hreadyout hresp}]
set_output_delay {*}$hclk_outside -max $tester_budget $hclk_out
set_output_delay {*}$hclk_outside -min 0 $hclk_out

# Crossings between clk and hclk
# The clocks stay asynchronous in shift, and no chain crosses between them.
# Functional crossing paths get the same bound as in functional mode, one
# period of the faster clock.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The same bound for the request side of the handshake.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold has no meaning between unrelated clocks, and the bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Likewise in the other direction.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
