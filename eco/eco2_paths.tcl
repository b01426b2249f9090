# Slack of the paths through ECO 2's gates at one corner in one mode, set up as
# flow/timing.tcl sets up the final timing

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
set ::clock_tree_built 1
read_sdc [dict get [dict create func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
set_propagated_clock [all_clocks]

# one line a gate: its output, and the worst setup and hold slack through it
set table [open $::env(PATHS_TABLE) w]
foreach line [split [read [open $::env(SPARES_USED)]] \n] {
  if {$line eq ""} continue
  lassign $line spare name kind
  set pin [get_pins $spare/Y]
  set slacks {}
  foreach side {max min} {
    set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
      error "$mode $corner: no $side path through $spare/Y"
    }
    lappend slacks [format %.1f [get_property [lindex $paths 0] slack]]
  }
  puts $table [format "%-12s %-16s %-6s %8s %8s" $spare $name $kind {*}$slacks]
  report_checks -through $pin -path_delay min_max -format full_clock_expanded -digits 1
}
close $table
