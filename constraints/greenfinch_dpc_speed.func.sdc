# greenfinch_dpc top, 1.25 GHz speed grade, functional mode (ps, fF)

# Sample clock
set clk_period 800.0
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB clock
set hclk_period 2500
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

# Scan held off
# Functional mode holds the clock gates' test enable and the reset
# synchronizer bypass off. Shifting is timed in its own mode.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# Codes from the upconverter, north end
set code_in [get_ports {in_code* in_valid}]
set_input_delay {*}$clk_outside -max 355 $code_in
set_input_delay {*}$clk_outside -min 0 $code_in

# Corrected codes to the DAC, south end
set code_out [get_ports {out_code* out_valid}]
set_output_delay {*}$clk_outside -max 400 $code_out
set_output_delay {*}$clk_outside -min 0 $code_out

# Loopback error from the observation receiver, south end
set loopback_in [get_ports lb_*]
set_input_delay {*}$clk_outside -max 445 $loopback_in
set_input_delay {*}$clk_outside -min 0 $loopback_in

# AHB-Lite slave, north end
set ahb_in [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready}]
set_input_delay {*}$hclk_outside -max 1000 $ahb_in
set_input_delay {*}$hclk_outside -min 0 $ahb_in
set ahb_out [get_ports {hrdata* hreadyout hresp}]
set_output_delay {*}$hclk_outside -max 1250 $ahb_out
set_output_delay {*}$hclk_outside -min 0 $ahb_out

# Scan chains 0 to 35 shift on clk, chain 36 on hclk
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_scan_in [get_ports $clk_scan_in]
set clk_scan_out [get_ports $clk_scan_out]
set_input_delay {*}$clk_outside -max 0 $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max 0 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_input_delay {*}$hclk_outside -max 0 [get_ports {scan_in[36]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$hclk_outside -max 0 [get_ports {scan_out[36]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[36]}]

# Scan data moves only while scan_en is high, which the shift mode times at
# 100 MHz, so the chain ports keep only their hold check here.
set_false_path -setup -from [get_ports scan_in*]
# The same holds for the chain outputs.
set_false_path -setup -to [get_ports scan_out*]

# Crossings between clk and hclk
# The clocks are asynchronous. Every crossing path ends at a two-flop
# synchronizer or carries a word held stable under the handshake, so it needs
# a bound only. One clk period settles every bit of a held word before its
# synchronized control can be seen on either side.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The same bound for the request side of the handshake.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold has no meaning between unrelated clocks, and the bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Likewise in the other direction.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Asynchronous resets
# rst_n is asserted at any time and released through its own reset
# synchronizer, so it gets a bound of one clk period instead of a budget.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# hresetn likewise, with one hclk period.
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hresetn]
# An asynchronous source has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n hresetn}]
