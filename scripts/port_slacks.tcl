# Setup and hold slack through each port of a routed layout at one corner, read
# as the timing step reads it, for comparison with the hand-off views
# (scripts/views_check). Inputs: LAYOUT, SPEF, FUNC_SDC, PORT_CORNER (slow or
# fast) and the build's libraries and LEFs.
set corner $::env(PORT_CORNER)
set libraries [dict get [dict create slow $::env(CELL_LIBS) fast $::env(FAST_CELL_LIBS)] $corner]
suppress_message STA 1212
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
foreach port [get_ports *] {
  set name [get_full_name $port]
  puts "PORT $name [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
}
