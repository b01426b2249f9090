# Forms of a port budget that the repair sessions' wrapper must refuse, on a routed layout

source flow/common.tcl
source flow/analysis.tcl

read_corners
read_db $::env(DATABASE)
set_layout_wire_values
read_modes_after_tree
set_mode func_fast

# a clk register's clock pin and a cfg_clk register's
proc register_clock_pin {clock} {
  foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins] {
    if {[string match */CLK [get_full_name $pin]]} {
      return $pin
    }
  }
  error "no register clock pin of $clock"
}
set clk_pin [register_clock_pin clk]
set cfg_pin [register_clock_pin cfg_clk]
set data_pin [get_pins [string map {/CLK /QN} [get_full_name $clk_pin]]]
set port [get_ports rst_n]

# a good form passes and sets the delay
set_input_delay -clock clk -reference_pin $clk_pin -min 0 $port
puts "clean: a -min budget with a reference pin was set"

set missed {}
proc expect_fault {name guard command} {
  if {![catch {uplevel #0 $command} message]} {
    puts "MISSED $name: the wrapper passed"
    lappend ::missed $name
    return
  }
  if {[regexp -- $guard $message]} {
    puts "caught $name: $message"
  } else {
    puts "MISSED $name: stopped on another fault: $message"
    lappend ::missed $name
  }
}

expect_fault "falling clock edge" {-clock_fall with -reference_pin} \
  {set_input_delay -clock clk -clock_fall -reference_pin $clk_pin -max 400 $port}
expect_fault "latency included" {-network_latency_included with -reference_pin} \
  {set_output_delay -clock clk -network_latency_included -reference_pin $clk_pin -max 400 [get_ports irq]}
expect_fault "no clock" {-reference_pin without -clock} {set_input_delay -reference_pin $clk_pin -max 400 $port}
expect_fault "no arrival of the clock" {no rising clk arrival} \
  {set_input_delay -clock clk -reference_pin $cfg_pin -max 400 $port}
expect_fault "data pin" {is no clock pin} {set_input_delay -clock clk -reference_pin $data_pin -max 400 $port}
expect_fault "several pins" {one reference pin expected} \
  {set_input_delay -clock clk -reference_pin [list $clk_pin $data_pin] -max 400 $port}
expect_fault "unknown option" {not understood} {set_input_delay -clock clk -reference_pin $clk_pin -level 3 400 $port}
expect_fault "both sides" {-max and -min together} \
  {set_input_delay -clock clk -reference_pin $clk_pin -max -min 400 $port}

if {[llength $missed]} {
  puts "missed: $missed"
} else {
  puts "every bad form was refused"
}
