include = "signoff/kvq.limits.toml"
design = "design.json"

# cfg_clk is clk divided by two at the root, every rising edge shared
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/kvq/synth/kvq.v"
def = "build/kvq/final/kvq.def"
gds = "build/kvq/final/kvq.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/kvq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvq_shift.sdc"]

# macro models: the kit's views OR their writes, ours replace whole words
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[allow]]
what = "constant_output"
names = ["m_axi_awsize*", "m_axi_awburst*", "m_axi_wstrb*"]
reason = "AXI4 fields that are fixed for full 16-byte INCR beats"

[power]
workload = "test=workload"
