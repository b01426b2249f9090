# Clock trees: clk and cfg_clk, SRAM clock pins, the cfg_clk root delay, repair at both corners

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] analysis.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] vt_budget.tcl]
source [file join [file dirname [info script]] endpoint_units.tcl]

read_corners
read_db $::env(DATABASE)
read_modes
set_layout_wire_values
set_dont_use $::env(DONT_USE)
set placed_cells [cell_count]

proc pin_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc pin_center {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_register {master} {
  return [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]]
}

# clock pins of the registers whose outputs reach the instance's data inputs
proc fanin_registers {inst} {
  set found {}
  set seen [dict create $inst 1]
  set queue {}
  foreach term [$inst getITerms] {
    if {[$term getIoType] eq "INPUT" && [[$term getMTerm] getSigType] eq "SIGNAL" && [[$term getMTerm] getName] ne "clk"} {
      lappend queue $term
    }
  }
  while {[llength $queue]} {
    set term [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {[dict exists $seen $source]} continue
    dict set seen $source 1
    set master [$source getMaster]
    if {[is_register $master]} {
      dict set found [pin_name [$source findITerm CLK]] 1
    } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
      foreach input [$source getITerms] {
        if {[$input getIoType] eq "INPUT" && [[$input getMTerm] getSigType] eq "SIGNAL"} {
          lappend queue $input
        }
      }
    }
  }
  return [dict keys $found]
}

# nets of the ungated part of a clock's tree, each with its driver's output
proc tree_nets {port} {
  set found {}
  set queue [list [[block] findNet $port]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "INPUT"} continue
      set inst [$term getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      set next [$output getNet]
      if {$next eq "NULL"} continue
      lappend found $next $output
      lappend queue $next
    }
  }
  return $found
}

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a tree of their own, clocked well ahead
# of the registers around them; they are hung on the register tree afterwards.
set sram_clocks {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set term [$inst findITerm clk]
  lappend sram_clocks $inst [[$term getNet] getName]
  $term disconnect
}

# trees
# Leaf buffers drive up to 32 clock pins. With 24, the tree had 794 buffers
# and its clock group drew 3.65 mW at full load; with 32 it has 600 and
# 3.52 mW, with the clocks' slew and skew checks still met.
set clock_leaf_fanout 32
set clock_slew 50
set clock_skew 30
# LVT buffers: a tree of about 300 ps in place of 450 in RVT, which the 5%
# derates on every port path and on each side of a crossing pay for.
set clock_buffers [lmap size {4f 6f 8 12f 16f} {string cat BUFx $size _ASAP7_75t_L}]
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_leaf_fanout -max_slew $clock_slew \
  -max_skew $clock_skew
report_cts
set tree_cells [expr {[cell_count] - $placed_cells}]

