# Parasitics of a routed layout, for the timing of the stages after routing and the hand-off views

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT)

# The via resistances come with the kit's wire values, which are written in the
# units of its libraries. Without them the vias would have no resistance.
read_liberty [lindex $::env(CELL_LIBS) 0]
source $::env(PLATFORM)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(SPEF)
