# The spare check on a layout with spare cells: it passes as built, and fails
# when a spare is let go from repair, loses its tie, drives a load, or is
# removed from its cluster

source flow/common.tcl
source flow/spare_cells.tcl
read_db $::env(DATABASE)

set used {}
if {[info exists ::env(SPARES_USED)]} {
  foreach line [split [read [open $::env(SPARES_USED)]] \n] {
    if {$line ne ""} {
      lappend used [lindex $line 0]
    }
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
  puts "MISSED clean: the check failed on the layout as built: $message"
  incr missed
} else {
  puts "clean: the spare check passed with [llength $used] spares in use"
}

# two free gates of one cluster with an input pin each
set free {}
foreach inst [[block] getInsts] {
  if {![is_spare $inst] || [$inst getName] in $used} continue
  set master [$inst getMaster]
  if {[llength [spare_pins $master INPUT]] == 0} continue
  if {[llength $free] && [spare_cluster_of $inst] ne [spare_cluster_of [lindex $free 0]]} continue
  lappend free $inst
  if {[llength $free] == 2} break
}
if {[llength $free] < 2} {
  puts "MISSED setup: fewer than two free spare gates in one cluster"
  exit 1
}
lassign $free first second
set first_name [$first getName]
set cluster [spare_cluster_of $first]

# let go from repair
$first setDoNotTouch 0
expect_fault "a free spare let go" "$first_name: not held from repair\$" $used
$first setDoNotTouch 1

# off its tie
set input_pin [lindex [spare_pins [$first getMaster] INPUT] 0]
set input [$first findITerm $input_pin]
set tie [$input getNet]
$tie setDoNotTouch 0
$first setDoNotTouch 0
$input disconnect
$first setDoNotTouch 1
expect_fault "a free spare off its tie" "$first_name/$input_pin: not on a tie of cluster $cluster\$" $used

# driving a load: the first gate's input now hangs on the second gate's output
set output_pin [lindex [spare_pins [$second getMaster] OUTPUT] 0]
set output [$second findITerm $output_pin]
set old_output [$output getNet]
set load_net [odb::dbNet_create [block] spare_check_bad_load]
$second setDoNotTouch 0
$first setDoNotTouch 0
$output disconnect
$output connect $load_net
$input connect $load_net
$second setDoNotTouch 1
$first setDoNotTouch 1
expect_fault "a free spare driving a load" "[$second getName]/$output_pin: output drives spare_check_bad_load\$" $used

# back as built
$second setDoNotTouch 0
$first setDoNotTouch 0
$output disconnect
$input disconnect
if {$old_output ne "NULL"} {
  $output connect $old_output
}
$input connect $tie
$second setDoNotTouch 1
$first setDoNotTouch 1
$tie setDoNotTouch 1
odb::dbNet_destroy $load_net
if {[catch {require_spare_cells $used} message]} {
  puts "MISSED restore: the layout as built no longer passes: $message"
  incr missed
}

# one gate fewer in its cluster
$second setDoNotTouch 0
foreach term [$second getITerms] {
  set net [$term getNet]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    $term disconnect
    if {$net ne $old_output} {
      $net setDoNotTouch 1
    }
  }
}
odb::dbInst_destroy $second
expect_fault "a spare removed" "cluster $cluster holds " $used

# a whole cluster fewer
set count [llength [dict keys [spare_clusters_placed]]]
foreach inst [[block] getInsts] {
  if {![is_spare $inst] || [spare_cluster_of $inst] ne $cluster} continue
  $inst setDoNotTouch 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
      $term disconnect
    }
  }
  odb::dbInst_destroy $inst
}
expect_fault "a cluster removed" "[expr {$count - 1}] spare clusters, $::spare_clusters expected" $used

if {$missed} {
  puts "$missed planted faults missed"
} else {
  puts "every planted fault was caught"
}
