# Layout settings shared by both parts, by stage; lengths in um. Each part's
# outline, pin table, macro places and budgets stand in flow/designs.

# kit
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set signal_layers M2-M7
set clock_layers M4-M7
set lowest_layer M1
set highest_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# keep-out at the northeast corner, a placement and an M1-M4 routing blockage
set keepout_width 30
set keepout_height 30
set keepout_layers {M1 M2 M3 M4}
# The keep-out's M1-M4 blockage reaches the die edge, 32.16 um from the
# corner, so a pin must end at least 0.1 um short of that.
set pin_corner_clearance 32.26

# pins by side, to which the floorplan check holds the pin table
set pin_sides {
  west {kv_*}
  north {attn_* rst_n}
  south {m_axi_*}
  east {clk cfg_clk cfg_rst_n s_axil_* cpl_* irq scan_*}
}

# macros: slot, master, instance pattern, orientation, core x and y of the lower
# left; x on the site grid and y on 2.16, where rows and M4 tracks meet, so that
# the macro pins sit on tracks
set macro_halo 2
set macro_grid_halo 1
set macro_y_grid 2.16
set macro_orientations {R0 MY}

# scan
set scan_chains 16
set scan_flops {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set lockup_latch DLLx1_ASAP7_75t_R
# scan_in[2] to scan_in[9] lie on the east edge by the register unit, where
# one of their chains takes the cfg_clk flops.
set scan_register_chains {2 3 4 5 6 7 8 9}
# End flops are taken within this distance (x plus y, um) of their port. The
# southeast corner, between the staging SRAM and the east edge, holds 20 flops
# within 28 um of its 8 scan_in and 16 scan_out ports. The other 4 of the 24
# end flops there come from 40 to 42 um up the edge, and the next few lie
# within 45 um.
set scan_end_reach 50
set scan_enable_buffer BUFx4f_ASAP7_75t_R
# The trunk's nets reach 24 leaf buffers spread over up to a tenth of the core,
# where a BUFx4f gave 0.44 ns of slew at the slow corner, over the 0.32 ns limit.
set scan_enable_trunk_buffer BUFx12f_ASAP7_75t_R
set scan_enable_fanout 24
# With 24 leaf buffers on a trunk net too, release 2.0's first layout read
# 0.364 ns at the inputs of 9 of them, so the trunk takes 12 a buffer.
set scan_enable_trunk_fanout 12

# power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 4.32 offset 1.0}
set strap_m6 {width 0.288 spacing 0.096 pitch 8.64 offset 1.0}
set strap_m7 {width 0.544 spacing 0.16 pitch 10.8 offset 2.0}
set macro_strap_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 0.5}
set cut_pitch_m6_m7 0.078
set supply_voltage 0.63
set macro_power {fakeram7_256x256 0.006 fakeram_256x128 0.004 fakeram7_64x256 0.003}

# placement
set place_density 0.62
set place_seed 1

# hold margins, on top of the constraints' 8 ps hold uncertainty
# At the clock-tree stage, on estimates that foretell extraction, the slack of
# the endpoints under 15 ps at the fast corner fell by up to 4.0 ps for 99% of
# them (6.4 at most) by routing.
# The last stage's margin covers the reroute after its repair and the stage
# view's optimism against the timing step at the endpoints under 20 ps there,
# input paths included. On release 2.0's layout that optimism is 2.48 ps at
# most (an input path; 0.10 ps on register paths), and the hand-off views,
# written with the timer's settings and read back with the budgets' drivers
# and derates, read every input's hold 0 to 1.8 ps better than the timing
# step. The margin stays at release 1.4's 7.7 ps, which covers both with room
# for the reroute, at 603 hold cells in all.
set hold_margin_tree 4
set hold_margin_routed 7.7

# spare cells
# Gates for later metal-only changes, in clusters placed among each unit's
# cells; every unit gets one cluster and the rest go by cell count. Each gate
# input is tied to the level of least leakage in the slow library's state
# tables: low for INV, NAND, AOI, OAI and XOR, high for BUF and NOR.
# Chip integration's spare table counts 25 clusters (500 gates, 125 ties):
# clusters beyond the units' and those the reach needs go to the free core
# farthest from the others.
set spare_mix {
  INVx2_ASAP7_75t_R   3 low
  BUFx2_ASAP7_75t_R   1 high
  BUFx4f_ASAP7_75t_R  2 high
  NAND2x1_ASAP7_75t_R 4 low
  NOR2x1_ASAP7_75t_R  3 high
  AOI22x1_ASAP7_75t_R 3 low
  OAI22x1_ASAP7_75t_R 2 low
  XOR2x1_ASAP7_75t_R  2 low
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_fanout 10
set spare_row_length 6
set spare_reach 60
