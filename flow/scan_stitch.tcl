# Scan chains stitched by location, and the scan_en tree

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {term} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$term getNet]
    if {$net eq "NULL"} {
      error "[[$term getInst] getName]/[[$term getMTerm] getName]: no clock net"
    }
    foreach port [$net getBTerms] {
      return [$port getName]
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
  }
  error "clock path longer than 64 cells"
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

  puts "scan chains: chain, flops, cfg_clk flops, lockup latches"
  foreach line $summary {
    puts "  $line"
  }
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
    foreach group [split_by_location $loads $::scan_enable_fanout] {
      set xs [lmap item $group {lindex $item 1}]
      set ys [lmap item $group {lindex $item 2}]
      set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
      set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
      set name "scan_enable_${level}_$index"
      set buffer [new_inst $::scan_enable_buffer "${name}_buffer" $x $y]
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
