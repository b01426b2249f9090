# Setup endpoints by unit on a routed layout at the slow corner in func mode,
# read as the timing step reads it (one corner, the parasitics before the
# constraints). Inputs: LAYOUT (DEF), SPEF, FUNC_SDC, and the libraries and
# LEFs of the build's environment; LABEL names the table.
set flow [file join [file dirname [info script]] .. flow]
source [file join $flow endpoint_units.tcl]
suppress_message STA 1212
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
report_endpoints_by_unit $::env(LABEL) {} {0 30 60 100}
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -from [all_inputs] -to [all_outputs] -path_delay max -group_path_count 4 -format end -digits 1
