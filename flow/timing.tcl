# Timing of a routed layout at one corner in one mode, a session for each

# inputs
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set libraries [dict get [dict create slow $::env(CELL_LIBS) fast $::env(FAST_CELL_LIBS)] $corner]
suppress_message STA 1212
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT)
read_spef $::env(SPEF)

# constraints behind the tree
# The port budgets measure the registers' clock arrival while the constraints
# are read, so the parasitics are read before them.
set ::clock_tree_built 1
read_sdc [dict get [dict create func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
set_propagated_clock [all_clocks]

# figures
# Slacks in ps. The port-to-port paths get a line of their own, since no
# register stands on them.
set figures {}
foreach side {max min} name {setup hold} {
  set worst [worst_slack -$side]
  set paths [find_timing_paths -from [all_inputs] -to [all_outputs] -path_delay $side -group_path_count 1]
  if {abs($worst) > 1e6 || ![llength $paths]} {
    error "$mode $corner: no $name path timed"
  }
  lappend figures ${name}_ps $worst port_to_port_${name}_ps [get_property [lindex $paths 0] slack]
}
lappend figures setup_tns_ps [total_negative_slack -max]
set metrics [open $::env(TIMING_METRICS) w]
foreach {name value} $figures {
  puts $metrics "$name [format %.2f $value]"
}
close $metrics

# reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 2
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 2
report_checks -from [all_inputs] -to [all_outputs] -path_delay min_max -format full_clock_expanded -digits 2
report_tns -digits 2
