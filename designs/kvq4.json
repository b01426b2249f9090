{
 "top": "kvq",
 "files": [
  "rtl/kvq_pkg.sv",
  "rtl/kvq.sv",
  "rtl/kvq_attn_port.sv",
  "rtl/kvq_axi_writer.sv",
  "rtl/kvq_axil_port.sv",
  "rtl/kvq_clock_gate.sv",
  "rtl/kvq_cpl_queue.sv",
  "rtl/kvq_divider.sv",
  "rtl/kvq_divider_step.sv",
  "rtl/kvq_flush.sv",
  "rtl/kvq_flush_port.sv",
  "rtl/kvq_free_list.sv",
  "rtl/kvq_gated_register.sv",
  "rtl/kvq_ingest.sv",
  "rtl/kvq_lane.sv",
  "rtl/kvq_packer.sv",
  "rtl/kvq_page_writer.sv",
  "rtl/kvq_regs.sv",
  "rtl/kvq_sram_256x128.sv",
  "rtl/kvq_sram_256x256.sv",
  "rtl/kvq_sram_64x256.sv",
  "rtl/kvq_staging_ring.sv",
  "rtl/kvq_stats.sv",
  "rtl/kvq_sub_align.sv",
  "rtl/kvq_sub_round.sv",
  "rtl/kvq_window.sv",
  "rtl/kvq_window_arbiter.sv",
  "rtl/kvq_write_queue.sv"
 ],
 "inc": [],
 "defines": {
  "KVQ_LANES": "4"
 },
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "cfg_clk",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "kvq_tb",
  "files": [
   "tb/kvq_tb_pkg.sv",
   "tb/kvq_tb_stream.sv",
   "tb/kvq_tb_attn.sv",
   "tb/kvq_tb_noc.sv",
   "tb/kvq_tb_cpl.sv",
   "tb/kvq_tb_axil.sv",
   "tb/kvq_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 10,
  "plusargs": [
   "+test=workload",
   "+test=attn_only",
   "+test=idle",
   "+test=rst_core",
   "+test=rst_cfg",
   "+test=freelist",
   "+test=noc",
   "+test=framing",
   "+test=special",
   "+test=attn_every",
   "+test=free_low"
  ],
  "defines": {
   "KVQ_LANES": "4"
  }
 },
 "spec": "doc/spec.rst",
 "model": "model/kvq_model.py",
 "macros": [
  "fakeram7_256x256",
  "fakeram_256x128",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/kvq_func.sdc"
  ]
 },
 "goal": {
  "figure": "ingest_permille",
  "claimed": 500
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}