# Timing set-up of the stages after placement: two corners and two modes

# The SRAMs have a typical view only, which serves both corners.
proc read_corners {} {
  define_corners slow fast
  foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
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
  read_spef $spef
}

# func with the scenes slow and fast, shift with shift_slow and shift_fast; the
# shift mode is there for hold on the chains, which func holds off by case analysis
proc read_modes {} {
  set_mode func
  read_constraints $::env(FUNC_SDC)
  set_mode shift
  read_constraints $::env(SHIFT_SDC)
  if {![info exists ::shift_scenes]} {
    define_scene shift_slow -mode shift -liberty [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)]
    define_scene shift_fast -mode shift -liberty [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS)]
    set ::shift_scenes {shift_slow shift_fast}
  }
  set_mode func
}

# Port budgets count from the registers' mean clock arrival once the tree
# stands, so both modes read their constraints again. In a new session they
# are read once before, so that the fast view's warnings on linking come out
# then and not while the budgets are measured.
proc read_modes_after_tree {} {
  if {![info exists ::shift_scenes]} {
    read_modes
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  read_modes
  foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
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
  set scenes [dict create func {slow fast} shift $::shift_scenes]
  puts "scene       setup WNS  setup TNS  misses   hold WNS   hold TNS  misses"
  dict for {mode names} $scenes {
    set_mode $mode
    foreach scene $names {
      lassign [scene_slack $scene max] setup setup_total setup_count
      lassign [scene_slack $scene min] hold hold_total hold_count
      puts [format "%-10s %10s %10s %7d %10s %10s %7d" $scene $setup $setup_total $setup_count $hold $hold_total $hold_count]
      puts $metrics "${scene}_setup_ps $setup"
      puts $metrics "${scene}_setup_tns_ps $setup_total"
      puts $metrics "${scene}_hold_ps $hold"
      puts $metrics "${scene}_hold_tns_ps $hold_total"
    }
  }
  set_mode func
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
