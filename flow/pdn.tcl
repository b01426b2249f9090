# Power grid of kvq

source [file join [file dirname [info script]] common.tcl]

read_db $::env(DATABASE)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins $highest_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset] -extend_to_core_ring
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's rules want 45 nm between V6 cuts, which the default via arrays miss.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# macro grid
# M5 straps across each SRAM join its horizontal M4 supply pins to the M6 straps above.
define_pdn_grid -macro -name macros -cells [lsort -unique [lmap {slot master pattern orientation x y} $macros {set master}]] \
  -voltage_domains CORE -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo]
add_pdn_stripe -grid macros -layer M5 -width [dict get $macro_strap_m5 width] \
  -spacing [dict get $macro_strap_m5 spacing] -pitch [dict get $macro_strap_m5 pitch] \
  -offset [dict get $macro_strap_m5 offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage pdn
