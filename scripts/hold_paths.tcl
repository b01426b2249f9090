# Table of the worst hold path of every endpoint, read by scripts/hold_drift

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  return [get_name $clock]
}

# One line per endpoint, times in ps. The capture clock's arrival is read at
# the endpoint's clock pin; in a session of several scenes that reading may
# take another scene's clock, so such a session passes capture 0 and gets "-",
# as output ports do.
# Extra arguments go to find_timing_paths (-scenes, for one).
proc write_hold_table {table title capture args} {
  set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 {*}$args]
  if {![llength $paths]} {
    error "hold table: $title: no hold path timed"
  }

  # The clock pins' arrivals are read after the walk over the paths, since a
  # query of a pin's arrival in between can free the path objects under it.
  set rows {}
  foreach path $paths {
    set points [get_property $path points]
    set first [lindex $points 0]
    set last [lindex $points end]
    set hold_cells 0
    foreach point $points {
      if {[regexp {^hold\d+/Y$} [get_full_name [get_property $point pin]]]} {
        incr hold_cells
      }
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    set values [list [get_property $path slack] [get_property $first arrival] [get_property $last arrival]]
    foreach value $values {
      if {![string is double -strict $value]} {
        error "hold table: $endpoint: no time in '$values'"
      }
    }
    # OpenROAD gives no required time at a path's points, so it is taken from the slack.
    lappend values [expr {[lindex $values 2] - [lindex $values 0]}]
    # An output port has no clock pin, and asking for one can crash the timer.
    set clock_pin NULL
    if {$capture && [string first / $endpoint] >= 0} {
      set clock_pin [get_property $path endpoint_clock_pin]
    }
    lappend rows [list $endpoint [get_full_name [get_property $path startpoint]] \
      [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
      {*}[lmap value $values {format %.3f $value}] [expr {$clock_pin eq "NULL" ? "" : $clock_pin}] \
      $hold_cells]
  }

  set out [open $table.tmp w]
  puts $out "# $title"
  puts $out [join {endpoint startpoint launch_clock capture_clock slack launch arrival required capture hold_cells} \t]
  foreach row $rows {
    set clock_pin [lindex $row 8]
    lset row 8 [expr {$clock_pin eq "" ? "-" : [format %.3f [get_property $clock_pin arrival_max_rise]]}]
    puts $out [join $row \t]
  }
  puts $out "# endpoints [llength $rows]"
  close $out
  file rename -force $table.tmp $table
  return [llength $rows]
}
