# Cell and wire delays of the routed netlist at the typical corner, read by scripts/glitch_power

foreach library $::env(GLITCH_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(GLITCH_NETLIST)
link_design $::env(GLITCH_TOP)
read_sdc $::env(GLITCH_SDC)
# The simulation wants nominal delays, not the margins of the timing runs.
unset_timing_derate
read_spef $::env(GLITCH_SPEF)
report_parasitic_annotation -report_unannotated
set_propagated_clock [all_clocks]
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

# The bench drives the ports at the ideal clock edge, and the port budgets count
# from the mean clock arrival at the registers. The simulation delays each input
# by that arrival, which the driver adds to the port wires of the SDF.
foreach clock {clk cfg_clk} {
  puts [format "GLITCH arrival_ps %s %.3f" $clock [mean_clock_arrival $clock]]
}
write_sdf -divider / -digits 4 $::env(GLITCH_SDF)
puts "GLITCH sdf done"
