# ECO 1 on release 1.0's final database: the logic difference of the patched
# RTL as new cells in free sites, every start cell held, changed nets routed again

set flow [file join [file dirname [info script]] .. flow]
source [file join $flow common.tcl]
source [file join $flow analysis.tcl]
source [file join $flow checks.tcl]
source [file join $flow scan_stitch.tcl]

read_corners
read_db $::env(DATABASE)
set_layout_wire_values
read_modes_after_tree
read_spef $::env(START_SPEF)
source $::env(ECO_PATCH)

# master, place and connections of each cell that has signal pins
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
    if {[llength $pins]} {
      dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
    }
  }
  return $states
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_place {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [centre [$term getInst]]
    }
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}

# Scan enable and clock nets are kept from repair; a new sink joins them all the same.
proc join_net {term net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $term connect $net
  $net setDoNotTouch $held
}

# the net of a list that is driven nearest to a place
proc nearest_net {names place} {
  set best {}
  set best_distance {}
  foreach name $names {
    set net [[block] findNet $name]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    set source [driver_place $net]
    if {$source eq ""} continue
    set gap [distance $source $place]
    if {$best eq "" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "no net to connect near $place"
  }
  return $best
}

# the chains as lists of cells from scan_in to scan_out, through hold buffers
proc scan_loads {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set pin [[$term getMTerm] getName]
    if {$pin eq "SI" && [is_scan_flop $inst]} {
      lappend found [list flop $inst]
    } elseif {$pin eq "D" && [[$inst getMaster] getName] eq $::lockup_latch} {
      lappend found [list latch $inst]
    }
  }
  return $found
}

proc is_scan_out {net} {
  foreach port [$net getBTerms] {
    if {[string match "$::scan_out_port\\\[*" [$port getName]]} {
      return 1
    }
  }
  return 0
}

proc reaches_chain {net depth} {
  if {[llength [scan_loads $net]] || [is_scan_out $net]} {
    return 1
  }
  if {$depth > 64} {
    return 0
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [regexp {^(BUF|HB|INV)} [[[$term getInst] getMaster] getName]]} {
      if {[reaches_chain [[[$term getInst] findITerm Y] getNet] [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc trace_chain {chain} {
  set net [[block] findNet "$::scan_in_port\[$chain\]"]
  set cells {}
  while {1} {
    set next [scan_loads $net]
    if {![llength $next]} {
      if {[is_scan_out $net]} break
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] &&
            [reaches_chain [[$inst findITerm Y] getNet] 0]} {
          lappend next [list buffer $inst]
        }
      }
    }
    if {[llength $next] != 1} {
      error "scan chain $chain: [llength $next] next cells on net [$net getName]"
    }
    lassign [lindex $next 0] kind inst
    switch $kind {
      flop {
        lappend cells [list flop $inst]
        set net [[$inst findITerm QN] getNet]
      }
      latch {
        lappend cells [list latch $inst]
        set net [[$inst findITerm Q] getNet]
      }
      buffer {
        set net [[$inst findITerm Y] getNet]
      }
    }
  }
  return $cells
}

proc chain_table {} {
  set table {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set flops 0
    set early 0
    set latches 0
    foreach item [trace_chain $chain] {
      lassign $item kind inst
      if {$kind eq "latch"} {
        incr latches
      } else {
        incr flops
        if {[clock_root [$inst findITerm CLK]] eq "cfg_clk"} {
          incr early
        }
      }
    }
    lappend table [list $chain $flops $early $latches]
  }
  return $table
}

proc write_chain_table {path table} {
  set file [open $path w]
  puts $file "scan chains: chain, flops, cfg_clk flops, lockup latches"
  foreach line $table {
    puts $file "  $line"
  }
  close $file
}

# start
set fillers [concat {*}[lmap flavour {R L SL} {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
set start_states [cell_states]
set start_chains [chain_table]
puts "start: [dict size $start_states] cells with signal pins"
remove_fillers
global_route -start_incremental

# Every start cell is locked before anything is added, and kept from repair
# once the new cells are connected.
set held {}
foreach inst [[block] getInsts] {
  lappend held [list $inst [$inst getPlacementStatus] [$inst isDoNotTouch]]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}

# new cells and nets
set db [ord::get_db]
proc eco_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
  }
  return $net
}

set added {}
set deferred {}
foreach cell $eco_cells {
  lassign $cell name master kind connections
  if {$kind eq "flop"} {
    regexp {^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$} $master -> base threshold
    set master "[dict get $::scan_flops $base]_ASAP7_75t_$threshold"
  }
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "no master $master"
  }
  if {[[block] findInst $name] ne "NULL"} {
    error "$name is already in the layout"
  }
  set inst [odb::dbInst_create [block] $lib_master $name]
  dict set added $name $kind
  foreach {pin net} $connections {
    if {[string index $net 0] eq "@"} {
      lappend deferred [list $inst $pin $net]
      continue
    }
    set existing [[block] findNet $net]
    if {$existing eq "NULL" && ![string match eco1_* $net]} {
      error "$name/$pin: net $net is not in the layout"
    }
    [$inst findITerm $pin] connect [eco_net $net]
  }
}
foreach item $eco_reconnect {
  lassign $item name pin net
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name to reconnect"
  }
  set term [$inst findITerm $pin]
  $term disconnect
  $term connect [eco_net $net]
}
puts "ECO: [dict size $added] cells from the logic difference (estimate $eco_estimate), [llength $eco_reconnect] inputs reconnected"

# First places: each new cell at the mean of the cells it shares nets with,
# start cells first, then again with the new ones placed.
proc neighbour_mean {inst placed} {
  set xs {}
  set ys {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
    set terms [$net getITerms]
    if {[llength $terms] > 40} continue
    foreach other $terms {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
      lassign [centre $neighbour] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [expr {round([mean $xs])}] [expr {round([mean $ys])}]
}

set placed {}
foreach inst [[block] getInsts] {
  if {![dict exists $added [$inst getName]]} {
    dict set placed [$inst getName] 1
  }
}
set new_insts [lmap name [dict keys $added] {[block] findInst $name}]
for {set round 0} {$round < 4} {incr round} {
  set next $placed
  foreach inst $new_insts {
    set place [neighbour_mean $inst $placed]
    if {$place ne ""} {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
      dict set next [$inst getName] 1
    }
  }
  set placed $next
}
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} {
    error "[$inst getName] shares no net with a placed cell"
  }
}

# inputs from a port's own buffer chains, from the nearest net of the right polarity
foreach item $deferred {
  lassign $item inst pin reference
  regexp {^@(.+)/([01])$} $reference -> port polarity
  set names {}
  foreach {net net_polarity} [dict get $eco_port_trees $port] {
    if {$net_polarity == $polarity} {
      lappend names $net
    }
  }
  [$inst findITerm $pin] connect [nearest_net $names [centre $inst]]
}

# clocks: new registers on the nearest clk leaf, or behind their gate
set clk_leaves {}
foreach net [[block] getNets] {
  if {[string match clknet_leaf_*_clk [$net getName]] && ![string match *_cfg_clk [$net getName]]} {
    lappend clk_leaves [$net getName]
  }
}
# The tree hangs clock gates one level above the leaf buffers. A new gate
# takes the clock net and the master of the nearest gate on clk, so that its
# registers arrive with the others; on a leaf, behind a slower threshold, they
# came 47 ps after the mean at the slow corner.
set clk_gates {}
foreach other [[block] getInsts] {
  if {[string match ICG* [[$other getMaster] getName]] && ![dict exists $added [$other getName]] &&
      [clock_root [$other findITerm CLK]] eq "clk"} {
    lappend clk_gates $other
  }
}
proc nearest_gate {inst} {
  set best {}
  foreach other $::clk_gates {
    set gap [distance [centre $other] [centre $inst]]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $other $gap]
    }
  }
  return [lindex $best 0]
}

