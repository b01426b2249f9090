# Timing set-up of the stages after placement: four scenes, each with a mode of its own

# Libraries of both corners; each scene takes its own in read_modes. The SRAMs
# have a typical view only, which serves both corners.
proc read_corners {} {
  foreach lib [concat $::env(CELL_LIBS) $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  source $::env(TIMER_SETTINGS)
}

# Parasitics of a written layout come from OpenROAD's extractor, with the kit's
# rules and via resistances. The layout tool's own extraction gave 7% more
# capacitance than sign-off's, and up to 10 ps less slack. The kit has one set
# of rules, so the one file serves both corners and every scene.
set extract_script [file join [file dirname [info script]] extract.tcl]
proc read_extracted {layout name} {
  set spef $::env(STAGE_DIR)/$name.spef
  set log $::env(STAGE_DIR)/extract_$name.log
  if {[catch {exec env LAYOUT=$layout SPEF=$spef openroad -no_init -no_splash -threads $::env(THREADS) \
      -exit $::extract_script > $log 2>@1}]} {
    error "extraction of $layout failed, see $log"
  }
  read_parasitics $spef
}

# The port budgets are fixed times taken from the clock tree's timing, so they
# are measured again on every new set of parasitics.
proc read_parasitics {spef} {
  read_spef $spef
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    read_budgets
  }
}

# modes and scenes
# Each scene has a mode of its own, so that the port budgets of each corner
# count from that corner's reference register, as in sign-off's sessions of one
# corner. The shift mode is there for hold on the chains, which func holds off
# by case analysis.
set scene_modes {slow func_slow fast func_fast shift_slow shift_slow shift_fast shift_fast}

proc scene_libraries {scene} {
  set cells [expr {[string match *slow $scene] ? $::env(CELL_LIBS) : $::env(FAST_CELL_LIBS)}]
  return [concat $cells $::env(MACRO_LIBS)]
}

proc mode_constraints {mode} {
  return [expr {[string match func_* $mode] ? $::env(FUNC_SDC) : $::env(SHIFT_SDC)}]
}

proc read_modes {} {
  if {![info exists ::modes_defined]} {
    dict for {scene mode} $::scene_modes {
      set_mode $mode
      define_scene $scene -mode $mode -liberty [scene_libraries $scene]
    }
    wrap_port_delays
    set ::modes_defined 1
  }
  dict for {scene mode} $::scene_modes {
    set_mode $mode
    read_mode_constraints [mode_constraints $mode]
  }
  set_mode func_slow
}

# Sign-off's reference register is chosen among the scenes the timer lists,
# which in sign-off is one corner. While a mode's constraints are read, the
# timer lists that mode's scene only, or else one register would be chosen for
# both corners and the input paths would read up to 7.7 ps off sign-off.
proc read_mode_constraints {sdc} {
  rename ::sta::scenes ::port_budget::all_scenes
  proc ::sta::scenes {args} {
    set mode [sta::cmd_mode_name]
    return [lmap scene [::port_budget::all_scenes {*}$args] {
      if {[sta::scene_mode_name $scene] ne $mode} continue
      set scene
    }]
  }
  try {
    read_constraints $sdc
  } finally {
    rename ::sta::scenes {}
    rename ::port_budget::all_scenes ::sta::scenes
  }
}

# port budgets as sign-off reads them
# Sign-off's timer takes a budget's reference register at its clock arrival on
# the side of the data, late for setup and early for hold, as a fixed time with
# no common path removed. The layout tool reads an output budget's reference
# as a capture clock instead, 15 to 49 ps worse for setup. In the repair
# sessions every -reference_pin delay is therefore turned into a plain -clock
# delay, offset by the pin's arrival at the mode's one scene: input delays gain
# it, output delays lose it. Any other use of -reference_pin stops the stage.
namespace eval port_budget {
  variable references {}
}

proc wrap_port_delays {} {
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::port_budget::$command
    proc ::$command {args} "port_budget $command {*}\$args"
  }
}

