# Where the power report took each pin's activity from, sourced after report_power

# The annotation report counts the pins that the trace names, not the pins whose
# activity the report used, so we count the origin of each pin's activity.
array set origins {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "internal"} {
    continue
  }
  incr origins([lindex [get_property $pin activity] 2])
}
foreach origin [lsort [array names origins]] {
  puts "ACTIVITY pins $origin $origins($origin)"
}

# SRAM outputs and the inputs on their nets, which must toggle alike
array set sram_outputs {}
array set sram_loads {}
set unequal 0
set macros [get_cells -quiet -filter "ref_name =~ fakeram*"]
foreach pin [get_pins -quiet -of_objects $macros -filter "direction == output"] {
  lassign [get_property $pin activity] density duty origin
  incr sram_outputs($origin)
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set differs 0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    lassign [get_property $load activity] load_density load_duty load_origin
    incr sram_loads($load_origin)
    if {abs($load_density - $density) > 1e-3 * $density + 1.0 || abs($load_duty - $duty) > 1e-3} {
      set differs 1
    }
  }
  incr unequal $differs
}
puts "ACTIVITY sram_macros [llength $macros]"
puts "ACTIVITY sram_unequal $unequal"
foreach origin [lsort [array names sram_outputs]] {
  puts "ACTIVITY sram_outputs $origin $sram_outputs($origin)"
}
foreach origin [lsort [array names sram_loads]] {
  puts "ACTIVITY sram_loads $origin $sram_loads($origin)"
}
