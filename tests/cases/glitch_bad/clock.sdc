create_clock -name clk -period 1000 [get_ports clk]
create_clock -name cfg_clk -period 1000 [get_ports cfg_clk]
set_input_delay 100 -clock clk [get_ports data]
set_output_delay 100 -clock clk [get_ports result]
