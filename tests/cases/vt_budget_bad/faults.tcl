# The threshold budget on the clock-tree stage's layout, with every SLVT cell
# taken as added by the stage's repair: under a cap 0.02 mW below the layout's
# leakage it must take cells back, those with the most slack first, until the
# cap holds; under a cap that no taking back reaches it must stop the stage.

source flow/common.tcl
source flow/analysis.tcl
source flow/vt_budget.tcl
read_corners
read_db $::env(DATABASE)
read_modes_after_tree
set_layout_wire_values
estimate_parasitics -placement

set missed 0
set before {}
foreach inst [[block] getInsts] {
  if {[is_standard_cell $inst] && [is_slvt [[$inst getMaster] getName]]} {
    dict set before [$inst getName] [vt_twin [[$inst getMaster] getName] L]
  }
}
set start [cell_leakage_mw]
set slvt_start [dict get [vt_counts] SL]
puts [format "clean: leakage %.4f mW, %d SLVT cells taken as added by the repair" $start $slvt_start]

# a cap 0.02 mW below the leakage
set ::leakage_target_mw [expr {$start - 0.02 + [dict get $::leakage_reserve_mw cts]}]
lassign [hold_leakage_cap cts $before] leakage cap reverted
set slvt_left [dict get [vt_counts] SL]
if {$reverted == 0 || $leakage > $cap || $slvt_left != $slvt_start - $reverted} {
  puts [format "MISSED cap: %.4f mW against a cap of %.4f mW after %d cells taken back" $leakage $cap $reverted]
  incr missed
} else {
  puts [format "caught cap: %d cells taken back, leakage %.4f mW under the cap of %.4f mW" $reverted $leakage $cap]
}

# slack of the cells taken back and of those kept, read after the change,
# for the log; cells held by dont_touch are never taken back
set_mode func_slow
set back_least 1e9
set kept_most -1e9
foreach {name master} $before {
  set inst [[block] findInst $name]
  if {[$inst isDoNotTouch]} continue
  set slack [cell_slack $inst]
  if {[is_slvt [[$inst getMaster] getName]]} {
    set kept_most [expr {max($kept_most, $slack)}]
  } else {
    set back_least [expr {min($back_least, $slack)}]
  }
}
puts [format "order: least slack among the cells taken back %.1f ps, most among those kept %.1f ps" $back_least $kept_most]

# a cap that no taking back reaches
set ::leakage_target_mw [expr {0.05 + [dict get $::leakage_reserve_mw cts]}]
if {[catch {hold_leakage_cap cts $before} message]} {
  if {[string match "*with every new SLVT cell taken back*" $message]} {
    puts "caught unreachable cap: $message"
  } else {
    puts "MISSED unreachable cap: stopped, but not as expected: $message"
    incr missed
  }
} else {
  puts "MISSED unreachable cap: the budget passed a cap of 0.05 mW"
  incr missed
}

if {$missed == 0} {
  puts "every planted fault was caught"
}
