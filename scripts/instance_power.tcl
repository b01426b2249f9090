# Power of every instance for one activity file on the routed netlist, with the
# inputs that scripts/power gives scripts/power.tcl and the report to POWER_OUT

foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -digits 6
report_power -instances [get_cells *] -digits 9 > $::env(POWER_OUT)
puts "POWER done"
