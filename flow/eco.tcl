# ECO on the routed block: cfg_clk root and timing on extracted parasitics, incremental routing

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] analysis.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] vt_budget.tcl]
source [file join [file dirname [info script]] endpoint_units.tcl]

read_corners
read_db $::env(DATABASE)
set_layout_wire_values
read_modes_after_tree
set_dont_use $::env(DONT_USE)

# master, place and connections of each cell, to find what the ECO touched
proc cell_states {} {
  set states {}
  foreach inst [[block] getInsts] {
    set pins {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend pins [[$term getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $states
}

# the cfg_clk root chain, from the port on
proc root_chain {} {
  set chain {}
  set net [[block] findNet cfg_clk]
  while {1} {
    set next {}
    foreach term [$net getITerms] {
      if {[string match cfg_clk_delay_* [[$term getInst] getName]] && [$term getIoType] eq "INPUT"} {
        set next [$term getInst]
      }
    }
    if {$next eq ""} break
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
  return $chain
}

proc pin_arrival {name scene} {
  return [arrival [get_pins $name] $scene cfg_clk]
}

# a cell of the chain taken out: its loads go over to the net before it
proc bypass {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach term [$output getITerms] {
    if {[$term getInst] eq $inst} continue
    $term disconnect
    $term connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Counts of each kind of root cell, each up to its limit, whose delays taken
# off (sign 1) or added (sign -1) leave the least gap at either corner
proc best_counts {gaps sign typical limits} {
  set best [list [worst_gap $gaps] {} $gaps]
  set counts [lrepeat [llength $limits] 0]
  while {1} {
    set left [lmap gap $gaps corner {0 1} {
      expr {$gap + $sign * [tcl::mathop::+ 0 {*}[lmap count $counts step $typical {
        expr {$count * [lindex $step $corner]}}]]}
    }]
    if {[worst_gap $left] < [lindex $best 0]} {
      set best [list [worst_gap $left] $counts $left]
    }
    set index 0
    while {$index < [llength $counts] && [lindex $counts $index] == [lindex $limits $index]} {
      lset counts $index 0
      incr index
    }
    if {$index == [llength $counts]} break
    lset counts $index [expr {[lindex $counts $index] + 1}]
  }
  return $best
}

read_extracted [file rootname $::env(DATABASE)].def eco_in
set metrics [open $::env(STAGE_DIR)/metrics_before.txt w]
report_scenes $metrics
close $metrics

# ECO session
remove_fillers
set route_states [cell_states]
global_route -start_incremental

# cfg_clk root on extracted wires
# The tree's estimate misses the routed clk tree by some tens of ps, so the
# root chain is corrected here. Each cell's delay, wire included, is read off
# the extracted timing; cells are taken out, or copies of chain cells added,
# in the counts that bring the two means closest at both corners.
set root_limit 20
set root_tolerance 4
measure_clk_means
set gaps [root_gaps]
puts "cfg_clk root, routed: clk - cfg_clk mean [lmap gap $gaps {format %.1f $gap}] ps"
set chain [root_chain]
set delays {}
set before cfg_clk
foreach inst $chain {
  set output "[$inst getName]/Y"
  if {$before eq "cfg_clk"} {
    set start [list 0.0 0.0]
  } else {
    set start [list [pin_arrival $before slow] [pin_arrival $before fast]]
  }
  set end [list [pin_arrival $output slow] [pin_arrival $output fast]]
  dict lappend delays [[$inst getMaster] getName] [list $inst {*}[lmap a $end b $start {expr {$a - $b}}]]
  set before $output
}
if {[worst_gap $gaps] > $root_tolerance} {
  set classes [dict keys $delays]
  set typical [lmap master $classes {
    set cells [dict get $delays $master]
    list [mean [lmap cell $cells {lindex $cell 1}]] [mean [lmap cell $cells {lindex $cell 2}]]
  }]
  set sign [expr {[lindex $gaps 0] < 0 ? 1 : -1}]
  set limits [lmap master $classes {
    expr {$sign > 0 ? [llength [dict get $delays $master]] : 8}
  }]
  set best [best_counts $gaps $sign $typical $limits]
  lassign $best worst counts left
  if {[llength $counts]} {
    set kept [concat {*}[lmap inst $chain {list [$inst getName] [[[$inst findITerm Y] getNet] getName]}]]
    unset_dont_touch $kept
    foreach master $classes count $counts {
      if {!$count} continue
      if {$sign > 0} {
        foreach cell [lrange [dict get $delays $master] end-[expr {$count - 1}] end] {
          bypass [lindex $cell 0]
        }
        puts "cfg_clk root: $count $master taken out"
      } else {
        set port [[block] findBTerm cfg_clk]
        set box [$port getBBox]
        for {set i 0} {$i < $count} {incr i} {
          insert_buffer -net cfg_clk -buffer_cell $master -buffer_name cfg_clk_delay_eco \
            -net_name cfg_clk_delay_eco -location [list [to_microns [expr {[$box xMin] - [microns 8]}]] \
            [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
        puts "cfg_clk root: $count $master added"
      }
    }
    puts "cfg_clk root: foreseen clk - cfg_clk mean [lmap gap $left {format %.1f $gap}] ps"
    set_dont_touch [concat {*}[lmap inst [root_chain] {list [$inst getName] [[[$inst findITerm Y] getNet] getName]}]]
  }
}

# timing repair on extracted wires, with the budgets of the corrected root
read_budgets
set setup_margin 0
report_vt "routed stage, before setup repair"
report_endpoints_by_unit "routed stage, before setup repair" slow
set vt_before [vt_snapshot]
repair_timing -setup -setup_margin $setup_margin -few_cells
lassign [hold_leakage_cap final $vt_before] leakage cap reverted
puts [format "threshold budget, routed stage: cap %.4f mW, %d cells taken back from SLVT" $cap $reverted]
report_endpoints_by_unit "routed stage, after setup repair" slow
repair_timing -hold -hold_margin $hold_margin_routed -hold_missed_only

# legalize what changed, the rest held in place
set eco_states [cell_states]
set held {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $route_states $name] &&
      [dict get $route_states $name] eq [dict get $eco_states $name]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# nets whose cells changed, moved, came or went lose their wires
set final_states [cell_states]
set touched {}
dict for {name state} $final_states {
  if {![dict exists $route_states $name] || [dict get $route_states $name] ne $state} {
    foreach {pin net} [lindex $state 3] {
      dict set touched $net 1
    }
  }
}
dict for {name state} $route_states {
  if {![dict exists $final_states $name]} {
    foreach {pin net} [lindex $state 3] {
      dict set touched $net 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [[block] findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: [expr {[llength [[block] getInsts]] - [dict size $route_states]}] cells more, $rerouted nets to route again"
global_route -end_incremental

# detailed route and fill
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $::env(STAGE_DIR)/drc.rpt -verbose 1
set violations [regexp -all -line {^\s*violation type:} [read [open $::env(STAGE_DIR)/drc.rpt]]]
puts "detailed route: $violations violations left"
filler_placement [concat {*}[lmap flavour {R L SL} {
  list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
global_connect
check_placement -verbose
require_supplies
require_spare_cells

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
puts $metrics "drc $violations"
puts $metrics "rerouted_nets $rerouted"
puts $metrics "root_gap_slow_ps [format %.1f [lindex $gaps 0]]"
puts $metrics "root_gap_fast_ps [format %.1f [lindex $gaps 1]]"
tee -variable text -quiet {report_design_area}
regexp {area (\d+)} $text -> area
puts $metrics "area $area"
puts $metrics "slvt_reverted $reverted"
report_vt "routed stage, end" $metrics
close $metrics
report_wire_length -summary -detailed_route
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency
if {[worst_gap $gaps] > $root_limit} {
  error "cfg_clk root: the means differ by [format %.1f [worst_gap $gaps]] ps after the ECO"
}
