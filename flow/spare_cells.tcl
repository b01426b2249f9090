# Spare gates for metal-only changes, in clusters among the units

proc spare_unit {inst} {
  set parts [split [string map {\\ {}} [$inst getName]] ./]
  if {[llength $parts] < 2} {
    return ""
  }
  return [lindex $parts 0]
}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc spare_cluster_of {inst} {
  return [lindex [split [$inst getName] _] 1]
}

proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# placed standard cells of each unit, {x y} in database units
proc unit_locations {} {
  set units {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $::tap_cell || [is_spare $inst]} continue
    if {[$inst getPlacementStatus] ni {PLACED}} continue
    set unit [spare_unit $inst]
    if {$unit eq ""} continue
    dict lappend units $unit [cell_center $inst]
  }
  return $units
}

# count groups of near equal size, cut in turn across the longer side
proc bisect {items count} {
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set first [expr {$count / 2}]
  set cut [expr {([llength $sorted] * $first) / $count}]
  return [concat [bisect [lrange $sorted 0 $cut-1] $first] \
    [bisect [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# clusters per unit: one each, the rest by the largest remainder of the cell counts
proc spare_shares {units} {
  set names [lsort [dict keys $units]]
  set spread [expr {$::spare_unit_clusters - [llength $names]}]
  if {$spread < 0} {
    error "spare cells: $::spare_unit_clusters clusters for [llength $names] units"
  }
  set total 0
  foreach name $names {
    incr total [llength [dict get $units $name]]
  }
  set shares {}
  set remainders {}
  foreach name $names {
    set exact [expr {double($spread) * [llength [dict get $units $name]] / $total}]
    dict set shares $name [expr {1 + int($exact)}]
    lappend remainders [list $name [expr {$exact - int($exact)}]]
  }
  set left [expr {$::spare_unit_clusters - [tcl::mathop::+ {*}[dict values $shares]]}]
  foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 $left-1] {
    dict incr shares [lindex $entry 0]
  }
  return $shares
}

# Each unit's cells are cut into its share of groups. A group's centroid can
# fall in a macro or between two arms of the unit, so the cluster goes to the
# cell of the group nearest its centroid.
proc spare_places {} {
  set units [unit_locations]
  set places {}
  dict for {unit count} [spare_shares $units] {
    foreach group [bisect [dict get $units $unit] $count] {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set nearest [lindex [lsort -integer -index 0 [lmap item $group {
        list [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}] {*}$item
      }]] 0]
      lappend places [list $unit [lindex $nearest 1] [lindex $nearest 2]]
    }
  }
  return $places
}

proc spare_pins {master direction} {
  return [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne $direction} continue
    $mterm getName
  }]
}

# gates, then their tie cells, each tie driving at most spare_tie_fanout inputs
proc spare_cluster_cells {} {
  set gates {}
  set tied {low {} high {}}
  foreach {master count level} $::spare_mix {
    if {$level ni {low high}} {
      error "spare cells: $master tied $level, low or high expected"
    }
    set inputs [llength [spare_pins [[ord::get_db] findMaster $master] INPUT]]
    for {set i 0} {$i < $count} {incr i} {
      set gate [list $master $level]
      lappend gates $gate
      for {set pin 0} {$pin < $inputs} {incr pin} {
        dict lappend tied $level [list [expr {[llength $gates] - 1}] $pin]
      }
    }
  }
  set ties {}
  foreach level {low high} master [list $::spare_tie_low $::spare_tie_high] {
    set loads [dict get $tied $level]
    for {set first 0} {$first < [llength $loads]} {incr first $::spare_tie_fanout} {
      lappend ties [list $master $level [lrange $loads $first [expr {$first + $::spare_tie_fanout - 1}]]]
    }
  }
  return [list $gates $ties]
}

