create_clock -name clk -period 1000 [get_ports clk]
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]
