# Picture of the routed block

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT)

save_image -width $::env(PICTURE_WIDTH) [file normalize $::env(PICTURE)]
