# ECO 2 on release 1.2's final database: the new logic on spare gates, tie
# changes, the route plan, and the touched nets' wires removed. The router's
# scratch session (eco/eco2_route.tcl) routes them; eco/eco2_finish.tcl joins.

source flow/common.tcl
source flow/spare_cells.tcl
read_libraries
read_db $::env(DATABASE)
set cells_before [llength [[block] getInsts]]

set stage $::env(STAGE_DIR)
set upper_layers {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8}

# cells and nets by query
proc plain {name} {
  return [string map {\\ {}} $name]
}

set cells_by_name {}
foreach inst [[block] getInsts] {
  dict set cells_by_name [plain [$inst getName]] $inst
}

proc cell {name} {
  if {![dict exists $::cells_by_name $name]} {
    error "ECO: no cell $name"
  }
  return [dict get $::cells_by_name $name]
}

proc pin_net {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return [[$term getNet] getName]
}

proc driver_of {net_name} {
  set term [[[block] findNet $net_name] getFirstOutput]
  if {$term eq "NULL"} {
    error "ECO: net $net_name has no driver"
  }
  return [$term getInst]
}

proc master_kind {inst} {
  return [lindex [split [[$inst getMaster] getName] _] 0]
}

# layers of a net's wires and vias
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers {}
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [lsort -dictionary [dict keys $layers]]
}

proc center_of_terms {terms} {
  set sum_x 0
  set sum_y 0
  foreach term $terms {
    lassign [cell_center [$term getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]]
}

# taps
# Synthesis folded FREE_COUNT < FREE_LOW into IRQ_STATUS bit 5's next state:
# the AO331 ahead of its inverter computes hold & (X | Z) | reset, where X and
# Z are products of the comparison's upper-bit terms, so ~(X | Z) is the
# comparison. The AOI22 below rebuilds it from the same four nets.
set irq_low [cell {u_regs.irq_status[5]$_SDFF_PP0_}]
set irq_inverter [driver_of [pin_net $irq_low D]]
set merge [driver_of [pin_net $irq_inverter A]]
if {[master_kind $irq_inverter] ne "INVx1" || [master_kind $merge] ne "AO331x1" ||
    [pin_net $merge A1] ne [pin_net $merge B1]} {
  error "ECO: IRQ_STATUS bit 5's next state is not the inverted AO331 with a shared hold term"
}
set read4 [cell {u_regs.response_data[4]$_DFF_P_}]
set read0 [cell {u_regs.response_data[0]$_DFF_P_}]
set select_status [cell {u_regs.exec_select[1]$_DFF_P_}]
set select_id [cell {u_regs.exec_select[10]$_DFF_P_}]
set taps [dict create \
  upper_x1 [pin_net $merge A2] upper_x2 [pin_net $merge A3] \
  upper_z1 [pin_net $merge B2] upper_z2 [pin_net $merge B3] \
  status_select_n [pin_net $select_status QN] id_select_n [pin_net $select_id QN] \
  read4_old [pin_net $read4 D] read0_old [pin_net $read0 D]]

# new logic, and the registers that take it
source [expr {[info exists ::env(ECO2_LOGIC)] ? $::env(ECO2_LOGIC) : "eco/eco2_logic.tcl"}]

# route plan, first half: every net that the change touches, before it
set touched {}
proc touch {net_name role} {
  set net [[block] findNet $net_name]
  set layers [expr {$net eq "NULL" ? {} : [wire_layers $net]}]
  if {![dict exists $::touched $net_name]} {
    dict set ::touched $net_name [list [list $role] $layers]
  } else {
    lassign [dict get $::touched $net_name] roles layers
    if {$role ni $roles} {
      lappend roles $role
    }
    dict set ::touched $net_name [list $roles $layers]
  }
}

# spares
# The register unit's cluster first, then by distance to the pins that the gate
# joins; spares whose tie nets have wires above M4 come last.
set register_cells [lmap inst [[block] getInsts] {
  if {![string match u_regs.* [plain [$inst getName]]] || [is_spare $inst]} continue
  lindex [$inst getITerms] 0
}]
lassign [center_of_terms $register_cells] register_x register_y
set clusters [spare_clusters_placed]
set register_cluster {}
set nearest {}
dict for {cluster entry} $clusters {
  set distance [expr {abs([lindex $entry 0] - $register_x) + abs([lindex $entry 1] - $register_y)}]
  if {$nearest eq {} || $distance < $nearest} {
    set nearest $distance
    set register_cluster $cluster
  }
}
puts "ECO: register unit's spare cluster $register_cluster"

set ::eco_reach_um [expr {[info exists ::env(ECO2_REACH_UM)] ? $::env(ECO2_REACH_UM) : 40}]
set used {}
proc tie_above_m4 {inst} {
  foreach pin [spare_pins [$inst getMaster] INPUT] {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [llength [lsearch -all -inline -regexp [wire_layers $net] {^(M[5-9]|V[4-8])$}]]} {
      return 1
    }
  }
  return 0
}

