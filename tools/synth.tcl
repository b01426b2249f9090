# Synthesis of kvq with gatesyn; paths and lists come from tools.mk through the environment

set_thread_count $::env(THREADS)

# libraries, macros last
foreach lib $::env(CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# registers as written
# Each register stores its source's value, never the complement, so that the
# equivalence check can pair registers by the values they store.
set_design_rules -same_polarity
# The sign-off structure check pairs registers by name, so constant and equal
# registers stay too.
set_register_policy keep
set_keep_registers

# Units stay apart in name only: cells are grouped under their module after
# optimisation across its borders, so that cells can be counted per unit.
set_keep_hierarchy -all -across

# sources
# the part's defines, such as the lane count of the four-lane part
set defines {}
foreach define $::env(DEFINES) {
  lappend defines -define $define
}
read_rtl -top $::env(TOP) {*}$defines {*}$::env(RTL_FILES)
link_design $::env(TOP)

# constraints
read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SDC)

# instantiated clock gates stay, also those that are always enabled
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx4_ASAP7_75t_R"]

# build
synthesize -effort high -stages $::env(STAGES)
write_netlist -flat -paths $::env(NETLIST)

# reports
report_wns
report_tns
report_checks -path_count 20 -format end
report_checks -path_count 5
report_cell_usage -flat
report_design_area
