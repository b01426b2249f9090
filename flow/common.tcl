# Shared steps of the layout scripts

source [file join [file dirname [info script]] settings.tcl]

proc read_technology {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

proc read_libraries {} {
  foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# A constraint file that warns while it is read (a name that matches nothing, a
# command that fails) stops the stage, since the timing after it would be wrong.
proc read_constraints {sdc} {
  tee -variable ::constraint_text -quiet [list read_sdc $sdc]
  set text $::constraint_text
  puts $text
  set faults [regexp -all -inline -line -nocase {^.*(?:warning|error).*$} $text]
  if {[llength $faults]} {
    error "$sdc: [llength $faults] warnings while reading:\n[join $faults \n]"
  }
}

proc set_wire_values {} {
  source $::env(PLATFORM)/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc block {} {
  return [ord::get_db_block]
}

proc cell_count {} {
  return [llength [[block] getInsts]]
}

proc microns {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc to_microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# core box in database units
proc core_box {} {
  set core [[block] getCoreArea]
  return [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

# keep-out box in database units, at the northeast corner of the core
proc keepout_box {} {
  lassign [core_box] x0 y0 x1 y1
  return [list [expr {$x1 - [microns $::keepout_width]}] [expr {$y1 - [microns $::keepout_height]}] $x1 $y1]
}

# the one instance of a master whose name, without escapes, fits the pattern
proc find_macro {master pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $master $pattern: [llength $found] instances match, one expected"
  }
  return [lindex $found 0]
}

# Pins go to their sides, clear of the keep-out corner and of the stretches of
# edge that a macro covers, where no row behind them could hold their buffers.
proc place_block_pins {} {
  set sides {west left north top south bottom east right}
  set signals [lmap term [[block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set term
  }]
  set placed 0
  foreach {side patterns} $::pin_sides {
    set names {}
    foreach term $signals {
      set name [$term getName]
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend names $name
          break
        }
      }
    }
    if {![llength $names]} {
      error "no port on the $side side matches $patterns"
    }
    incr placed [llength $names]
    set_io_pin_constraint -pin_names $names -region [dict get $sides $side]:*
  }
  if {$placed != [llength $signals]} {
    error "each port needs exactly one side: $placed assigned of [llength $signals]"
  }

  set die [[block] getDieArea]
  lassign [keepout_box] keep_x0 keep_y0
  set width [to_microns [$die xMax]]
  set height [to_microns [$die yMax]]
  set corner_x [expr {$width - max($::pin_corner_clearance, $width - [to_microns $keep_x0])}]
  set corner_y [expr {$height - max($::pin_corner_clearance, $height - [to_microns $keep_y0])}]
  set excluded [list -exclude top:$corner_x-$width -exclude right:$corner_y-$height]
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set reach [microns [expr {2 * $::macro_halo}]]
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {max(0, [to_microns [expr {[$box xMin] - $reach}]])}]
    set x1 [expr {min($width, [to_microns [expr {[$box xMax] + $reach}]])}]
    set y0 [expr {max(0, [to_microns [expr {[$box yMin] - $reach}]])}]
    set y1 [expr {min($height, [to_microns [expr {[$box yMax] + $reach}]])}]
    if {[$box yMax] + $reach >= $core_y1} { lappend excluded -exclude top:$x0-$x1 }
    if {[$box yMin] - $reach <= $core_y0} { lappend excluded -exclude bottom:$x0-$x1 }
    if {[$box xMin] - $reach <= $core_x0} { lappend excluded -exclude left:$y0-$y1 }
    if {[$box xMax] + $reach >= $core_x1} { lappend excluded -exclude right:$y0-$y1 }
  }
  foreach {name layer location} $::fixed_pins {
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
  place_pins -hor_layers $::pin_layer_horizontal -ver_layers $::pin_layer_vertical {*}$excluded
}

proc write_stage {name} {
  write_db $::env(STAGE_DIR)/$name.odb
  write_def $::env(STAGE_DIR)/$name.def
}