# no clock gate drives a large group of registers by itself
set gate_fanout {}
foreach inst [[block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set loads [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  lappend gate_fanout $loads
  if {$loads > $clock_leaf_fanout} {
    error "clock gate [$inst getName] drives $loads pins directly"
  }
}
puts "clock gates: [llength $gate_fanout], largest direct fanout [tcl::mathfunc::max {*}$gate_fanout]"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock pins onto the register tree
# Each SRAM gets its own buffer beside its clock pin, fed from the tree net whose
# timing puts the pin a little ahead of the registers that drive the SRAM: the
# 50 ps hold of its inputs then needs fewer buffers, at the cost of the same
# few ps of setup on paths that have plenty.
set sram_lead 25
set sram_buffer BUFx4f_ASAP7_75t_R
set sram_reach 80
set sram_tries 10
set candidates [tree_nets clk]
set sram_report {}
foreach {inst net_name} $sram_clocks {
  set name [string map {\\ {}} [$inst getName]]
  # New objects keep the escaped brackets of the SRAM's own name, as every other
  # cell and net under a generate block does; read flat, "g_macro[0]" would be
  # a bit of a bus, and sign-off found no parasitics on such nets.
  set base [$inst getName]
  set registers [fanin_registers $inst]
  if {![llength $registers]} {
    error "SRAM $name: no register drives its inputs"
  }
  set target [expr {[mean [lmap pin $registers {arrival [get_pins $pin] slow clk}]] - $sram_lead}]

  set term [$inst findITerm clk]
  lassign [pin_center $term] pin_x pin_y
  set box [$inst getBBox]
  set gap [microns [expr {$macro_halo + 1}]]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $gap - [microns 1]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set y [expr {min(max($pin_y, $core_y0), $core_y1 - [microns $row_height])}]
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $sram_buffer] "${base}_clock_buffer"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create [block] "${base}_clock"]
  [$buffer findITerm Y] connect $net
  $term connect $net

  # nearby tree nets that arrive early enough, timed at their drivers
  set nearby {}
  foreach {tree_net driver} $candidates {
    lassign [pin_center $driver] driver_x driver_y
    set distance [to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    if {$distance > $sram_reach} continue
    set at [arrival [get_pins [pin_name $driver]] slow clk]
    if {$at eq "" || $at > $target} continue
    lappend nearby [list $tree_net $at $distance]
  }
  if {![llength $nearby]} {
    error "SRAM $name: no clk tree net within $sram_reach um arrives before $target ps"
  }

  # The delay from a tree net to the pin is learnt from the first try, then
  # the nets that promise the closest fit are tried and the best one kept.
  set best {}
  set tried {}
  set delay 40.0
  for {set try 0} {$try < $sram_tries} {incr try} {
    set ranked [lsort -real -index 0 [lmap entry $nearby {
      lassign $entry tree_net at distance
      if {[dict exists $tried $tree_net]} continue
      list [expr {abs($target - $at - $delay) + 0.1 * $distance}] $tree_net $at
    }]]
    if {![llength $ranked]} break
    lassign [lindex $ranked 0] -> tree_net start
    dict set tried $tree_net 1
    [$buffer findITerm A] connect $tree_net
    estimate_parasitics -placement
    set at [arrival [get_pins [pin_name $term]] slow clk]
    if {$try == 0} {
      set delay [expr {$at - $start}]
    }
    set miss [expr {abs($at - $target)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $tree_net $at]
    }
    [$buffer findITerm A] disconnect
  }
  lassign $best miss tree_net at
  [$buffer findITerm A] connect $tree_net
  set_dont_touch [list [$buffer getName] [$net getName]]
  lappend sram_report [format "  %-55s %4d registers, target %6.1f, clock %6.1f ps, from %s" \
    $name [llength $registers] $target $at [$tree_net getName]]
}
estimate_parasitics -placement
puts "SRAM clock pins, slow corner:"
puts [join $sram_report \n]

# cfg_clk root delay
# Paths between the clocks are timed in one clk cycle, so the cfg_clk tree is
# held back by a chain of buffers at its root until its mean register arrival
# meets the clk tree's at both corners. The clk tree has more wire, and so is
# relatively slower at the fast corner than a chain of cells: the chain mixes
# threshold flavours, whose speed-up from slow to fast differs, to follow it.
set delay_flavours {BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL}
set delay_trial 3
set delay_most 30
set root_limit 20
measure_clk_means
proc set_masters {cells master} {
  foreach cell $cells {
    [[block] findInst $cell] swapMaster [[ord::get_db] findMaster $master]
  }
  estimate_parasitics -placement
}

set port [[block] findBTerm cfg_clk]
set port_box [$port getBBox]
set root_x [expr {[$port_box xMin] - [microns 6]}]
set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set delay_cells {}
proc add_delay {master} {
  set index [llength $::delay_cells]
  set y [expr {$::root_y + ($index % 2 ? 1 : -1) * (($index + 1) / 2) * [microns $::row_height]}]
  set inst [insert_buffer -net cfg_clk -buffer_cell $master -buffer_name cfg_clk_delay_$index \
    -net_name cfg_clk_delay_$index -location [list [to_microns $::root_x] [to_microns $y]]]
  lappend ::delay_cells [get_full_name $inst]
  estimate_parasitics -placement
}

set gaps [root_gaps]
puts "cfg_clk root: clk - cfg_clk mean before the delay [lmap gap $gaps {format %.1f $gap}] ps"

# delay of one cell of each flavour at each corner, from a short trial chain
add_delay [lindex $delay_flavours 0]
set start [root_gaps]
for {set i 0} {$i < $delay_trial} {incr i} {
  add_delay [lindex $delay_flavours 0]
}
set trial [lrange $delay_cells 1 end]
set steps {}
foreach master $delay_flavours {
  set_masters $trial $master
  lappend steps [lmap before $start after [root_gaps] {expr {($before - $after) / $delay_trial}}]
}
puts "cfg_clk root: delay of one cell, slow and fast: [join [lmap master $delay_flavours step $steps {
  format "%s %.1f %.1f" $master {*}$step}] {, }]"

