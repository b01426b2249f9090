# Worst hold path of every endpoint at one corner in one mode, written as a table for scripts/hold_drift

# inputs
set corner $::env(HOLD_CORNER)
set mode $::env(HOLD_MODE)
set layout $::env(HOLD_LAYOUT)
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
set sdc [dict get [dict create func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
set table $::env(HOLD_TABLE)
foreach file [concat $layout $spef $sdc] {
  if {![file isfile $file]} {
    error "hold slacks: no file $file"
  }
}
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow analysis.tcl]
source [file join [file dirname [info script]] hold_paths.tcl]

# libraries of the one corner
# A session with both corners mixes them in some clock latencies, so each
# corner gets a session of its own, as in the timing step.
set libraries [dict get [dict create slow $::env(CELL_LIBS) fast $::env(FAST_CELL_LIBS)] $corner]
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty $lib
}
if {[info exists ::env(HOLD_TIMER_SETTINGS)] && $::env(HOLD_TIMER_SETTINGS) ne ""} {
  source $::env(HOLD_TIMER_SETTINGS)
}

# layout
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_technology
  read_def $layout
}

# parasitics, then the constraints behind the tree
# Without a SPEF the wires are estimated from the placement as the clock-tree
# stage does: the clocks are known before the first estimate, and the port
# budgets are measured on the built tree.
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted $spef"
} else {
  set_layout_wire_values
  read_sdc $sdc
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$spef eq ""} {
  estimate_parasitics -placement
}

# table
set count [write_hold_table $table "layout $layout, $mode mode, $corner corner, parasitics $parasitics" 1]
puts "hold slacks: $mode $corner, $count endpoints, worst [format %.2f [worst_slack -min]] ps, written to $table"
