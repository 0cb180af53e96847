# Shift: the test enable held on, so the gate is open
create_clock -name clk -period 10000 [get_ports clk]
set_case_analysis 1 [get_ports scan_en]
set_input_delay -clock clk 100 [get_ports {d en}]
set_output_delay -clock clk 0 [get_ports q]