proc port_budget {command args} {
  set flags {}
  set keys {}
  set values {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -rise - -fall - -max - -min - -add_delay - -clock_fall - -source_latency_included - -network_latency_included {
        lappend flags $word
      }
      -clock - -reference_pin {
        if {$index + 1 >= [llength $args]} {
          error "$command: $word without a value"
        }
        dict set keys $word [lindex $args [incr index]]
      }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          error "$command: option $word is not understood by the port budget wrapper"
        }
        lappend values $word
      }
    }
  }
  if {![dict exists $keys -reference_pin]} {
    return [::port_budget::$command {*}$args]
  }
  foreach flag {-clock_fall -source_latency_included -network_latency_included} {
    if {$flag in $flags} {
      error "$command: $flag with -reference_pin is not understood by the port budget wrapper"
    }
  }
  if {![dict exists $keys -clock]} {
    error "$command: -reference_pin without -clock"
  }
  if {[llength $values] != 2 || ![string is double -strict [lindex $values 0]]} {
    error "$command: a delay and the ports expected, not '$values'"
  }
  lassign $values delay ports
  set sides {}
  set kept {}
  foreach flag $flags {
    if {$flag in {-max -min}} {
      lappend sides $flag
    } else {
      lappend kept $flag
    }
  }
  if {[llength $sides] == 2} {
    error "$command: -max and -min together"
  }
  if {![llength $sides]} {
    set sides {-max -min}
  }

  # the pin's arrival at the one scene of the mode
  set mode [sta::cmd_mode_name]
  set scenes [lmap scene [sta::scenes] {
    if {[sta::scene_mode_name $scene] ne $mode} continue
    $scene name
  }]
  if {[llength $scenes] != 1} {
    error "$command: mode $mode has the scenes {$scenes}, the port budget wrapper needs exactly one"
  }
  set clock [dict get $keys -clock]
  set pin [dict get $keys -reference_pin]
  if {[llength [get_pins $pin]] != 1} {
    error "$command: one reference pin expected, not [llength [get_pins $pin]]"
  }
  if {[get_property [get_pins $pin] direction] ne "input" || ![sta::is_clock [get_pins $pin]]} {
    error "$command: the reference pin [get_full_name $pin] is no clock pin"
  }
  set clock_object [lindex [get_clocks $clock] 0]
  set clock_name [get_name $clock_object]
  set rise [sta::time_sta_ui [lindex [$clock_object waveform] 0]]
  with_output_to_variable text [list report_arrival -scene [lindex $scenes 0] -digits 6 $pin]
  if {![regexp -line "^\\([string map {. \\.} $clock_name] \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "$command: no rising $clock_name arrival at the reference pin [get_full_name $pin] in scene\
      [lindex $scenes 0]:\n$text"
  }
  set reference [list $mode $clock_name [get_full_name $pin]]
  if {![dict exists $::port_budget::references $reference]} {
    dict set ::port_budget::references $reference 1
    puts [format "port budget: mode %s, %s from %s, early %.2f late %.2f ps" $mode $clock_name [get_full_name $pin] \
      [expr {$early - $rise}] [expr {$late - $rise}]]
  }
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  foreach side $sides {
    set arrival [expr {($side eq "-max" ? $late : $early) - $rise}]
    ::port_budget::$command {*}$kept $side -clock $clock_object [expr {$delay + $sign * $arrival}] $ports
  }
}

# port budgets of the built tree, read again whenever its timing changes
proc read_budgets {} {
  read_modes
  dict for {scene mode} $::scene_modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func_slow
}

# Port budgets count from the registers' mean clock arrival once the tree
# stands. In a new session the constraints are read once before, so that the
# fast view's warnings on linking come out then and not while the budgets are
# measured.
proc read_modes_after_tree {} {
  if {![info exists ::modes_defined]} {
    read_modes
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  read_budgets
}

# worst slack of a scene, setup (max) or hold (min), and the sum of its misses
proc scene_slack {scene side} {
  tee -variable text -quiet [list report_checks -scenes $scene -path_delay $side -format end \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -digits 2]
  set worst {}
  set total 0.0
  set count 0
  foreach {-> slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $text] {
    set total [expr {$total + $slack}]
    incr count
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    tee -variable text -quiet [list report_checks -scenes $scene -path_delay $side -format end \
      -group_path_count 1 -digits 2]
    foreach {-> slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $text] {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "scene $scene: no $side path reported"
  }
  return [list $worst [format %.1f $total] $count]
}

# slack by scene into the log and into metrics.txt of the stage
proc report_scenes {metrics} {
  puts "scene       setup WNS  setup TNS  misses   hold WNS   hold TNS  misses"
  dict for {scene mode} $::scene_modes {
    set_mode $mode
    lassign [scene_slack $scene max] setup setup_total setup_count
    lassign [scene_slack $scene min] hold hold_total hold_count
    puts [format "%-10s %10s %10s %7d %10s %10s %7d" $scene $setup $setup_total $setup_count $hold $hold_total $hold_count]
    puts $metrics "${scene}_setup_ps $setup"
    puts $metrics "${scene}_setup_tns_ps $setup_total"
    puts $metrics "${scene}_hold_ps $hold"
    puts $metrics "${scene}_hold_tns_ps $hold_total"
  }
  set_mode func_slow
}

# Clock wires go on M5 and above, whose resistance is well under the
# platform's clock estimate; the tree is sized for that.
proc set_layout_wire_values {} {
  set_wire_values M5
}

# clock arrival at a pin in a scene, midway between early and late, or empty
proc arrival {pin scene clock} {
  tee -variable text -quiet [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp -line "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return {}
}

proc mean {values} {
  if {![llength $values]} {
    error "mean of nothing"
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# mean arrival at the clock's register clock pins, the SRAMs left out
proc register_mean {clock scene} {
  set values {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {[$master isBlock]} continue
    set value [arrival $pin $scene $clock]
    if {$value ne ""} {
      lappend values $value
    }
  }
  return [mean $values]
}

# mean clk arrival at each corner, which the cfg_clk root is held to
proc measure_clk_means {} {
  set ::clk_mean {}
  foreach scene {slow fast} {
    dict set ::clk_mean $scene [register_mean clk $scene]
  }
}

# clk mean less cfg_clk mean at each corner
proc root_gaps {} {
  set gaps {}
  dict for {scene clk} $::clk_mean {
    lappend gaps [expr {$clk - [register_mean cfg_clk $scene]}]
  }
  return $gaps
}

proc worst_gap {gaps} {
  return [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
}

proc cell_count {} {
  return [llength [[block] getInsts]]
}