proc pick_spare {kind terms} {
  lassign [center_of_terms $terms] x y
  set best {}
  foreach inst [[block] getInsts] {
    if {![is_spare $inst] || ![string match ${kind}x* [master_kind $inst]] || [dict exists $::used [$inst getName]]} continue
    lassign [cell_center $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    set rank [list [expr {[spare_cluster_of $inst] ne $::register_cluster}] [tie_above_m4 $inst] $distance]
    if {$best eq {} || [rank_less $rank [lindex $best 0]]} {
      set best [list $rank $inst]
    }
  }
  if {$best eq {}} {
    error "ECO: no $kind spare left"
  }
  lassign $best rank inst
  if {[lindex $rank 2] > [microns $::eco_reach_um]} {
    error "ECO: the nearest $kind spare is [format %.1f [to_microns [lindex $rank 2]]] um away, more than $::eco_reach_um um"
  }
  return $inst
}

proc rank_less {a b} {
  foreach x $a y $b {
    if {$x < $y} {
      return 1
    }
    if {$x > $y} {
      return 0
    }
  }
  return 0
}

# gate function with the unused inputs at their tie levels
proc liberty_function {inst} {
  set master [[$inst getMaster] getName]
  set output [lindex [spare_pins [$inst getMaster] OUTPUT] 0]
  return [get_property [lindex [get_lib_pins */$master/$output] 0] function]
}

proc evaluate {function values} {
  set text [string map {* " && " + " || "} $function]
  foreach {pin value} $values {
    set text [regsub -all "\\m$pin\\M" $text $value]
  }
  return [expr $text]
}

proc tie_level {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  switch [[[$driver getInst] getMaster] getName] \
    $::spare_tie_low {return 0} \
    $::spare_tie_high {return 1}
  return ""
}

# every input pattern of the used pins gives the intended value
proc function_holds {inst used_pins intended} {
  set library [liberty_function $inst]
  set fixed {}
  foreach pin [spare_pins [$inst getMaster] INPUT] {
    if {$pin in $used_pins} continue
    set level [tie_level [[$inst findITerm $pin] getNet]]
    if {$level eq ""} {
      return 0
    }
    lappend fixed $pin $level
  }
  set count [llength $used_pins]
  for {set pattern 0} {$pattern < (1 << $count)} {incr pattern} {
    set values $fixed
    foreach pin $used_pins bit [lrange [lreverse [split [format %0${count}b $pattern] ""]] 0 end] {
      lappend values $pin $bit
    }
    if {[evaluate $library $values] != [evaluate $intended $values]} {
      return 0
    }
  }
  return 1
}

proc hold_net {net held} {
  $net setDoNotTouch $held
}

# an input moved from its tie net, which is let go only around the change
proc untie {term} {
  set tie [$term getNet]
  hold_net $tie 0
  $term disconnect
  hold_net $tie 1
  touch [$tie getName] "tie, loses a load"
}

# an unused input moved to the cluster's tie of the other level
proc retie {inst pin} {
  set term [$inst findITerm $pin]
  set level [expr {1 - [tie_level [$term getNet]]}]
  set master [expr {$level ? $::spare_tie_high : $::spare_tie_low}]
  foreach tie [[block] getInsts] {
    if {[is_spare $tie] && [spare_cluster_of $tie] eq [spare_cluster_of $inst] &&
        [[$tie getMaster] getName] eq $master} {
      set net [[$tie findITerm [lindex [spare_pins [$tie getMaster] OUTPUT] 0]] getNet]
      untie $term
      hold_net $net 0
      $term connect $net
      hold_net $net 1
      touch [$net getName] "tie, gains a load"
      return
    }
  }
  error "ECO: cluster [spare_cluster_of $inst] has no $master for [$inst getName]/$pin"
}

# mapping
set new_nets {}
foreach {name kind inputs intended} $gates {
  set terms {}
  foreach {pin source} $inputs {
    if {[dict exists $taps $source]} {
      lappend terms {*}[[[block] findNet [dict get $taps $source]] getITerms]
    } elseif {[dict exists $new_nets $source]} {
      lappend terms [dict get $new_nets $source]
    }
  }
  set spare [pick_spare $kind $terms]
  dict set used [$spare getName] [list $name $kind]
  $spare setDoNotTouch 0

  set used_pins {}
  foreach {pin source} $inputs {
    set term [$spare findITerm $pin]
    untie $term
    if {[dict exists $taps $source]} {
      set net [[block] findNet [dict get $taps $source]]
      touch [$net getName] "gains a load"
    } else {
      set net [[block] findNet $source]
    }
    $term connect $net
    lappend used_pins $pin
  }
  set output [$spare findITerm [lindex [spare_pins [$spare getMaster] OUTPUT] 0]]
  if {[$output getNet] ne "NULL"} {
    error "ECO: spare [$spare getName] output is connected"
  }
  set net [odb::dbNet_create [block] $name]
  $output connect $net
  dict set new_nets $name $output
  touch $name "new"

  if {![function_holds $spare $used_pins $intended]} {
    foreach pin [spare_pins [$spare getMaster] INPUT] {
      if {$pin ni $used_pins} {
        retie $spare $pin
      }
    }
  }
  if {![function_holds $spare $used_pins $intended]} {
    error "ECO: [$spare getName] ([[$spare getMaster] getName]) does not give $intended on $used_pins"
  }
  lassign [cell_center $spare] x y
  puts [format "ECO: %-16s %-6s on %-12s cluster %-2s at %.1f %.1f um, %s" $name $kind [$spare getName] \
    [spare_cluster_of $spare] [to_microns $x] [to_microns $y] $intended]
}

# the read-data registers take the new nets
foreach {inst pin name} $loads {
  set term [$inst findITerm $pin]
  touch [[$term getNet] getName] "cut, loses [$inst getName]/$pin"
  $term disconnect
  $term connect [[block] findNet $name]
}

# nothing added, removed or resized; the rest of the spares as before
if {[llength [[block] getInsts]] != $cells_before} {
  error "ECO: the change would add [expr {[llength [[block] getInsts]] - $cells_before}] cells"
}
require_spare_cells [dict keys $used]

# route plan
# The touched nets are routed again on M2 to M4 by the scratch session, so a
# layer that none of them uses above M4 keeps every shape of release 1.2.
set plan [open $stage/route_plan.txt w]
puts $plan "# net, its part in the change, and the layers of its wires in release 1.2; every net is routed again on M2 to M4"
set changed_upper {}
dict for {name entry} $touched {
  lassign $entry role layers
  puts $plan [format "%-28s %-48s %s" $name "\"[join $role {, }]\"" [expr {[llength $layers] ? [join $layers ,] : "none"}]]
  foreach layer $layers {
    if {$layer in $upper_layers} {
      dict set changed_upper $layer 1
    }
  }
}
close $plan
set kept [lmap layer $upper_layers {
  if {[dict exists $changed_upper $layer]} continue
  set layer
}]
set handle [open $stage/kept_layers.txt w]
puts $handle [join $kept \n]
close $handle
puts "ECO: [dict size $touched] touched nets; wires above M4 among them on: [lsort [dict keys $changed_upper]]"
puts "ECO: layers kept as in release 1.2: $kept"

set handle [open $stage/spares_used.txt w]
dict for {spare entry} $used {
  puts $handle "$spare [lindex $entry 0] [lindex $entry 1]"
}
close $handle

# the touched nets lose their wires
foreach name [dict keys $touched] {
  set wire [[[block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_db $stage/mapped.odb
write_def $stage/mapped.def
