# Routing: global route, antennas, detailed route and fill

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] analysis.tcl]

read_corners
read_db $::env(DATABASE)
set_layout_wire_values
read_modes_after_tree

# global route
# Overflow left at global route turns into shorts and long detailed routing,
# so the stage stops at any: without -allow_congestion the router fails then.
tee -variable text {global_route -verbose -congestion_report_file $::env(STAGE_DIR)/congestion.rpt}
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ / +\d+ / +(\d+)\s*$} $text -> overflow]} {
  error "no total overflow in the global route's report"
}
puts "global route overflow: $overflow"
if {$overflow} {
  error "global route left an overflow of $overflow"
}
report_wire_length -summary -global_route
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# antennas
# The kit's technology LEF carries no antenna rules, so this finds nothing
# today; it stays so that a rule added later is seen.
set antennas [check_antennas]
if {$antennas} {
  error "$antennas antenna violations, and the kit has no diode cell to repair them"
}

# detailed route
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $::env(STAGE_DIR)/drc.rpt -verbose 1
set violations [regexp -all -line {^\s*violation type:} [read [open $::env(STAGE_DIR)/drc.rpt]]]
puts "detailed route: $violations violations left"

# fill
# Plain fillers only, of each threshold flavour so that the implant of every
# gap matches its neighbours: the decap cells carry M1 shapes, which after
# routing would stand against the wires.
filler_placement [concat {*}[lmap flavour {R L SL} {
  list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
global_connect
check_placement -verbose

write_stage route

# reports on extracted parasitics
read_extracted $::env(STAGE_DIR)/route.def route
set metrics [open $::env(STAGE_DIR)/metrics.txt w]
report_scenes $metrics
puts $metrics "drc $violations"
puts $metrics "overflow $overflow"
close $metrics
tee -variable text -quiet {report_wire_length -summary -detailed_route}
puts $text
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
