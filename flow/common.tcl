# Shared steps of the layout scripts

source [file join [file dirname [info script]] settings.tcl]
source $::env(DESIGN_SETTINGS)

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

# wire values of the kit, then the layout tool's estimate settings, which
# must come last
proc set_wire_values {{clock_layer {}}} {
  source $::env(PLATFORM)/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  if {$clock_layer ne ""} {
    set_wire_rc -clock -layer $clock_layer
  }
  source $::env(ESTIMATE_SETTINGS)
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

# Every signal pin takes its layer and box from the pin table, so that a new
# synthesis leaves the frozen pins where chip integration has them.
proc place_pins_from_table {path} {
  set tech [ord::get_db_tech]
  set placed {}
  foreach line [split [read [open $path]] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name layer x0 y0 x1 y1
    set term [[block] findBTerm $name]
    if {$term eq "NULL"} {
      error "pin table: the block has no port $name"
    }
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [$tech findLayer $layer] [microns $x0] [microns $y0] [microns $x1] [microns $y1]
    $pin setPlacementStatus PLACED
    dict set placed $name 1
  }
  foreach term [[block] getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && ![dict exists $placed [$term getName]]} {
      error "pin table: port [$term getName] has no pin"
    }
  }
  puts "pins placed from the table: [dict size $placed]"
}

proc write_stage {name} {
  write_db $::env(STAGE_DIR)/$name.odb
  write_def $::env(STAGE_DIR)/$name.def
}
