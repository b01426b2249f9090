# Clocks and port budgets of the tiny block of tests/cases/hold_table, in ps
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]
set_clock_uncertainty -hold 8 [all_clocks]
set_input_delay -clock clk 0 [get_ports {din scan_in scan_en}]
set_output_delay -clock clk 0 [get_ports dout]