# One cluster of gates and ties in rows about its place, every other slot left
# free, for detailed placement to legalize. The database refuses new pins on a
# held cell or net, so the spares and their tie nets are held once wired.
proc add_spare_cluster {index x y} {
  lassign [spare_cluster_cells] gates ties
  set masters [concat [lmap gate $gates {lindex $gate 0}] [lmap tie $ties {lindex $tie 0}]]
  set widths [lmap name $masters {[[ord::get_db] findMaster $name] getWidth}]
  set rows [expr {max(1, int(ceil(2.0 * [tcl::mathop::+ {*}$widths] / [microns $::spare_row_length])))}]
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set row_height [microns $::row_height]
  set left [expr {max($core_x0, $x - [microns $::spare_row_length] / 2)}]
  set bottom [expr {max($core_y0, $y - ($rows * $row_height) / 2)}]
  set insts {}
  set row 0
  set at $left
  foreach name $masters width $widths {
    if {$at + $width > $left + [microns $::spare_row_length]} {
      incr row
      set at $left
    }
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $name] "spare_${index}_[llength $insts]"]
    if {$inst eq "NULL"} {
      error "spare cells: instance spare_${index}_[llength $insts] exists"
    }
    $inst setLocation [expr {min($at, $core_x1 - $width)}] [expr {min($bottom + $row * $row_height, $core_y1 - $row_height)}]
    $inst setPlacementStatus PLACED
    lappend insts $inst
    incr at [expr {2 * $width}]
  }

  set tie_index [llength $gates]
  foreach tie $ties {
    lassign $tie master level loads
    set driver [lindex $insts $tie_index]
    set net [odb::dbNet_create [block] "spare_${index}_${level}_[expr {$tie_index - [llength $gates]}]"]
    [$driver findITerm [lindex [spare_pins [$driver getMaster] OUTPUT] 0]] connect $net
    foreach load $loads {
      lassign $load gate pin
      set inst [lindex $insts $gate]
      [$inst findITerm [lindex [spare_pins [$inst getMaster] INPUT] $pin]] connect $net
    }
    $net setDoNotTouch 1
    incr tie_index
  }
  foreach inst $insts {
    $inst setDoNotTouch 1
  }
  return [llength $insts]
}

proc add_spare_cells {} {
  set places [spare_places]
  set units [lmap place $places {lindex $place 0}]
  set places [lmap place $places {lrange $place 1 2}]
  foreach place [spare_cover_places $places] {
    lappend units cover
    lappend places $place
  }
  set added 0
  set index 0
  foreach unit $units place $places {
    incr added [add_spare_cluster $index {*}$place]
    dict set ::spare_units $index $unit
    incr index
  }
  global_connect
  puts "spare cells: $added in $index clusters"
  return $added
}

# clusters as placed: {cluster {x y count master count ...}}, x and y the mean
# of the cluster's cell centres in database units
proc spare_clusters_placed {} {
  set cells {}
  foreach inst [[block] getInsts] {
    if {![is_spare $inst]} continue
    dict lappend cells [spare_cluster_of $inst] $inst
  }
  set clusters {}
  foreach cluster [lsort -integer [dict keys $cells]] {
    set insts [dict get $cells $cluster]
    set centers [lmap inst $insts {cell_center $inst}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $centers {lindex $point 0}]] / [llength $insts]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $centers {lindex $point 1}]] / [llength $insts]}]
    set masters {}
    foreach inst $insts {
      dict incr masters [[$inst getMaster] getName]
    }
    dict set clusters $cluster [list $x $y $masters]
  }
  return $clusters
}

