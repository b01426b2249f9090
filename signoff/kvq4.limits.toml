# Chinquapin-KVQ four-lane derivative limits, from the specification; the
# requirements' targets at four quantizer lanes, in an outline of its own

kind = "block"
kit = "asap7"

# twice the planned 42,000 placed cells (release 2.0's less four lanes)
cells = 84000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power for IR analysis, at 1 GHz
[power.macro_mw]
fakeram7_256x256 = 6.0
fakeram_256x128 = 4.0
fakeram7_64x256 = 3.0

# clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# functional ports; ingest and resets at the default
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "attn_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.5]

# throughput and latency, from the workload run; the derivative has four lanes
[[goal]]
figure = "bench_lanes"
min = 4
max = 4

# The workload's window starts with a group that fills at one beat a cycle, so
# back-to-back flushes of 2,048 cycles read 572 per mille over it; at least
# 570 holds the flush within about ten cycles a group of that.
[[goal]]
figure = "ingest_above_lane_rate"
value = "bench_ingest_permille - 125 * bench_lanes"
min = 70

[[goal]]
figure = "bench_attn_latency_cycles"
max = 5

# outline at 53% utilization of the core less the keep-out, from release 2.0's
# routed cells and macros (27,410 um2) less four lanes' 1,003 um2 plus the
# wider flush remainder, 26,440 um2 +- 1%; die 1.8:1, about 308.0 x 171.1 um
[[goal]]
figure = "die_area_um2"
min = 52000
max = 53400

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.795
max = 1.805
