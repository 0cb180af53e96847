# Shift: the clock gate's test enable held on, so the gate stays open
create_clock -name clk -period 10000 [get_ports clk]
set_case_analysis 1 [get_ports scan_en]
set_input_delay -clock clk -max 0 [get_ports {d en}]
set_input_delay -clock clk -min 100 [get_ports {d en}]
set_output_delay -clock clk 0 [get_ports q]
