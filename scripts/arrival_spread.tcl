# Arrival windows at the inputs of every logic cell at the typical corner, read by scripts/glitch_power --arrivals

foreach library $::env(ARRIVAL_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(ARRIVAL_NETLIST)
link_design $::env(ARRIVAL_TOP)
read_sdc $::env(ARRIVAL_SDC)
unset_timing_derate
read_spef $::env(ARRIVAL_SPEF)
set_propagated_clock [all_clocks]
report_checks -path_delay max -format end

set out [open $::env(ARRIVAL_OUT) w]
foreach instance [get_cells *] {
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    set values {}
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
      lappend values [get_property $pin $property]
    }
    puts $out "[get_full_name $pin] [join $values { }]"
  }
}
close $out
puts "ARRIVAL done"
