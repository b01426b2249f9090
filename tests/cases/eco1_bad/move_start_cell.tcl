# Bad input of the ECO stage's own count: the real patch, and one start cell
# next to the new logic moved 20 um before legalization. The stage must
# stop before routing with one moved cell.
source $::env(ECO_REAL_PATCH)

rename detailed_placement legalize_new_cells
proc detailed_placement {args} {
  set victim [[block] findInst u_regs.irq\$_SDFF_PP0_]
  if {![info exists ::moved_once]} {
    set ::moved_once 1
    lassign [$victim getLocation] x y
    $victim setPlacementStatus PLACED
    $victim setLocation [expr {$x + 20000}] $y
  }
  legalize_new_cells {*}$args
}
