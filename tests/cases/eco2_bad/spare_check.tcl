# The spare check on ECO 2's final database: it passes with the stage's list
# of spares in use, and fails when the list leaves one out or when a spare
# outside it is let go or loses its tie

source flow/common.tcl
source flow/spare_cells.tcl
read_db $::env(DATABASE)

set used {}
foreach line [split [read [open $::env(SPARES_USED)]] \n] {
  if {$line ne ""} {
    lappend used [lindex $line 0]
  }
}
set missed 0
proc expect_fault {name pattern used} {
  if {![catch {require_spare_cells $used} message]} {
    puts "MISSED $name: the spare check passed"
    incr ::missed
  } elseif {![regexp -line $pattern $message]} {
    puts "MISSED $name: failed, but not as expected: [lindex [split $message \n] 0]"
    incr ::missed
  } else {
    puts "caught $name: [lindex [regexp -line -inline $pattern $message] 0]"
  }
}

if {[catch {require_spare_cells $used} message]} {
  puts "MISSED clean: the check failed on the stage's own list: $message"
  incr missed
} else {
  puts "clean: the spare check passed with [llength $used] spares in use"
}

set left_out [lindex $used 0]
expect_fault "a used spare left off the list" "$left_out/\\S+: output drives \\S+" [lrange $used 1 end]

set free [[block] findInst spare_8_3]
$free setDoNotTouch 0
expect_fault "a spare outside the list let go" {spare_8_3: not held from repair$} $used
$free setDoNotTouch 1

set input [$free findITerm A]
set tie [$input getNet]
$tie setDoNotTouch 0
$free setDoNotTouch 0
$input disconnect
$free setDoNotTouch 1
expect_fault "a spare outside the list off its tie" {spare_8_3/A: not on a tie of cluster 8$} $used
$free setDoNotTouch 0
$input connect $tie
$free setDoNotTouch 1
$tie setDoNotTouch 1

if {$missed} {
  puts "$missed planted faults missed"
} else {
  puts "every planted fault was caught"
}
