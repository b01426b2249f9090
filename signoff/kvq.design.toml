# The design's part of the sign-off configuration, shared by both grades'
# configurations; modes and the power workload follow the grade's clock and
# stand in each configuration

# cfg_clk is clk divided by two at the root, every rising edge shared
related_clocks = [["clk", "cfg_clk"]]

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
names = ["m_axi_awsize*", "m_axi_awburst*", "m_axi_wstrb*", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]", "m_axi_awaddr[6]", "m_axi_awaddr[7]", "m_axi_awlen[0]", "m_axi_awlen[1]", "m_axi_awlen[2]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]", "cpl_data[51]", "cpl_data[52]", "cpl_data[53]", "cpl_data[54]", "cpl_data[55]", "cpl_data[56]", "cpl_data[57]", "cpl_data[58]", "cpl_data[59]", "cpl_data[60]", "cpl_data[61]", "cpl_data[62]", "cpl_data[63]"]
reason = "AXI4 fields fixed by full 16-byte INCR bursts on 256-byte boundaries, 16 or 8 beats long, and the completion record's zero bits"

[[allow]]
what = "unread_input"
names = ["s_axil_wstrb*"]
reason = "every register write writes the whole register, as the interface specifies"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from cfg_clk flops to clk flops"