foreach item $eco_clocks {
  lassign $item name kind source
  set inst [[block] findInst $name]
  switch $kind {
    root {
      if {$source ne "clk"} {
        error "$name: clocked from $source"
      }
      if {[dict get $added $name] eq "gate"} {
        set sibling [nearest_gate $inst]
        $inst swapMaster [$sibling getMaster]
        set net [[$sibling findITerm CLK] getNet]
        puts "clock: $name beside [$sibling getName], [[$sibling getMaster] getName] on [$net getName]"
      } else {
        set net [nearest_net $clk_leaves [centre $inst]]
      }
    }
    gate {
      set net [[[[block] findInst $source] findITerm GCLK] getNet]
    }
    net {
      set net [[block] findNet $source]
    }
  }
  join_net [$inst findITerm CLK] $net
}

# Scan: each new flop goes into a chain of clk flops alone with the fewest
# flops, before the flop of that chain where the detour is shortest. The chains
# then stay within one flop of each other. Such a chain can pass far from the
# new flop, so a detour of more than a few microns goes through a buffer at each
# end: the start flop's output and the new flop's output then see one nearby
# load each, and only the buffers drive the long wires.
set scan_buffer BUFx4_ASAP7_75t_R
set scan_detour_limit [microns 20]
proc scan_buffer {name input place} {
  set inst [new_inst $::scan_buffer $name {*}$place]
  [$inst findITerm A] connect $input
  return [output_net $inst Y]
}

proc nearest_scan_enable {inst added} {
  set best {}
  foreach other [[block] getInsts] {
    if {![is_scan_flop $other] || [dict exists $added [$other getName]]} continue
    set gap [distance [centre $other] [centre $inst]]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $other $gap]
    }
  }
  return [[[lindex $best 0] findITerm SE] getNet]
}

