# Hand-off views of the routed block for one corner: Liberty, and on the slow corner the LEF abstract and netlist

source [file join [file dirname [info script]] common.tcl]

# the make targets that the headers name; an ECO's views name their own
set made_by [expr {[info exists ::env(VIEW_MADE_BY)] ? $::env(VIEW_MADE_BY) : "make views"}]
set refreshed_by [expr {[info exists ::env(VIEW_REFRESHED_BY)] ? $::env(VIEW_REFRESHED_BY) : "views/ by make views-commit"}]

# the keep-out stands as an obstruction on M1 to M4 in the abstract
proc require_blocked_keepout {lef} {
  lassign [keepout_box] keep_x0 keep_y0 keep_x1 keep_y1
  set text [read [open $lef]]
  if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} {
    error "$lef: no obstructions"
  }
  foreach layer $::keepout_layers {
    set covered 0
    if {[regexp "LAYER $layer ;\n((?:\\s+RECT\[^\n\]*\n)+)" "$obstructions\n" -> rects]} {
      foreach {-> x0 y0 x1 y1} [regexp -all -inline {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $rects] {
        if {[microns $x0] <= $keep_x0 && [microns $y0] <= $keep_y0 && [microns $x1] >= $keep_x1 && [microns $y1] >= $keep_y1} {
          set covered 1
        }
      }
    }
    if {!$covered} {
      error "$lef: the keep-out is not blocked on $layer"
    }
  }
  puts "abstract: the keep-out is blocked on $::keepout_layers"
}

# clock arrival at the registers that the port budgets count from, early and late
proc budget_arrivals {} {
  set arrivals {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      error "clock $name: the port budgets have no reference register"
    }
    set pin [lindex $words $at+1]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "clock $name: no arrival at [get_full_name $pin]"
    }
    lappend arrivals [format "%s %.2f %.2f" $name $early $late]
  }
  return $arrivals
}

# The writer's own comment lines give way to a header of ours, so that the built
# view and its committed copy are equal files.
proc write_header {path comment header} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {$comment eq "#"} {
    regsub -all -line {^#.*\n} $text {} text
    set lines [lmap line $header { string cat "# " $line }]
  } else {
    regsub -all -line {^[ \t]*/\*.*\*/[ \t]*\n} $text {} text
    set lines [lmap line $header { string cat "/* " $line " */" }]
  }
  set handle [open $path w]
  puts -nonewline $handle "[join $lines \n]\n$text"
  close $handle
}

# The check alone runs on the abstract that VIEW_CHECK_LEF names.
if {[info exists ::env(VIEW_CHECK_LEF)]} {
  read_db $::env(DATABASE)
  require_blocked_keepout $::env(VIEW_CHECK_LEF)
} else {
  # One corner a session: with both loaded, the fast view would take the slow
  # corner's clock-to-output and hide hold misses at the top.
  set corner $::env(VIEW_CORNER)
  set libraries [dict get [dict create slow $::env(CELL_LIBS) fast $::env(FAST_CELL_LIBS)] $corner]
  foreach lib [concat $libraries $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  # The timer's own settings, as in every other session: without them, two
  # inputs of a gate on one net switch together, and the fast view read 11
  # inputs' hold 6 to 8.5 ps worse than the timing step.
  source $::env(TIMER_SETTINGS)
  read_db $::env(DATABASE)
  set_wire_values

  # The constraints come without the driving cells on the inputs, which would
  # count a slow library cell into every arc of the model, clock included. They
  # are read once before the tree counts, so that the timer is built and its
  # warnings on linking come out before the port budgets are measured.
  read_constraints $::env(VIEW_SDC)
  read_spef $::env(SPEF)
  report_worst_slack -max -digits 1
  set ::clock_tree_built 1
  read_constraints $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  set arrivals [budget_arrivals]
  puts "budget arrivals, early and late: [join $arrivals {, }]"

  set lib $::env(VIEWS)/$::env(TOP)_$corner.lib
  write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $lib
  set header [list \
    "$::env(TOP) timing model, $corner corner, made by $::made_by from the routed layout" \
    "refreshed in $::refreshed_by; not edited by hand" \
    "port budgets count from the clock arrival at the registers (clock early late, ps): [join $arrivals {, }]"]
  set handle [open $lib]
  if {[string match *sdf_cond* [read $handle]]} {
    lappend header "early delays stand in the timing groups with an sdf_cond, late ones in the others"
  }
  close $handle
  write_header $lib "/*" $header

  # abstract and netlist, once
  if {$corner eq "slow"} {
    # abstract: pins, and every layer in use blocked over the die
    set lef $::env(VIEWS)/$::env(TOP).lef
    write_abstract_lef -bloat_occupied_layers $lef
    write_header $lef "#" [list \
      "$::env(TOP) abstract, made by $::made_by from the routed layout" \
      "refreshed in $::refreshed_by; not edited by hand"]
    require_blocked_keepout $lef

    write_verilog -remove_cells [concat [list $tap_cell] {*}[lmap flavour {R L SL} {
      list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]] $::env(VIEWS)/$::env(TOP).v
  }
}
