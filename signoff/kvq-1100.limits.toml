# Chinquapin-KVQ 1.1 GHz speed grade limits, from the specification; the
# requirements' targets with the core clock at 1.1 GHz and every port budget
# at the same share of its clock period as at 1.0 GHz

kind = "block"
kit = "asap7"

# planned size 47,000 cells; this is the ceiling
cells = 94000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power for IR analysis, the 1 GHz estimates scaled to 1.1 GHz
[power.macro_mw]
fakeram7_256x256 = 6.6
fakeram_256x128 = 4.4
fakeram7_64x256 = 3.3

# clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# functional ports; ingest and resets at the default, 40% of the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "attn_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.819]
output_ns = [0.0, 0.819]

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.455]

# throughput and latency, from the workload run
[[goal]]
figure = "bench_lanes"
min = 4
max = 8

[[goal]]
figure = "ingest_above_lane_rate"
value = "bench_ingest_permille - 125 * bench_lanes"
min = 0

[[goal]]
figure = "bench_attn_latency_cycles"
max = 5

# the 1.0 GHz grade's outline: 314.44 x 174.69 um, 1.8:1
[[goal]]
figure = "die_area_um2"
min = 54800
max = 55060

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.795
max = 1.805
