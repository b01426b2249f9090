# Placement of kvq

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] vt_budget.tcl]
source [file join [file dirname [info script]] endpoint_units.tcl]

read_libraries
read_db $::env(DATABASE)
read_constraints $::env(FUNC_SDC)
set_wire_values
set_dont_use $::env(DONT_USE)

# global placement
# scan_en is left unbuffered here, as its tree is built by location after the chains.
set_dont_touch [get_nets $scan_enable_port]
global_placement -timing_driven -density $place_density

# scan
stitch_scan_chains
unset_dont_touch [get_nets $scan_enable_port]
set scan_enable_buffers [build_scan_enable_tree]
global_connect
set stitched [cell_count]

# repair
estimate_parasitics -placement
buffer_ports
set ported [cell_count]

# rst_n to the readies
# rst_n gates kv_tready and attn_req_ready without a register. Timing-driven
# placement hangs both gates on the reset tree's first inverter behind a
# second one, and puts an inverter pair after the kv_tready gate: 132 and 104
# ps from port to port, where the 1.1 GHz budgets leave 151 and 105. Each gate
# input that reaches the port buffer through an even number of inverters is
# taken onto the port buffer's output, and each output buffer onto its gate,
# and the buffers and inverters left without loads go. The port buffer, the
# gates and the output buffers are then kept as they stand, so that repair
# leaves the two paths alone.
proc chain_source {net stop} {
  set inverters 0
  set cells {}
  while {$net ne $stop} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} break
    if {[string match INV* $master]} {
      incr inverters
    }
    lappend cells $inst
    set net [[$inst findITerm A] getNet]
  }
  return [list $net $inverters $cells]
}

proc remove_unloaded {names} {
  set removed 0
  foreach name $names {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  return $removed
}

set reset_buffer [[lindex [[[block] findNet rst_n] getITerms] 0] getInst]
set reset_net [[$reset_buffer findITerm Y] getNet]
set reset_path [list [$reset_buffer getName]]
set reset_nets [list [$reset_net getName]]
set rewired {}
set bypassed {}
foreach port {kv_tready attn_req_ready} {
  set output_buffer [[lindex [[[block] findNet $port] getITerms] 0] getInst]
  set buffer_input [$output_buffer findITerm A]
  lassign [chain_source [$buffer_input getNet] NULL] gate_net inverters cells
  if {$inverters % 2 == 0 && [llength $cells]} {
    $buffer_input disconnect
    $buffer_input connect $gate_net
    lappend rewired "$port buffer"
    lappend bypassed {*}[lmap inst $cells {$inst getName}]
  }
  set gate [[$gate_net getFirstOutput] getInst]
  foreach term [$gate getITerms] {
    if {![$term isInputSignal]} continue
    lassign [chain_source [$term getNet] $reset_net] source inverters cells
    if {$source eq $reset_net && $inverters % 2 == 0 && [llength $cells]} {
      $term disconnect
      $term connect $reset_net
      lappend rewired "[$gate getName]/[[$term getMTerm] getName]"
      lappend bypassed {*}[lmap inst $cells {$inst getName}]
    }
  }
  lappend reset_path [$output_buffer getName] [$gate getName]
  lappend reset_nets [$gate_net getName]
}
set removed 0
while {[set step [remove_unloaded [lsort -unique $bypassed]]] > 0} {
  incr removed $step
}
puts "rst_n paths: rewired [join $rewired {, }]; $removed buffers and inverters left without loads taken out"
set_dont_touch [get_cells $reset_path]
set_dont_touch [get_nets $reset_nets]
puts "rst_n paths held: $reset_path"
repair_design
set designed [cell_count]
report_vt "placement, before setup repair"
report_endpoints_by_unit "placement, before setup repair" {}
set vt_before [vt_snapshot]
repair_timing -setup
set timed [cell_count]
lassign [hold_leakage_cap place $vt_before] leakage cap reverted
puts [format "threshold budget, placement: cap %.4f mW, %d cells taken back from SLVT" $cap $reverted]
report_endpoints_by_unit "placement, after setup repair" {}

# spare cells
add_spare_cells

# detailed placement
detailed_placement
check_placement -verbose

# checks
require_constrained
require_legal_macros
require_supplies
require_spare_cells

# reports
estimate_parasitics -placement
puts "cells added: port buffers [expr {$ported - $stitched}], design repair [expr {$designed - $ported}],\
 timing repair [expr {$timed - $designed}], scan_en tree $scan_enable_buffers"
set metrics [open $::env(STAGE_DIR)/metrics.txt w]
foreach {name command} {
  setup_ps {report_worst_slack -max -digits 1}
  hold_ps {report_worst_slack -min -digits 1}
  setup_tns_ps {report_tns -digits 1}
  area {report_design_area}
} {
  tee -variable ::report_text $command
  regexp {(-?[0-9]+(?:\.[0-9]+)?)} [lindex [split [string trim $::report_text] \n] end] -> value
  puts $metrics "$name $value"
}
puts $metrics "port_buffers [expr {$ported - $stitched}]"
puts $metrics "design_repair_cells [expr {$designed - $ported}]"
puts $metrics "timing_repair_cells [expr {$timed - $designed}]"
puts $metrics "scan_enable_buffers $scan_enable_buffers"
puts $metrics "slvt_reverted $reverted"
report_vt "placement, end" $metrics
close $metrics
report_checks -path_delay max -group_path_count 30 -format summary -digits 1
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_spare_cells $::env(STAGE_DIR)/spares.txt

# supply drop, an estimate with the SRAM powers of the specification
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
report_power
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL
}

write_stage place
write_verilog -remove_cells [list $tap_cell] $::env(STAGE_DIR)/$::env(TOP).v

# shift mode, held to the same rules on the stitched chains
set_mode shift
read_constraints $::env(SHIFT_SDC)
require_constrained