# counts of each flavour that leave the least gap at either corner
set best {}
for {set first 0} {$first <= $delay_most} {incr first} {
  for {set second 0} {$first + $second <= $delay_most} {incr second} {
    for {set third 0} {$first + $second + $third <= $delay_most} {incr third} {
      set counts [list $first $second $third]
      set left [lmap gap $start index {0 1} {
        expr {$gap - [tcl::mathop::+ {*}[lmap count $counts step $steps {expr {$count * [lindex $step $index]}}]]}
      }]
      if {$best eq "" || [worst_gap $left] < [lindex $best 0]} {
        set best [list [worst_gap $left] $counts]
      }
    }
  }
}
set counts [lindex $best 1]
set masters {}
foreach count $counts master $delay_flavours {
  lappend masters {*}[lrepeat $count $master]
}
if {[llength $masters] < $delay_trial} {
  error "cfg_clk root: [llength $masters] cells wanted, fewer than the trial chain"
}
foreach cell $trial master [lrange $masters 0 $delay_trial-1] {
  set_masters [list $cell] $master
}
foreach master [lrange $masters $delay_trial end] {
  add_delay $master
}

# One cell at a time takes another flavour or size while that brings the
# means closer; the trial measured cells in a longer chain than the final one.
set delay_masters [concat {*}[lmap size {2 3 4f 6f} {
  lmap flavour {R L SL} {string cat BUFx $size _ASAP7_75t_ $flavour}}]]
set gaps [root_gaps]
for {set round 0} {$round < 4} {incr round} {
  set best [list [worst_gap $gaps] {} {} $gaps]
  set classes {}
  foreach cell $delay_cells {
    dict set classes [[[[block] findInst $cell] getMaster] getName] $cell
  }
  dict for {current cell} $classes {
    foreach master $delay_masters {
      if {$master eq $current} continue
      set_masters [list $cell] $master
      set trial_gaps [root_gaps]
      if {[worst_gap $trial_gaps] < [lindex $best 0] - 0.5} {
        set best [list [worst_gap $trial_gaps] $cell $master $trial_gaps]
      }
    }
    set_masters [list $cell] $current
  }
  lassign $best worst cell master trial_gaps
  if {$cell eq ""} break
  set_masters [list $cell] $master
  set gaps $trial_gaps
}
set worst [worst_gap $gaps]
set counts [lmap master $delay_masters {llength [lsearch -all [lmap cell $delay_cells {
  [[[block] findInst $cell] getMaster] getName}] $master]}]
puts "cfg_clk root: [llength $delay_cells] cells ([join [lmap count $counts master $delay_masters {
  if {!$count} continue
  format "%d %s" $count $master}] {, }]), clk - cfg_clk mean [lmap gap $gaps {format %.1f $gap}] ps"
if {$worst > $root_limit} {
  error "cfg_clk root: the means differ by $worst ps after the delay"
}
foreach cell $delay_cells {
  set_dont_touch [list $cell [[[[[block] findInst $cell] findITerm Y] getNet] getName]]
}
global_connect

# scan chains in the order of the tree
reorder_scan_chains $::env(STAGE_DIR)/chains.txt

# timing repair at both corners, with the port budgets of the built tree
read_modes_after_tree
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
set clocked [cell_count]
repair_design
set designed [cell_count]
set setup_margin 5
report_vt "clock-tree stage, before setup repair"
report_endpoints_by_unit "clock-tree stage, before setup repair" slow
set vt_before [vt_snapshot]
# Before routing, the repair sizes every cell together, also on paths that
# meet, and resized some 6,300 cells here at 1.1 GHz. Held to the failing paths'
# cells (-few_cells), it changed none and left -43.9 ps.
repair_timing -setup -setup_margin $setup_margin
set timed [cell_count]
lassign [hold_leakage_cap cts $vt_before] leakage cap reverted
puts [format "threshold budget, clock-tree stage: cap %.4f mW, %d cells taken back from SLVT" $cap $reverted]
report_endpoints_by_unit "clock-tree stage, after setup repair" slow

