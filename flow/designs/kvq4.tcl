# Layout settings of kvq4, the four-lane part; lengths in um

# floorplan
# The first routed layout of this part held 26,481 um2 of cells and macros
# (7,983.7 um2 of cells, taps included). At 53% of the core less the
# keep-out that asks for a core of 50,864 um2. With the die at 1.8:1 and the
# core 2.16 um inside it, 619 rows and 5635 sites give a core of
# 304.29 x 167.13 um in a die of 308.61 x 171.45 um.
set core_sites 5635
set core_rows 619
set core_margin 2.16
set die_area_range {52000 53400}
set die_aspect_range {1.795 1.805}
set utilization_target 53
set utilization_tolerance 1

# pins, placed from the table in this folder, which scripts/pin_table.py
# scale writes from the eight-lane part's table
set pin_table kvq4_pins.tsv

# macros
# The arrangement is the eight-lane part's. The window row sits as high as the
# 2.16 grid allows under the lower north edge, and the staging macros keep
# their distance from the east edge, 108 sites further west.
set macros {
  K0 fakeram7_256x256 {u_window.u_k0.*} MY 0 82.08
  K1 fakeram7_256x256 {u_window.u_k1.*} R0 61.56 82.08
  V0 fakeram7_256x256 {u_window.u_v0.*} MY 96.822 82.08
  V1 fakeram7_256x256 {u_window.u_v1.*} R0 158.436 82.08
  S0 fakeram7_64x256 {u_stats.u_s0.*} MY 16.2 0
  S1 fakeram7_64x256 {u_stats.u_s1.*} R0 69.498 0
  P0 fakeram_256x128 {u_page_writer.u_staging.g_macro?0?.*} MY 217.728 0
  P1 fakeram_256x128 {u_page_writer.u_staging.g_macro?1?.*} R0 252.504 0
  P2 fakeram_256x128 {u_page_writer.u_staging.g_macro?2?.*} MY 269.352 0
}

# threshold budget
# The slow-corner standard-cell leakage target is release 1.4's 0.3117 mW. On
# the eight-lane layout the tree stage added 0.051 mW ahead of its repair and
# the last stage under 0.001 mW, so placement keeps 0.06 mW in reserve.
set leakage_target_mw 0.3117
set leakage_reserve_mw {place 0.06 cts 0.01 final 0.005}

# spare cells: 23 clusters of 20 gates and 5 ties, about 1% of the placed cells;
# with 18, 20 and 22, part of the free core lay 87, 66 and 60.1 um (after
# legalisation) from the nearest cluster, beyond the 60 um reach
set spare_unit_clusters 16
set spare_clusters 23
