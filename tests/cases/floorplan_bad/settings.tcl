# Settings of a small layout with planted faults, for the floorplan check

# kit
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set signal_layers M2-M9
set clock_layers M4-M7
set lowest_layer M1
set highest_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# floorplan: 54 x 54 core
set core_sites 1000
set core_rows 200
set core_margin 2.16
set die_area_range {54800 55060}
set die_aspect_range {1.795 1.805}
set utilization_target 54
set utilization_tolerance 1

# keep-out
set keepout_width 10
set keepout_height 10
set keepout_layers {M1 M2 M3 M4}
set pin_corner_clearance 10

# pins by side
set pin_sides {
  west {kv_*}
  east {clk scan_*}
}

# one macro, mirrored in the settings but turned in the layout
set macros {
  S0 fakeram7_64x256 {u_stats.u_s0.*} MY 1.84 1.84
}
set macro_orientations {R0 MY}

# scan
set scan_chains 2
set scan_in_port scan_in
set scan_out_port scan_out
