# corrector partition, scan shift mode (ps, fF)

# Clock from the row station, 100 MHz while shifting
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it gets the 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Shift held on
# The tester holds scan_en and scan_mode high for the whole shift, so the
# flops take SI and the clock gates stay open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Same split as in functional mode: 70% of the period outside
set port_budget [expr {0.7 * $clk_period}]

# Scan chains
set_input_delay {*}$outside -max $port_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $port_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports, which the spine still drives during shift
set functional_in [get_ports {rst_n win_* coef_* hist_re hist_addr* reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$outside -max $port_budget $functional_in
set_input_delay {*}$outside -min 0 $functional_in
set functional_out [get_ports {cor_valid cor_code* hist_valid hist_code* reg_ack reg_err reg_rdata*}]
set_output_delay {*}$outside -max $port_budget $functional_out
set_output_delay {*}$outside -min 0 $functional_out
