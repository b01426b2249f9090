# Port slacks of the block's timing model in a top that only instantiates it, read by scripts/views_check

read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)
read_liberty $::env(VIEWS_LIBERTY)
if {[info exists ::env(VIEWS_CELL_LIBERTY)] && $::env(VIEWS_CELL_LIBERTY) ne ""} {
  read_liberty $::env(VIEWS_CELL_LIBERTY)
}
read_verilog $::env(VIEWS_WRAPPER)
link_design $::env(VIEWS_WRAPPER_TOP)

# arrival at the block's registers by clock: {early late}
set arrivals {}
foreach {clock early late} $::env(VIEWS_ARRIVALS) {
  dict set arrivals $clock [dict create -min $early -max $late]
}

# The budgets of the block's constraints count from its registers' clock
# arrival. Here the clock reaches the block's pin at time 0, so each input
# delay grows by that arrival and each output delay shrinks by it, the late
# arrival for setup and the early one for hold.
rename set_input_delay block_set_input_delay
rename set_output_delay block_set_output_delay

proc shift_budget {command sign words} {
  foreach refused {-reference_pin -clock_fall -network_latency_included -source_latency_included} {
    if {$refused in $words} {
      error "budget with $refused: $words"
    }
  }
  set at [lsearch -exact $words -clock]
  if {$at < 0} {
    error "budget without a clock: $words"
  }
  set clock [lindex $words $at+1]
  if {![dict exists $::arrivals $clock]} {
    error "no arrival at the registers for clock $clock"
  }
  set sides {}
  foreach side {-max -min} {
    if {$side in $words} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {-max -min}
  }
  set rest [lsearch -all -inline -not -regexp $words {^-(max|min)$}]
  set delay [lindex $rest end-1]
  foreach side $sides {
    set moved [expr {$delay + $sign * [dict get $::arrivals $clock $side]}]
    $command $side {*}[lreplace $rest end-1 end-1 $moved]
  }
}

proc set_input_delay {args} {
  shift_budget block_set_input_delay 1 $args
}

proc set_output_delay {args} {
  shift_budget block_set_output_delay -1 $args
}

puts "VIEWS constraints begin"
read_sdc $::env(VIEWS_SDC)
puts "VIEWS constraints end"
set_propagated_clock [all_clocks]

# worst setup and hold slack through each port
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    puts "VIEWS clock $name"
    continue
  }
  set direction [get_property $port direction]
  puts "VIEWS port $name $direction [get_property $port slack_max] [get_property $port slack_min]"
}
puts "VIEWS done"