# the free core on a 2 um raster, outside macro halos and the keep-out
proc free_core_points {} {
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set halo [microns $::macro_halo]
  set blocked [list [keepout_box]]
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  set step [microns 2]
  set points {}
  for {set y [expr {$core_y0 + $step / 2}]} {$y < $core_y1} {incr y $step} {
    for {set x [expr {$core_x0 + $step / 2}]} {$x < $core_x1} {incr x $step} {
      set free 1
      foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# distance along the routing grid (x plus y) from each point to its nearest place
proc nearest_distances {points places} {
  return [lmap point $points {
    lassign $point x y
    tcl::mathfunc::min {*}[lmap place $places {
      expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}
    }]
  }]
}

# {distance x y} of the free core point farthest from every place
proc spare_reach {points places} {
  set worst [list -1 0 0]
  foreach point $points distance [nearest_distances $points $places] {
    if {$distance > [lindex $worst 0]} {
      set worst [list $distance {*}$point]
    }
  }
  return $worst
}

# Clusters for the free core that the units' clusters leave beyond
# spare_reach. Each goes to the middle of the uncovered points within reach of
# the farthest one, which covers more than a cluster on that point, mostly at
# the core edge, would.
proc spare_cover_places {places} {
  set points [free_core_points]
  set limit [microns $::spare_reach]
  set added {}
  while {1} {
    set uncovered {}
    set far [list -1 0 0]
    foreach point $points distance [nearest_distances $points [concat $places $added]] {
      if {$distance <= $limit} continue
      lappend uncovered $point
      if {$distance > [lindex $far 0]} {
        set far [list $distance {*}$point]
      }
    }
    if {![llength $uncovered]} break
    if {[llength $places] + [llength $added] == $::spare_clusters} {
      error "spare cells: free core [format %.1f [to_microns [lindex $far 0]]] um from the nearest of\
 [llength $places] unit and [llength $added] cover clusters, more than $::spare_reach um"
    }
    lassign $far -> far_x far_y
    set group [lmap point $uncovered {
      if {abs([lindex $point 0] - $far_x) + abs([lindex $point 1] - $far_y) > $limit} continue
      set point
    }]
    set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
    lappend added [lrange [lindex [lsort -integer -index 0 [lmap point $group {
      list [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}] {*}$point
    }]] 0] 1 2]
  }

  # the rest of the count, each on the free point farthest from the others
  while {[llength $places] + [llength $added] < $::spare_clusters} {
    lassign [spare_reach $points [concat $places $added]] -> far_x far_y
    lappend added [list $far_x $far_y]
  }
  return $added
}

# The cluster table as a reST simple table, with the totals and the reach
# below it; the stage stops if some free core lies beyond spare_reach.
proc report_spare_cells {path} {
  set clusters [spare_clusters_placed]
  set masters [concat [lmap {master count level} $::spare_mix {set master}] $::spare_tie_low $::spare_tie_high]
  set short [lmap master $masters {lindex [split $master _] 0}]
  set header [list cluster unit "x um" "y um" {*}$short cells]
  set widths [lmap title $header {expr {max(7, [string length $title])}}]
  lset widths 1 14
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule [string trimright [join [lmap title $header width $widths {format %-${width}s $title}] "  "]] $rule]
  set totals [lrepeat [llength $masters] 0]
  set area 0.0
  dict for {cluster entry} $clusters {
    lassign $entry x y counts
    set unit [expr {[info exists ::spare_units] && [dict exists $::spare_units $cluster] ?
      [dict get $::spare_units $cluster] : "-"}]
    set row [list $cluster $unit [format %.1f [to_microns $x]] [format %.1f [to_microns $y]]]
    set index 0
    foreach master $masters {
      set count [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
      lappend row $count
      lset totals $index [expr {[lindex $totals $index] + $count}]
      set cell [[ord::get_db] findMaster $master]
      set area [expr {$area + $count * [to_microns [$cell getWidth]] * [to_microns [$cell getHeight]]}]
      incr index
    }
    lappend row [tcl::mathop::+ {*}[dict values $counts]]
    lappend lines [string trimright [join [lmap value $row width $widths {format %-${width}s $value}] "  "]]
  }
  lappend lines $rule
  set row [concat total {""} {""} {""} $totals [tcl::mathop::+ {*}$totals]]
  lappend lines [string trimright [join [lmap value $row width $widths {format %-${width}s $value}] "  "]] $rule

  set places [lmap {cluster entry} $clusters {lrange $entry 0 1}]
  lassign [spare_reach [free_core_points] $places] reach reach_x reach_y
  set ties [expr {[lindex $totals end-1] + [lindex $totals end]}]
  set gates [expr {[tcl::mathop::+ {*}$totals] - $ties}]
  lappend lines "" "spare cells: $gates gates and $ties tie cells in [dict size $clusters] clusters,\
 [format %.1f $area] um2" \
    "farthest free core point from a cluster: [format %.1f [to_microns $reach]] um (x plus y) at\
 [format %.1f [to_microns $reach_x]] [format %.1f [to_microns $reach_y]] um"
  set handle [open $path w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
  if {$reach > [microns $::spare_reach]} {
    error "spare cells: free core [format %.1f [to_microns $reach]] um from the nearest cluster,\
 more than $::spare_reach um"
  }
}

# Every cluster holds the mix and its ties, every gate input is on a tie net of
# its own cluster at the mix's level, no spare output is loaded, and the
# spares and their nets are held from repair. Spares that a metal-only change
# has taken into use are named in used and left out.
proc require_spare_cells {{used {}}} {
  lassign [spare_cluster_cells] gates ties
  set expected {}
  foreach entry [concat $gates $ties] {
    dict incr expected [lindex $entry 0]
  }
  set tie_levels [dict create $::spare_tie_low low $::spare_tie_high high]
  set levels {}
  foreach {master count level} $::spare_mix {
    dict set levels $master $level
  }
  set faults {}
  set clusters {}
  foreach inst [[block] getInsts] {
    if {![is_spare $inst]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set cluster [spare_cluster_of $inst]
    dict lappend clusters $cluster $master
    if {$name in $used} continue
    if {![$inst isDoNotTouch]} {
      lappend faults "$name: not held from repair"
    }
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
      lappend faults "$name: [$inst getPlacementStatus]"
    }
    foreach pin [spare_pins [$inst getMaster] OUTPUT] {
      set net [[$inst findITerm $pin] getNet]
      if {[dict exists $tie_levels $master]} {
        if {$net eq "NULL"} {
          lappend faults "$name: tie output open"
          continue
        }
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads > $::spare_tie_fanout || [llength [$net getBTerms]]} {
          lappend faults "$name: tie net [$net getName] drives $loads pins and [llength [$net getBTerms]] ports"
        }
        if {![$net isDoNotTouch]} {
          lappend faults "$name: tie net [$net getName] not held from repair"
        }
        foreach term [$net getITerms] {
          set load [$term getInst]
          if {$load ne $inst && (![is_spare $load] || [spare_cluster_of $load] ne $cluster)} {
            lappend faults "$name: tie net [$net getName] drives [$load getName]"
          }
        }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend faults "$name/$pin: output drives [$net getName]"
      }
    }
    if {[dict exists $tie_levels $master]} continue
    if {![dict exists $levels $master]} {
      lappend faults "$name: $master is not in the mix"
      continue
    }
    foreach pin [spare_pins [$inst getMaster] INPUT] {
      set net [[$inst findITerm $pin] getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || ![is_spare [$driver getInst]] ||
          [spare_cluster_of [$driver getInst]] ne $cluster} {
        lappend faults "$name/$pin: not on a tie of cluster $cluster"
        continue
      }
      set tie [[[$driver getInst] getMaster] getName]
      if {![dict exists $tie_levels $tie] || [dict get $tie_levels $tie] ne [dict get $levels $master]} {
        lappend faults "$name/$pin: tied by $tie, [dict get $levels $master] expected"
      }
    }
  }
  if {[dict size $clusters] != $::spare_clusters} {
    lappend faults "[dict size $clusters] spare clusters, $::spare_clusters expected"
  }
  dict for {cluster masters} $clusters {
    set counts {}
    foreach master $masters {
      dict incr counts $master
    }
    if {[lsort -stride 2 $counts] ne [lsort -stride 2 $expected]} {
      lappend faults "cluster $cluster holds [lsort -stride 2 $counts]"
    }
  }
  if {[llength $faults]} {
    error "spare cells: [expr {[llength $faults] == 1 ? "1 fault" : "[llength $faults] faults"}], [join [lrange $faults 0 30] \n]"
  }
  puts "spare cells: [dict size $clusters] clusters, each with its mix, [llength $used] in use, the rest tied and held"
}
