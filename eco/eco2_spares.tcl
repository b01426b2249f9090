# Spare gates in use and left, by cluster, on ECO 2's final database

source flow/common.tcl
source flow/spare_cells.tcl
read_db $::env(DATABASE)

set used {}
foreach line [split [read [open $::env(SPARES_USED)]] \n] {
  if {$line ne ""} {
    dict set used [lindex $line 0] [lindex $line 1]
  }
}
set gates [lmap {master count level} $spare_mix {set master}]
set table {}
foreach inst [[block] getInsts] {
  if {![is_spare $inst]} continue
  set master [[$inst getMaster] getName]
  if {$master ni $gates} continue
  set cluster [spare_cluster_of $inst]
  set state [expr {[dict exists $used [$inst getName]] ? "used" : "left"}]
  dict update table $cluster entry {
    dict incr entry $state
    if {$state eq "used"} {
      dict lappend entry cells "[$inst getName] [lindex [split $master _] 0] ([dict get $used [$inst getName]])"
    }
  }
}
set handle [open $::env(SPARES_TABLE) w]
puts $handle [format "%-8s %-5s %-5s %s" cluster used left "gates in use"]
set total_used 0
set total_left 0
foreach cluster [lsort -integer [dict keys $table]] {
  set entry [dict get $table $cluster]
  set in_use [expr {[dict exists $entry used] ? [dict get $entry used] : 0}]
  set left [expr {[dict exists $entry left] ? [dict get $entry left] : 0}]
  incr total_used $in_use
  incr total_left $left
  set cells [expr {[dict exists $entry cells] ? [join [dict get $entry cells] ", "] : "-"}]
  puts $handle [format "%-8s %-5s %-5s %s" $cluster $in_use $left $cells]
}
puts $handle [format "%-8s %-5s %-5s" total $total_used $total_left]
close $handle
if {$total_used != [dict size $used]} {
  error "spares: [dict size $used] listed in use, $total_used found"
}
