# Close view of ECO 2's gates: the register unit's spare cluster and its taps

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT)

# the used spares and the cells they join, 4 um around
set boxes {}
foreach line [split [read [open $::env(SPARES_USED)]] \n] {
  if {$line eq ""} continue
  set inst [[ord::get_db_block] findInst [lindex $line 0]]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match spare_* [$net getName]]} continue
    foreach other [$net getITerms] {
      lappend boxes [[$other getInst] getBBox]
    }
  }
}
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set margin [expr {4 * $unit}]
set x0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin) / double($unit)}]
set y0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin) / double($unit)}]
set x1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin) / double($unit)}]
set y1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin) / double($unit)}]
puts "ECO 2 area: $x0 $y0 $x1 $y1 um"
save_image -area [list $x0 $y0 $x1 $y1] -width $::env(PICTURE_WIDTH) [file normalize $::env(PICTURE)]
