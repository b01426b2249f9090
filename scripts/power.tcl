# Power of one activity file on the routed netlist, read by scripts/power

foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)

if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  puts "POWER parasitics none"
}

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -digits 6
if {[info exists ::env(POWER_INSTANCES)]} {
  report_power -instances [get_cells *] -digits 9 > $::env(POWER_INSTANCES)
}

source [file join [file dirname [info script]] activity_origins.tcl]

# The report's clock group holds the cells whose every output is on a clock network.
array set clock_only {}
array set first_output {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set name [get_full_name $pin]
  set instance [string range $name 0 [expr {[string last / $name] - 1}]]
  set on_clock [expr {[llength [get_property $pin clocks]] > 0}]
  if {![info exists clock_only($instance)]} {
    set clock_only($instance) $on_clock
    set first_output($instance) $pin
  } elseif {!$on_clock} {
    set clock_only($instance) 0
  }
}
array set clock_masters {}
foreach instance [array names clock_only] {
  if {$clock_only($instance)} {
    incr clock_masters([get_property [get_cells -of_objects $first_output($instance)] ref_name])
  }
}
foreach master [lsort [array names clock_masters]] {
  puts "POWER clock_cells $master $clock_masters($master)"
}
puts "POWER done"
