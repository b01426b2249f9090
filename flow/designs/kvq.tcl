# Layout settings of kvq, the eight-lane part; lengths in um

# floorplan: the outline fixed at RTL freeze, die 314.44 x 174.69 um (1.8:1),
# core 5743 sites by 631 rows, 310.12 x 170.37 um
set core_sites 5743
set core_rows 631
set core_margin 2.16
set die_area_range {54800 55060}
set die_aspect_range {1.795 1.805}
set utilization_target 53
set utilization_tolerance 1

# pins, placed from the table in this folder
set pin_table kvq_pins.tsv

# macros: slot, master, instance pattern, orientation, core x and y of the lower
# left; x on the site grid and y on 2.16, where rows and M4 tracks meet, so that
# the macro pins sit on tracks
set macros {
  K0 fakeram7_256x256 {u_window.u_k0.*} MY 0 84.24
  K1 fakeram7_256x256 {u_window.u_k1.*} R0 61.56 84.24
  V0 fakeram7_256x256 {u_window.u_v0.*} MY 96.822 84.24
  V1 fakeram7_256x256 {u_window.u_v1.*} R0 158.436 84.24
  S0 fakeram7_64x256 {u_stats.u_s0.*} MY 16.2 0
  S1 fakeram7_64x256 {u_stats.u_s1.*} R0 69.498 0
  P0 fakeram_256x128 {u_page_writer.u_staging.g_macro?0?.*} MY 223.56 0
  P1 fakeram_256x128 {u_page_writer.u_staging.g_macro?1?.*} R0 258.336 0
  P2 fakeram_256x128 {u_page_writer.u_staging.g_macro?2?.*} MY 275.184 0
}

# threshold budget (SG4 of the design review)
# The 1.1 GHz grade's slow-corner standard-cell leakage target is 0.623 mW,
# twice release 1.4's; the requirements' 32% of SLVT cells stays their bound,
# but at 0.025 to 0.028 mW a point of SLVT the leakage binds first. Each stage
# that repairs setup may spend up to the target less the reserve named here,
# which the stages after it still add: the clock tree's buffers and its repair
# after placement, the routed stage's repair and hold cells after the tree.
set leakage_target_mw 0.623
set leakage_reserve_mw {place 0.15 cts 0.03 final 0.01}

# spare cells: 25 clusters of 20 gates and 5 ties, about 1% of the placed cells
set spare_unit_clusters 16
set spare_clusters 25
