# ECO 2's layout from the spliced DEF: holds, checks, the final database and
# netlist, and timing on extracted parasitics. No repair command runs.

source flow/common.tcl
source flow/analysis.tcl
source flow/checks.tcl
source flow/spare_cells.tcl

read_corners
read_technology
read_def $::env(LAYOUT)
set_layout_wire_values
read_modes_after_tree

# holds of release 1.2, less the spares now in use
set used {}
foreach line [split [read [open $::env(SPARES_USED)]] \n] {
  if {$line ne ""} {
    lappend used [lindex $line 0]
  }
}
foreach inst [[block] getInsts] {
  if {[is_spare $inst] && [$inst getName] ni $used} {
    $inst setDoNotTouch 1
  }
}
foreach net [[block] getNets] {
  if {[regexp {^spare_\d+_(low|high)_\d+$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# checks
check_placement -verbose
require_supplies
require_spare_cells $used

write_stage final
write_verilog -remove_cells [concat [list $tap_cell] {*}[lmap flavour {R L SL} {
  list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]] $::env(STAGE_DIR)/final.v

# reports on extracted parasitics
read_extracted $::env(STAGE_DIR)/final.def final
measure_clk_means
set gaps [root_gaps]
puts "cfg_clk root, final: clk - cfg_clk mean [lmap gap $gaps {format %.1f $gap}] ps"
set metrics [open $::env(STAGE_DIR)/metrics.txt w]
report_scenes $metrics
puts $metrics "root_gap_slow_ps [format %.1f [lindex $gaps 0]]"
puts $metrics "root_gap_fast_ps [format %.1f [lindex $gaps 1]]"
tee -variable text -quiet {report_design_area}
regexp {area (\d+)} $text -> area
puts $metrics "area $area"
close $metrics
report_wire_length -summary -detailed_route
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
# the same bound on the cfg_clk root as release 1.2's ECO stage
set root_limit 20
if {[worst_gap $gaps] > $root_limit} {
  error "cfg_clk root: the means differ by [format %.1f [worst_gap $gaps]] ps after ECO 2"
}