set lengths {}
foreach line $start_chains {
  lassign $line chain flops early
  if {!$early} {
    dict set lengths $chain $flops
  }
}
set scan_buffers 0
foreach name [lsort [dict keys $added]] {
  if {[dict get $added $name] ne "flop"} continue
  set inst [[block] findInst $name]
  set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
  set place [centre $inst]
  set best {}
  dict for {chain length} $lengths {
    if {$length != $shortest} continue
    set previous {}
    foreach item [trace_chain $chain] {
      lassign $item kind cell
      if {$kind eq "flop" && $previous ne "" && [lindex $previous 0] eq "flop"} {
        set a [centre [lindex $previous 1]]
        set b [centre $cell]
        set detour [expr {[distance $a $place] + [distance $place $b] - [distance $a $b]}]
        if {$best eq "" || $detour < [lindex $best 1]} {
          set best [list $cell $detour $chain]
        }
      }
      set previous $item
    }
  }
  if {$best eq ""} {
    error "$name: no place in a scan chain"
  }
  lassign $best next detour chain
  set scan_in [$next findITerm SI]
  set before [$scan_in getNet]
  set output [output_net $inst QN]
  $scan_in disconnect
  if {$detour > $scan_detour_limit} {
    set before [scan_buffer "eco1_scan_to_$scan_buffers" $before [centre $next]]
    set output [scan_buffer "eco1_scan_from_$scan_buffers" $output $place]
    dict set added eco1_scan_to_$scan_buffers buffer
    dict set added eco1_scan_from_$scan_buffers buffer
    lappend new_insts [[block] findInst eco1_scan_to_$scan_buffers] [[block] findInst eco1_scan_from_$scan_buffers]
    incr scan_buffers
  }
  join_net [$inst findITerm SI] $before
  join_net $scan_in $output
  join_net [$inst findITerm SE] [nearest_scan_enable $inst $added]
  dict set lengths $chain [expr {[dict get $lengths $chain] + 1}]
  puts "scan: $name into chain $chain before [$next getName], detour [format %.1f [to_microns $detour]] um"
}
puts "scan: $scan_buffers new flops reach their chain through a buffer pair"

# new clock gates take scan enable from the nearest scan flop's
foreach name [dict keys $added] {
  if {[dict get $added $name] eq "gate"} {
    set inst [[block] findInst $name]
    join_net [$inst findITerm SE] [nearest_scan_enable $inst $added]
  }
}
set eco_chains [chain_table]
write_chain_table $::env(STAGE_DIR)/chains.txt $eco_chains
set chain_lengths [lmap line $eco_chains {lindex $line 1}]
if {[tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths] > 1} {
  error "scan chains differ by more than one flop: $chain_lengths"
}

global_connect
foreach inst $new_insts {
  foreach term [$inst getITerms] {
    if {[$term getNet] eq "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
      error "[$inst getName]/[[$term getMTerm] getName] is open"
    }
  }
}

# new cells into free sites, then timing repair of what is new
foreach item $held {
  [lindex $item 0] setDoNotTouch 1
}
detailed_placement
# A margin just under zero: release 1.0 met hold, and at zero or above the
# repair would pad every narrowly met endpoint of the start layout again, some
# 1,600 buffers, where only the new paths are the ECO's.
set hold_margin -0.01
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# No start cell may have moved; the count stops the stage before routing.
set moved 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $start_states $name]} {
    lassign [dict get $start_states $name] master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      puts "moved: $name from $location to [$inst getLocation]"
      incr moved
    }
  }
}
set removed 0
dict for {name state} $start_states {
  if {[[block] findInst $name] eq "NULL"} {
    puts "removed: $name"
    incr removed
  }
}
puts "ECO: $moved start cells moved, $removed removed"
if {$moved || $removed} {
  error "the ECO moved or removed start cells"
}

foreach item $held {
  lassign $item inst status touch
  $inst setPlacementStatus $status
  $inst setDoNotTouch $touch
}

# nets whose cells changed, came or went lose their wires
set eco_states [cell_states]
set touched {}
dict for {name state} $eco_states {
  if {![dict exists $start_states $name] || [dict get $start_states $name] ne $state} {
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
set cells_added [expr {[dict size $eco_states] - [dict size $start_states]}]
puts "ECO: $cells_added cells added, $rerouted nets to route"
global_route -end_incremental

# detailed route and fill
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $::env(STAGE_DIR)/drc.rpt -verbose 1
set violations [regexp -all -line {^\s*violation type:} [read [open $::env(STAGE_DIR)/drc.rpt]]]
puts "detailed route: $violations violations left"
filler_placement $fillers
global_connect
check_placement -verbose
require_supplies

write_stage final
write_verilog -remove_cells [concat [list $tap_cell] $fillers] $::env(STAGE_DIR)/final.v

# reports on extracted parasitics
read_extracted $::env(STAGE_DIR)/final.def final
set metrics [open $::env(STAGE_DIR)/metrics.txt w]
report_scenes $metrics
puts $metrics "drc $violations"
puts $metrics "cells_estimate $eco_estimate"
puts $metrics "cells_added $cells_added"
puts $metrics "cells_moved $moved"
puts $metrics "rerouted_nets $rerouted"
puts $metrics "reconnected_inputs [llength $eco_reconnect]"
tee -variable text -quiet {report_design_area}
regexp {area (\d+)} $text -> area
puts $metrics "area $area"
close $metrics
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
