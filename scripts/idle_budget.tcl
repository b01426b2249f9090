# Power of one activity window by group and by instance, read by scripts/idle_budget

foreach library $::env(BUDGET_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(BUDGET_NETLIST)
link_design $::env(BUDGET_TOP)
read_sdc $::env(BUDGET_SDC)
read_spef $::env(BUDGET_SPEF)
read_vcd -scope $::env(BUDGET_SCOPE) $::env(BUDGET_VCD)

# groups, as scripts/power reads them
report_power -digits 9

# every instance, for the budget by unit and along the clock trees
report_power -instances [get_cells *] -format json -digits 9 > $::env(BUDGET_INSTANCES)

# the clocks' own periods, to tell a window that ran at another clock
foreach clock [all_clocks] {
  puts "BUDGET clock [get_name $clock] [get_property $clock period]"
}
puts "BUDGET done"
