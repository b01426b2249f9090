# Power of one activity file on the routed netlist, by instance, read by scripts/glitch_power

foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)
set_propagated_clock [all_clocks]

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power -digits 6
report_power -instances [get_cells *] -digits 9
source [file join [file dirname [info script]] activity_origins.tcl]
puts "GLITCH power done"