# scan_in hold at the ports
# Each chain's first flop lies within a few tens of um of its scan_in port, so
# that path is short and misses hold by up to 47 ps, and hold repair would put
# its buffers at the flop's SI.
# Delay cells go in here instead, on the port buffer's output and beside it,
# one at a time until the SI holds the last stage's margin and 4 ps more for
# the routed wire.
proc hold_slack {pin} {
  set worst {}
  dict for {scene mode} $::scene_modes {
    set_mode $mode
    tee -variable text -quiet [list report_checks -scenes $scene -path_delay min -to [get_pins $pin] \
      -format end -digits 2]
    foreach {-> slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $text] {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  set_mode func_slow
  return $worst
}

set scan_in_delay_cell BUFx2_ASAP7_75t_R
set scan_in_hold_target [expr {$hold_margin_routed + 4}]
set scan_in_delay_most 8
set scan_in_report {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [chain_head $chain]
  set term {}
  while {$term eq ""} {
    set loads [lmap load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set load
    }]
    if {[llength $loads] != 1} {
      error "$scan_in_port\[$chain\]: [llength $loads] loads after the port buffer"
    }
    set load [lindex $loads 0]
    if {[is_buffer [$load getInst]]} {
      set net [[[$load getInst] findITerm Y] getNet]
    } else {
      set term $load
    }
  }
  set pin [pin_name $term]
  set driver [[chain_head $chain] getFirstOutput]
  set anchor [expr {$driver eq "NULL" ? [[block] findBTerm "$scan_in_port\[$chain\]"] : [$driver getInst]}]
  lassign [location $anchor] x y
  set before [hold_slack $pin]
  if {$before eq ""} {
    error "$pin: no hold path from $scan_in_port\[$chain\]"
  }
  set slack $before
  set count 0
  while {$slack < $scan_in_hold_target} {
    if {$count == $scan_in_delay_most} {
      error "$pin: hold slack $slack ps after $count delay cells"
    }
    set name "scan_in_delay_${chain}_$count"
    lassign [core_box] core_x0 core_y0 core_x1 core_y1
    set row [expr {$y + ($count % 2 ? 1 : -1) * (($count + 2) / 2) * [microns $row_height]}]
    set row [expr {min(max($row, $core_y0), $core_y1 - [microns $row_height])}]
    insert_buffer -net [[chain_head $chain] getName] -buffer_cell $scan_in_delay_cell -buffer_name $name \
      -net_name $name -location [list [to_microns $x] [to_microns $row]]
    estimate_parasitics -placement
    incr count
    set slack [hold_slack $pin]
  }
  lappend scan_in_report [format "  %s\[%d\] %-50s %7.2f ps, %d cells, %7.2f ps" \
    $scan_in_port $chain $pin $before $count $slack]
}
puts "scan_in hold, worst of both modes and corners, before and after the delay cells:"
puts [join $scan_in_report \n]
set delayed [cell_count]
repair_timing -hold -hold_margin $hold_margin_tree -hold_missed_only
set held [cell_count]

# detailed placement
detailed_placement
check_placement -verbose
global_connect

# checks
require_constrained
require_supplies

# reports
estimate_parasitics -placement
read_budgets
puts "cells added: tree $tree_cells, SRAM and root cells [expr {$clocked - $placed_cells - $tree_cells}],\
 design repair [expr {$designed - $clocked}], setup repair [expr {$timed - $designed}],\
 scan_in delay cells [expr {$delayed - $timed}], hold repair [expr {$held - $delayed}]"
puts "cfg_clk root after repair: clk - cfg_clk mean [lmap gap [root_gaps] {format %.1f $gap}] ps"
report_clock_latency
report_clock_skew
set metrics [open $::env(STAGE_DIR)/metrics.txt w]
report_scenes $metrics
tee -variable text -quiet {report_design_area}
regexp {area (\d+)} $text -> area
puts $metrics "area $area"
puts $metrics "tree_cells $tree_cells"
puts $metrics "design_repair_cells [expr {$designed - $clocked}]"
puts $metrics "setup_repair_cells [expr {$timed - $designed}]"
puts $metrics "scan_in_delay_cells [expr {$delayed - $timed}]"
puts $metrics "hold_repair_cells [expr {$held - $delayed}]"
puts $metrics "slvt_reverted $reverted"
report_vt "clock-tree stage, end" $metrics
close $metrics
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_stage cts
