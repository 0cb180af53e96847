# Both enables held off, so the gate stays closed and its flop gets no clock
create_clock -name clk -period 10000 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports en]
set_input_delay -clock clk -max 0 [get_ports d]
set_input_delay -clock clk -min 100 [get_ports d]
set_output_delay -clock clk 0 [get_ports q]
