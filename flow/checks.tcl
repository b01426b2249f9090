# Checks that stop a stage

# every endpoint timed, every register clocked, no loop or stray clock
proc require_constrained {} {
  tee -variable text -quiet {check_setup -verbose}
  set text [string trim $text]
  if {$text ne ""} {
    error "constraints leave gaps:\n$text"
  }
  puts "constraints: every endpoint timed"
}

# macros placed and fixed, inside the core, on the site grid, in an allowed
# orientation and clear of each other
proc require_legal_macros {} {
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set site [microns $::site_width]
  set faults {}
  set boxes {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name: placement status [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni $::macro_orientations} {
      lappend faults "$name: orientation [$inst getOrient]"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
      lappend faults "$name: outside the core"
    }
    if {($x0 - $core_x0) % $site != 0} {
      lappend faults "$name: off the site grid"
    }
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  if {[llength $boxes] != [llength $::macros] / 6} {
    lappend faults "[llength $boxes] macros, [expr {[llength $::macros] / 6}] expected"
  }
  if {[llength $faults]} {
    error "illegal macros:\n[join $faults \n]"
  }
  puts "macros: [llength $boxes] legal"
}

# each supply pin on its net, and each supply net one connected grid
proc require_supplies {} {
  set faults {}
  foreach inst [[block] getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$term getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$term getMTerm] getName] unconnected"
      } elseif {[$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$term getMTerm] getName] on [$net getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "supply pins:\n[join [lrange $faults 0 50] \n]\n([llength $faults] in all)"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "supplies: every supply pin connected"
}
