# Picture of the placed block

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT)

# cells, macros and blockages without the wiring
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
  lappend options -display_option [list Layers/$layer false]
}
save_image {*}$options -resolution 0.2 [file normalize $::env(PICTURE)]
