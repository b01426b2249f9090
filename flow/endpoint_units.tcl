# Setup endpoints under a few slack bounds, counted by unit, for the trials
# record: where the time goes before and after each repair stage.

# The unit of an endpoint: its instance's first two levels of hierarchy, with
# generate indices folded ("u_flush.g_lane[*]"); an SRAM pin, a port or a cell
# at the top counts under its own first level.
proc endpoint_unit {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[string first / $name] < 0} {
    return port
  }
  set levels [split [lindex [split $name /] 0] .]
  set unit [join [lrange $levels 0 [expr {[llength $levels] > 2 ? 1 : 0}]] .]
  return [regsub -all {\[[0-9]+\]} $unit {[*]}]
}

# Counts of setup endpoints below each bound (ps) in a scene, by unit, printed
# under a label; the total line comes first. Each endpoint counts once, at its
# worst path.
proc report_endpoints_by_unit {label scene {bounds {0 60 100}}} {
  set most [tcl::mathfunc::max {*}$bounds]
  set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max [expr {$most - 1e-3}] {*}[expr {$scene eq "" ? {} : [list -scenes $scene]}]]
  set counts [dict create]
  set seen [dict create]
  foreach path $paths {
    set pin [get_property $path endpoint]
    set key [get_full_name $pin]
    if {[dict exists $seen $key]} continue
    dict set seen $key 1
    set slack [get_property $path slack]
    set unit [endpoint_unit $pin]
    foreach bound $bounds {
      if {$slack < $bound} {
        dict incr counts "$unit $bound"
        dict incr counts "all $bound"
      }
    }
  }
  set units [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]]
  set units [concat all [lsort -decreasing -command [list compare_unit_counts $counts [lindex $bounds end]] \
    [lsearch -all -inline -not -exact $units all]]]
  puts "endpoints by unit, $label: setup slack below [join $bounds {, }] ps"
  foreach unit $units {
    puts [format "  %-28s %s" $unit [join [lmap bound $bounds {
      format %6d [expr {[dict exists $counts "$unit $bound"] ? [dict get $counts "$unit $bound"] : 0}]}] ""]]
  }
}

proc compare_unit_counts {counts bound a b} {
  set count_a [expr {[dict exists $counts "$a $bound"] ? [dict get $counts "$a $bound"] : 0}]
  set count_b [expr {[dict exists $counts "$b $bound"] ? [dict get $counts "$b $bound"] : 0}]
  return [expr {$count_a - $count_b}]
}
