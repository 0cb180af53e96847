# A 100 ps clock that the block's inverter chain can't meet
create_clock -name clk -period 100 [get_ports clk]
set_input_delay -clock clk 0 [get_ports d]
set_output_delay -clock clk 0 [get_ports q]
