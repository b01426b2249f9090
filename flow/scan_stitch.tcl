# Scan chains stitched by location, and the scan_en tree

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the clock port and the tree's cells above a clock pin, from the port down,
# through clock gates, buffers and inverters
proc clock_path {term} {
  set path {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$term getNet]
    if {$net eq "NULL"} {
      error "[[$term getInst] getName]/[[$term getMTerm] getName]: no clock net"
    }
    foreach port [$net getBTerms] {
      return [linsert $path 0 [$port getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set term [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set term [$inst findITerm A]
    } else {
      error "clock net [$net getName] is driven by [$inst getName] ($master)"
    }
    set path [linsert $path 0 $inst]
  }
  error "clock path longer than 64 cells"
}

proc clock_root {term} {
  return [lindex [clock_path $term] 0]
}

# groups of items {item x y ...} of at most size, by cutting along the longer
# side so that each group comes out nearly full
proc split_by_location {items size} {
  set count [llength $items]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis [lsort -index 0 $items]]
  set cut [expr {($count * ($groups / 2)) / $groups}]
  return [concat [split_by_location [lrange $sorted 0 $cut-1] $size] \
    [split_by_location [lrange $sorted $cut end] $size]]
}

# n groups of equal count (within one), as vertical strips ordered west to east
proc split_even {items count} {
  set sorted [lsort -integer -index 1 [lsort -index 0 $items]]
  set groups {}
  set total [llength $sorted]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {($i * $total) / $count}]
    set last [expr {(($i + 1) * $total) / $count - 1}]
    lappend groups [lrange $sorted $first $last]
  }
  return $groups
}

# order within a strip: bands of rows taken in turn east and west
proc snake {items band} {
  set keyed {}
  foreach item $items {
    lassign $item inst x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst $x $y]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lrange $entry 2 4
  }]
}

proc new_net {name} {
  set net [odb::dbNet_create [block] $name]
  if {$net eq "NULL"} {
    error "net $name exists"
  }
  return $net
}

proc new_inst {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [block] $master $name]
  if {$inst eq "NULL"} {
    error "instance $name exists"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_$pin"]
    $term connect $net
  }
  return $net
}

# Stitch the chains: the flops are cut into equal strips, each one chain in
# snake order, with the cfg_clk flops of a strip ahead of its clk flops and a
# lockup latch between the two.
proc stitch_scan_chains {} {
  set domains {}
  set flops {}
  foreach inst [[block] getInsts] {
    if {![is_scan_flop $inst]} continue
    set root [clock_root [$inst findITerm CLK]]
    dict lappend domains $root $inst
    lappend flops [list $inst {*}[location $inst]]
  }
  if {[llength $flops] < $::scan_chains} {
    error "[llength $flops] scan flops for $::scan_chains chains"
  }
  foreach root [dict keys $domains] {
    if {$root ni {clk cfg_clk}} {
      error "scan flops on clock $root"
    }
  }
  set on_register_clock {}
  foreach inst [expr {[dict exists $domains cfg_clk] ? [dict get $domains cfg_clk] : {}}] {
    dict set on_register_clock $inst 1
  }

  set band [microns [expr {10 * $::row_height}]]
  set chain 0
  set summary {}
  foreach strip [split_even $flops $::scan_chains] {
    set early {}
    set late {}
    foreach item [snake $strip $band] {
      if {[dict exists $on_register_clock [lindex $item 0]]} {
        lappend early $item
      } else {
        lappend late $item
      }
    }
    set order [concat $early $late]

    set previous [[block] findNet "$::scan_in_port\[$chain\]"]
    if {$previous eq "NULL"} {
      error "no net for $::scan_in_port\[$chain\]"
    }
    set latches 0
    foreach item $order {
      set inst [lindex $item 0]
      if {[llength $early] && $inst eq [lindex $late 0 0]} {
        set last [lindex $early end 0]
        set latch [new_inst $::lockup_latch "scan_lockup_$chain" {*}[lrange [lindex $late 0] 1 2]]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
        set previous [output_net $latch Q]
        incr latches
      }
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }

    set port [[block] findBTerm "$::scan_out_port\[$chain\]"]
    if {$port eq "NULL"} {
      error "no port $::scan_out_port\[$chain\]"
    }
    set tie [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
      set driver [[lindex [$tie getITerms] 0] getInst]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tie
    }
    lappend summary [list $chain [llength $order] [llength $early] $latches]
    incr chain
  }

  puts [chain_table $summary]
  return $summary
}

