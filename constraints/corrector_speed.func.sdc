# corrector partition, 1.25 GHz speed grade, functional mode (ps, fF)

# Clock from the row station
set clk_period 800.0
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

# Scan held off
# Functional mode holds the clock gates' test enable low. Shifting is timed
# in its own mode.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port is registered on both sides, and the partition keeps 30% of the
# period for its own half of each path.
set port_budget [expr {0.7 * $clk_period}]

# Window and history strobe
set window_in [get_ports {win_valid* win_code* win_hist_we win_hist_addr*}]
set_input_delay {*}$outside -max $port_budget $window_in
set_input_delay {*}$outside -min 0 $window_in

# Corrected code
set corrected_out [get_ports {cor_valid cor_code*}]
set_output_delay {*}$outside -max $port_budget $corrected_out
set_output_delay {*}$outside -min 0 $corrected_out

# Coefficient writes from the engine
set coefficient_in [get_ports {coef_we coef_addr* coef_data* coef_swap}]
set_input_delay {*}$outside -max $port_budget $coefficient_in
set_input_delay {*}$outside -min 0 $coefficient_in

# History read
set history_in [get_ports {hist_re hist_addr*}]
set_input_delay {*}$outside -max $port_budget $history_in
set_input_delay {*}$outside -min 0 $history_in
set history_out [get_ports {hist_valid hist_code*}]
set_output_delay {*}$outside -max $port_budget $history_out
set_output_delay {*}$outside -min 0 $history_out

# Register bus
set register_in [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$outside -max $port_budget $register_in
set_input_delay {*}$outside -min 0 $register_in
set register_out [get_ports {reg_ack reg_err reg_rdata*}]
set_output_delay {*}$outside -max $port_budget $register_out
set_output_delay {*}$outside -min 0 $register_out

# Reset, synchronous here: the row station registers it
set_input_delay {*}$outside -max $port_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan chains
set_input_delay {*}$outside -max $port_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $port_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
