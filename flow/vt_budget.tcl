# Threshold budget (SG4 of the design review): SLVT cells are spent from the
# slow-corner standard-cell leakage target, not from the requirements' 32%.
# Each stage that repairs setup has a leakage cap, the target less what the
# stages after it still add (settings.tcl); a repair session may use the rest
# and no more. After the session, the cells that it moved to SLVT and that sit
# on paths with the most slack go back to their former threshold, a batch at a
# time, until the cap holds. The counts and leakage by stage go into the stage's
# metrics.

proc is_slvt {master} {
  return [string match *_ASAP7_75t_SL $master]
}

proc is_standard_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName]] &&
    ![$master isFiller] && ![string match TAPCELL* [$master getName]]}]
}

# the same cell at another threshold
proc vt_twin {master flavour} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_$flavour" twin
  return $twin
}

# standard-cell leakage at the slow corner, mW: the report's groups less the
# SRAMs, which stand apart from the cells' target
proc cell_leakage_mw {} {
  set scene [expr {[info exists ::modes_defined] ? {-scene slow} : {}}]
  tee -variable text -quiet [list report_power {*}$scene -format json -digits 6]
  set total 0.0
  set groups 0
  foreach {-> group value} [regexp -all -inline {"(\w+)": \{[^\}]*?"leakage": ([-+0-9.eE]+)} $text] {
    incr groups
    if {$group in {Sequential Combinational Clock}} {
      set total [expr {$total + $value}]
    }
  }
  if {$groups < 3} {
    error "threshold budget: the power report gave $groups groups"
  }
  return [expr {$total * 1e3}]
}

# threshold of every standard cell, by name
proc vt_snapshot {} {
  set masters [dict create]
  foreach inst [[block] getInsts] {
    if {[is_standard_cell $inst]} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $masters
}

proc vt_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[block] getInsts] {
    if {![is_standard_cell $inst]} continue
    regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour
    dict incr counts $flavour
  }
  return $counts
}

proc leakage_cap {stage} {
  return [expr {$::leakage_target_mw - [dict get $::leakage_reserve_mw $stage]}]
}

# worst setup slack at a cell's outputs, ps, in the slow scene
proc cell_slack {inst} {
  set worst 1e9
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    set pin [get_pins -quiet "[$inst getName]/[[$term getMTerm] getName]"]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && abs($slack) < 1e6 && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Holds the stage's cap after a repair session: cells that the session moved to
# SLVT (new SLVT cells counted too) go back, those with the most slack first,
# to the threshold they had (new cells to LVT), in batches, until the
# leakage is under the cap. Returns a line for the log.
proc hold_leakage_cap {stage before} {
  set cap [leakage_cap $stage]
  set leakage [cell_leakage_mw]
  set reverted 0
  if {$leakage > $cap} {
    # slack in the func mode's slow scene, where setup binds
    if {[info exists ::modes_defined]} {
      set_mode func_slow
    }
    set moved {}
    foreach inst [[block] getInsts] {
      if {![is_standard_cell $inst] || ![is_slvt [[$inst getMaster] getName]]} continue
      set name [$inst getName]
      if {[dict exists $before $name] && [is_slvt [dict get $before $name]]} continue
      if {[$inst isDoNotTouch]} continue
      set back [expr {[dict exists $before $name] ? [dict get $before $name] :
        [vt_twin [[$inst getMaster] getName] L]}]
      lappend moved [list $inst $back [cell_slack $inst]]
    }
    set moved [lsort -real -decreasing -index 2 $moved]
    set batch 50
    set slacks {}
    for {set start 0} {$leakage > $cap && $start < [llength $moved]} {incr start $batch} {
      foreach entry [lrange $moved $start [expr {$start + $batch - 1}]] {
        lassign $entry inst back slack
        lappend slacks $slack
        set master [[ord::get_db] findMaster $back]
        if {$master eq "NULL"} {
          error "threshold budget: no cell $back"
        }
        $inst swapMaster $master
        incr reverted
      }
      set leakage [cell_leakage_mw]
    }
    if {$leakage > $cap} {
      error "threshold budget: $stage leakage [format %.4f $leakage] mW over its cap [format %.4f $cap] mW\
        with every new SLVT cell taken back"
    }
  }
  if {$reverted} {
    puts [format "threshold budget, %s: %d cells taken back, worst slack at their outputs %.1f to %.1f ps" \
      $stage $reverted [tcl::mathfunc::max {*}$slacks] [tcl::mathfunc::min {*}$slacks]]
  }
  return [list $leakage $cap $reverted]
}

# SLVT count and leakage at a point of a stage, into the log and the metrics
proc report_vt {label {metrics {}}} {
  set counts [vt_counts]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set leakage [cell_leakage_mw]
  puts [format "threshold budget, %s: SLVT %d (%.1f%%), LVT %d, RVT %d; leakage %.4f mW at the slow corner" \
    $label [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}] [dict get $counts L] \
    [dict get $counts R] $leakage]
  if {$metrics ne ""} {
    puts $metrics "slvt_cells [dict get $counts SL]"
    puts $metrics "lvt_cells [dict get $counts L]"
    puts $metrics "leakage_slow_mw [format %.4f $leakage]"
  }
}