# the table that the scan shift check compares with the netlist; the clock-tree
# stage adds each chain's end flops and their distances from the ports in um
proc chain_table {summary} {
  set columns "chain, flops, cfg_clk flops, lockup latches"
  if {[llength [lindex $summary 0]] > 4} {
    append columns ", first flop, from scan_in, last flop, from scan_out"
  }
  set lines [list "scan chains: $columns"]
  foreach line $summary {
    lappend lines "  [join $line]"
  }
  return [join $lines \n]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc load_count {net} {
  set count 0
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr count
    }
  }
  return $count
}

# the scan cell or port that feeds a scan input, through buffers and inverters
proc scan_source {term} {
  set net [$term getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] && [$net getFirstOutput] eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  error "[[$term getInst] getName]/[[$term getMTerm] getName]: no scan source"
}

# hops between scan cells: how many, how many on one clock leaf net, and
# their summed distance in um
proc scan_hops {cells} {
  set hops 0
  set shared 0
  set length 0
  foreach inst $cells {
    set pin [expr {[string match SDFH* [[$inst getMaster] getName]] ? "SI" : "D"}]
    set source [scan_source [$inst findITerm $pin]]
    if {[string match scan_in* $source]} continue
    incr hops
    if {[[$source findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
      incr shared
    }
    incr length [distance [location $source] [location $inst]]
  }
  return [list $hops $shared [format %.0f [to_microns $length]]]
}

# The ends of a chain at its ports: the output of the scan_in port's buffer
# and the input of the scan_out port's buffer, or the ports themselves where
# they have none. The repeaters that repair put between a port buffer and the
# old end flop are let go, as they lead to where that flop was.
proc chain_head {chain} {
  set port [[block] findBTerm "$::scan_in_port\[$chain\]"]
  if {$port eq "NULL"} {
    error "no port $::scan_in_port\[$chain\]"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    error "$::scan_in_port\[$chain\] is not connected"
  }
  if {[load_count $net] != 1} {
    error "$::scan_in_port\[$chain\] drives [load_count $net] loads"
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [is_buffer [$term getInst]]} {
      return [[[$term getInst] findITerm Y] getNet]
    }
  }
  return $net
}

proc chain_tail {chain} {
  set port [[block] findBTerm "$::scan_out_port\[$chain\]"]
  if {$port eq "NULL"} {
    error "no port $::scan_out_port\[$chain\]"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    error "$::scan_out_port\[$chain\] is not connected"
  }
  set driver [$net getFirstOutput]
  if {[load_count $net] == 1 && $driver ne "NULL" && [is_buffer [$driver getInst]]} {
    return [[$driver getInst] findITerm A]
  }
  return $port
}

# Buffers left driving nothing, and nets left with no pin, are taken out; the
# nets go by name, as one may be reached twice.
proc remove_dangling {names kept} {
  set removed 0
  while {[llength $names]} {
    set name [lindex $names end]
    set names [lrange $names 0 end-1]
    set net [[block] findNet $name]
    if {$net eq "NULL" || [dict exists $kept $name] || [llength [$net getBTerms]] || [load_count $net]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
      }
      continue
    }
    set inst [$driver getInst]
    if {![is_buffer $inst] || [$inst isDoNotTouch]} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend names [$input getName]
    }
  }
  return $removed
}

# Flops of one leaf net from the current place towards the target: each next
# the nearest to the last, then pieces of the path turned round while that
# shortens it.
proc order_by_place {flops target} {
  set path [list $::scan_position]
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance {}
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set gap [distance [dict get $::scan_places [lindex $flops $index]] [lindex $path end]]
      if {$best_distance eq "" || $gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
    }
    lappend path [dict get $::scan_places [lindex $flops $best]]
    lappend order [lindex $flops $best]
    set flops [lreplace $flops $best $best]
  }
  lappend path $target

  set last [expr {[llength $path] - 2}]
  for {set pass 0} {$pass < 20} {incr pass} {
    set changed 0
    for {set first 1} {$first < $last} {incr first} {
      for {set second [expr {$first + 1}]} {$second <= $last} {incr second} {
        set before [lindex $path $first-1]
        set after [lindex $path $second+1]
        set gain [expr {[distance $before [lindex $path $first]] + [distance [lindex $path $second] $after]
          - [distance $before [lindex $path $second]] - [distance [lindex $path $first] $after]}]
        if {$gain > 0} {
          set path [lreplace $path $first $second {*}[lreverse [lrange $path $first $second]]]
          set order [lreplace $order $first-1 $second-1 {*}[lreverse [lrange $order $first-1 $second-1]]]
          set changed 1
        }
      }
    }
    if {!$changed} break
  }
  lappend ::scan_order {*}$order
  set ::scan_position [lindex $path end-1]
}

