# Leakage of one netlist at one corner, read by scripts/leakage

foreach library $::env(LEAKAGE_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(LEAKAGE_NETLIST)
link_design $::env(LEAKAGE_TOP)

# The timer links an unknown cell as a black box with a warning and gives it no
# power, so every leaf without a Liberty cell is listed for the script to refuse.
set leaves 0
set srams {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} {
    continue
  }
  incr leaves
  set master [get_property $instance ref_name]
  if {[get_property $instance liberty_cell] eq "NULL"} {
    puts "LEAKAGE unlinked [get_full_name $instance] $master"
  } elseif {[string match fakeram* $master]} {
    lappend srams $instance
    puts "LEAKAGE sram [get_full_name $instance] $master"
  }
}
puts "LEAKAGE instances $leaves"

# instances given apart, listed for the script to sum from the instance report
set apart {}
if {$::env(LEAKAGE_APART) ne ""} {
  set apart [get_cells $::env(LEAKAGE_APART)]
  foreach instance $apart {
    puts "LEAKAGE apart [get_full_name $instance]"
  }
}

report_power -digits 6
if {[llength $srams] + [llength $apart] > 0} {
  report_power -instances [concat $srams $apart] -digits 6
}
puts "LEAKAGE done"
