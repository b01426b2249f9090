# Faults that the placement checks must catch, planted in the placed layout

source flow/common.tcl
source flow/checks.tcl
source flow/spare_cells.tcl

read_libraries
read_db $::env(DATABASE)

set missed {}
proc expect_fault {name script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "caught $name: [lindex [split $message \n] 0]"
  } else {
    puts "MISSED $name"
    lappend ::missed $name
  }
}

# an unconstrained endpoint, then a constraint that matches nothing; read in
# this order, since a later file only adds to the constraints of an earlier one
expect_fault "unconstrained endpoint" {
  read_constraints $::env(UNCONSTRAINED_SDC)
  require_constrained
}
expect_fault "unmatched constraint" {read_constraints $::env(UNMATCHED_SDC)}

# an unconnected supply pin
set inst [lindex [[block] getInsts] 100]
set supply [[$inst findITerm VDD] getNet]
[$inst findITerm VDD] disconnect
expect_fault "unconnected supply" {require_supplies}
[$inst findITerm VDD] connect $supply

# a macro moved onto its neighbour, then one turned
set staging [find_macro fakeram_256x128 {u_page_writer.u_staging.g_macro?2?.*}]
$staging setPlacementStatus PLACED
lassign [$staging getLocation] x y
$staging setLocation [expr {$x - [microns 2]}] $y
expect_fault "overlapping macro" {require_legal_macros}
$staging setLocation $x $y
$staging setPlacementStatus FIRM
set window [find_macro fakeram7_256x256 {u_window.u_k0.*}]
$window setPlacementStatus PLACED
$window setOrient R90
expect_fault "turned macro" {require_legal_macros}

# a spare gate let go for repair, then one with an input off its tie, then one
# whose output drives its cluster's tie net; both held again after each edit,
# since the database refuses to change the pins of a held cell or net
set spare [[block] findInst spare_0_0]
set input [$spare findITerm [lindex [spare_pins [$spare getMaster] INPUT] 0]]
set output [$spare findITerm [lindex [spare_pins [$spare getMaster] OUTPUT] 0]]
set tie_net [$input getNet]
proc hold_spare {held} {
  $::spare setDoNotTouch $held
  $::tie_net setDoNotTouch $held
}
$spare setDoNotTouch 0
expect_fault "spare not held" {require_spare_cells}
hold_spare 0
$input disconnect
hold_spare 1
expect_fault "spare input untied" {require_spare_cells}
hold_spare 0
$input connect $tie_net
$output connect $tie_net
hold_spare 1
expect_fault "spare output loaded" {require_spare_cells}
hold_spare 0
$output disconnect
hold_spare 1
require_spare_cells

if {[llength $missed]} {
  error "faults not caught: [join $missed {, }]"
}
puts "every planted fault was caught"