proc centroid {places} {
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# A node's own leaf net and the subtrees below it, in a path from the current
# place to the target; a subtree is taken whole before the next.
proc visit_clock_node {node target} {
  set items {}
  if {[dict exists $::clock_leaves $node]} {
    set flops [dict get $::clock_leaves $node]
    lappend items [list leaf $node [centroid [lmap inst $flops {dict get $::scan_places $inst}]]]
  }
  if {[dict exists $::clock_children $node]} {
    foreach child [dict keys [dict get $::clock_children $node]] {
      lassign [dict get $::clock_sums $child] x y count
      lappend items [list node $child [list [expr {$x / $count}] [expr {$y / $count}]]]
    }
  }
  set ordered {}
  set position $::scan_position
  while {[llength $items]} {
    set best 0
    set best_distance {}
    for {set index 0} {$index < [llength $items]} {incr index} {
      set gap [distance [lindex $items $index 2] $position]
      if {$best_distance eq "" || $gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
    }
    lappend ordered [lindex $items $best]
    set position [lindex $items $best 2]
    set items [lreplace $items $best $best]
  }
  foreach entry $ordered next [lrange $ordered 1 end] {
    lassign $entry kind item
    set towards [expr {$next eq "" ? $target : [lindex $next 2]}]
    if {$kind eq "leaf"} {
      order_by_place [dict get $::clock_leaves $item] $towards
    } else {
      visit_clock_node $item $towards
    }
  }
}

# End flops by the ports: each chain's first flop near its scan_in port and
# its last near its scan_out port, among the flops already placed there,
# nearest pair first. No flop is moved, because a leaf net stretched across to
# a port would break the tree's slew limit and the port registers' skew.
proc choose_end_flops {ends domains reach} {
  set pairs {}
  foreach {key port domain} $ends {
    set place [location [[block] findBTerm $port]]
    foreach inst [dict get $domains $domain] {
      set gap [distance [dict get $::scan_places $inst] $place]
      if {$gap <= $reach} {
        lappend pairs [list $gap $key [$inst getName] $inst]
      }
    }
  }
  set chosen {}
  set taken {}
  foreach pair [lsort -integer -index 0 [lsort -index 2 $pairs]] {
    lassign $pair gap key name inst
    if {[dict exists $chosen $key] || [dict exists $taken $inst]} continue
    dict set chosen $key [list $inst $gap]
    dict set taken $inst 1
  }
  foreach {key port domain} $ends {
    if {![dict exists $chosen $key]} {
      error "chain [lindex $key 0]: no $domain flop left within [format %g [to_microns $reach]] um of $port"
    }
  }
  return $chosen
}

# Chains again once the clock tree stands. A hop between flops on different
# leaf nets sees the skew and the derates of the tree below their common
# cell, which hold repair pays for in buffers, so the flops between the end
# flops are taken leaf net by leaf net in the tree's own order (cfg_clk
# first), and that order is cut into the chains. The cfg_clk segment and its
# lockup latch go to the chain whose scan_in lies by the register unit.
proc reorder_scan_chains {table} {
  set ::scan_places {}
  set paths {}
  set domains {clk {} cfg_clk {}}
  set flops {}
  foreach inst [[block] getInsts] {
    if {![is_scan_flop $inst]} continue
    set path [clock_path [$inst findITerm CLK]]
    if {[lindex $path 0] ni {clk cfg_clk}} {
      error "scan flop [$inst getName] on clock [lindex $path 0]"
    }
    dict set ::scan_places $inst [location $inst]
    dict set paths $inst $path
    dict lappend domains [lindex $path 0] $inst
    lappend flops $inst
  }
  if {[llength $flops] < 3 * $::scan_chains} {
    error "[llength $flops] scan flops for $::scan_chains chains"
  }
  set latches [lmap inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $::lockup_latch} continue
    set inst
  }]
  lassign [scan_hops [concat $flops $latches]] hops shared length
  puts "scan hops before: $hops, $shared on one leaf net, $length um"

  # the ports' ends of each chain
  set heads {}
  set tails {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    lappend heads [chain_head $chain]
    lappend tails [chain_tail $chain]
  }
  set kept [dict create]
  foreach net $heads {
    dict set kept [$net getName] 1
  }

  # the chain of the cfg_clk segment
  set register_chain {}
  if {[llength [dict get $domains cfg_clk]]} {
    set middle [centroid [lmap inst [dict get $domains cfg_clk] {dict get $::scan_places $inst}]]
    set best {}
    foreach chain $::scan_register_chains {
      set gap [distance [location [[block] findBTerm "$::scan_in_port\[$chain\]"]] $middle]
      if {$best eq "" || $gap < $best} {
        set best $gap
        set register_chain $chain
      }
    }
  }

  # end flops
  set ends {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    lappend ends [list $chain head] "$::scan_in_port\[$chain\]" [expr {$chain eq $register_chain ? "cfg_clk" : "clk"}]
    lappend ends [list $chain tail] "$::scan_out_port\[$chain\]" clk
  }
  set end_flops [choose_end_flops $ends $domains [microns $::scan_end_reach]]
  set taken [dict create]
  foreach end [dict values $end_flops] {
    dict set taken [lindex $end 0] 1
  }

  # the tree of the other flops
  set ::clock_leaves {}
  set ::clock_children {}
  set ::clock_sums {}
  foreach inst $flops {
    if {[dict exists $taken $inst]} continue
    set path [dict get $paths $inst]
    set place [dict get $::scan_places $inst]
    dict lappend ::clock_leaves [lindex $path end] $inst
    foreach parent [lrange $path 0 end-1] child [lrange $path 1 end] {
      dict set ::clock_children $parent $child 1
    }
    foreach node $path {
      set sum [expr {[dict exists $::clock_sums $node] ? [dict get $::clock_sums $node] : {0 0 0}}]
      dict set ::clock_sums $node [lmap total $sum value [list {*}$place 1] {expr {$total + $value}}]
    }
  }

  # the old chains taken apart
  set loose {}
  foreach inst $flops {
    set term [$inst findITerm SI]
    lappend loose [[$term getNet] getName]
    $term disconnect
  }
  foreach inst $latches {
    foreach pin {D Q} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        lappend loose [$net getName]
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach term $tails {
    lappend loose [[$term getNet] getName]
    $term disconnect
  }
  set removed [remove_dangling $loose $kept]

  # one order over both trees, from the cfg_clk chain's first flop, cut into
  # segments of equal length
  set ::scan_order {}
  if {$register_chain ne ""} {
    set ::scan_position [dict get $::scan_places [lindex [dict get $end_flops [list $register_chain head]] 0]]
  } else {
    set ::scan_position [location [[block] findBTerm "$::scan_in_port\[0\]"]]
  }
  set end [location [[block] findBTerm "$::scan_out_port\[[expr {$::scan_chains - 1}]\]"]]
  foreach root {cfg_clk clk} target [list [centroid [dict values $::scan_places]] $end] {
    if {[dict exists $::clock_sums $root]} {
      visit_clock_node $root $target
    }
  }
  set total [llength $::scan_order]
  if {$total + 2 * $::scan_chains != [llength $flops]} {
    error "the tree order and the end flops hold [expr {$total + 2 * $::scan_chains}] of [llength $flops] scan flops"
  }
  set segments {}
  for {set index 0} {$index < $::scan_chains} {incr index} {
    lappend segments [lrange $::scan_order [expr {($index * $total) / $::scan_chains}] \
      [expr {(($index + 1) * $total) / $::scan_chains - 1}]]
  }

  # The first segment holds the cfg_clk flops and goes to their chain. The
  # others go pair by pair, the least wire to a chain's end flops first, each
  # either way round.
  set interiors [dict create]
  set open [lsearch -all $segments *]
  if {$register_chain ne ""} {
    dict set interiors $register_chain [lindex $segments 0]
    set open [lrange $open 1 end]
  }
  set pairs {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    if {$chain eq $register_chain} continue
    set head [dict get $::scan_places [lindex [dict get $end_flops [list $chain head]] 0]]
    set tail [dict get $::scan_places [lindex [dict get $end_flops [list $chain tail]] 0]]
    foreach index $open {
      set first [dict get $::scan_places [lindex $segments $index 0]]
      set last [dict get $::scan_places [lindex $segments $index end]]
      lappend pairs [list [expr {[distance $head $first] + [distance $last $tail]}] $chain $index 0]
      lappend pairs [list [expr {[distance $head $last] + [distance $first $tail]}] $chain $index 1]
    }
  }
  set used {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair cost chain index reversed
    if {[dict exists $interiors $chain] || [dict exists $used $index]} continue
    set segment [lindex $segments $index]
    dict set interiors $chain [expr {$reversed ? [lreverse $segment] : $segment}]
    dict set used $index 1
  }

  set summary {}
  set new_latches {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    lassign [dict get $end_flops [list $chain head]] head head_gap
    lassign [dict get $end_flops [list $chain tail]] tail tail_gap
    set order [list $head {*}[dict get $interiors $chain] $tail]
    set previous [lindex $heads $chain]
    set last_register {}
    set early 0
    set count 0
    foreach inst $order {
      set root [lindex [dict get $paths $inst] 0]
      if {$root eq "cfg_clk"} {
        if {$count > $early} {
          error "chain $chain: cfg_clk flop [$inst getName] after clk flops"
        }
        set last_register $inst
        incr early
      } elseif {$last_register ne "" && $count == $early} {
        set latch [new_inst $::lockup_latch "scan_lockup_$chain" {*}[location $inst]]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [[$last_register findITerm CLK] getNet]
        set previous [output_net $latch Q]
        lappend new_latches $latch
      }
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
      incr count
    }
    [lindex $tails $chain] connect $previous
    lappend summary [list $chain $count $early [expr {$last_register ne "" && $count > $early}] \
      [string map {\\ {}} [$head getName]] [format %.1f [to_microns $head_gap]] \
      [string map {\\ {}} [$tail getName]] [format %.1f [to_microns $tail_gap]]]
  }
  lassign [scan_hops [concat $flops $new_latches]] hops shared length
  puts "scan hops after: $hops, $shared on one leaf net, $length um; $removed buffers left\
 driving nothing taken out"
  set gaps [lmap end [dict values $end_flops] {lindex $end 1}]
  puts [format "scan end flops: cfg_clk segment on chain %s, farthest %.1f um from its port, limit %g um" \
    $register_chain [to_microns [tcl::mathfunc::max {*}$gaps]] $::scan_end_reach]

  set table_text [chain_table $summary]
  puts $table_text
  set file [open $table w]
  puts $file $table_text
  close $file
  return $summary
}

# scan_en tree: groups of nearby loads, each behind a buffer at its centre, up
# to one buffer on the port. The tree is kept from later repairs, which see
# scan_en only as a constant.
proc build_scan_enable_tree {} {
  set port_net [[block] findNet $::scan_enable_port]
  set loads {}
  foreach term [$port_net getITerms] {
    lappend loads [list $term {*}[location [$term getInst]]]
  }
  set level 0
  set buffers {}
  while {[llength $loads] > 1} {
    set next {}
    set index 0
    set fanout [expr {$level ? $::scan_enable_trunk_fanout : $::scan_enable_fanout}]
    foreach group [split_by_location $loads $fanout] {
      set xs [lmap item $group {lindex $item 1}]
      set ys [lmap item $group {lindex $item 2}]
      set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
      set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
      set name "scan_enable_${level}_$index"
      set master [expr {$level ? $::scan_enable_trunk_buffer : $::scan_enable_buffer}]
      set buffer [new_inst $master "${name}_buffer" $x $y]
      set net [new_net $name]
      [$buffer findITerm Y] connect $net
      foreach item $group {
        set term [lindex $item 0]
        $term disconnect
        $term connect $net
      }
      [$buffer findITerm A] connect $port_net
      lappend next [list [$buffer findITerm A] $x $y]
      lappend buffers [$buffer getName] [$net getName]
      incr index
    }
    set loads $next
    incr level
  }
  set_dont_touch [concat $buffers [list [$port_net getName]]]
  puts "scan_en tree: [expr {[llength $buffers] / 2}] buffers on $level levels"
  return [expr {[llength $buffers] / 2}]
}
