rtl/kvq_pkg.sv
rtl/kvq.sv
rtl/kvq_attn_port.sv
rtl/kvq_axi_writer.sv
rtl/kvq_axil_port.sv
rtl/kvq_clock_gate.sv
rtl/kvq_cpl_queue.sv
rtl/kvq_divider.sv
rtl/kvq_divider_step.sv
rtl/kvq_flush.sv
rtl/kvq_flush_port.sv
rtl/kvq_free_list.sv
rtl/kvq_gated_register.sv
rtl/kvq_ingest.sv
rtl/kvq_lane.sv
rtl/kvq_packer.sv
rtl/kvq_page_writer.sv
rtl/kvq_regs.sv
rtl/kvq_sram_256x128.sv
rtl/kvq_sram_256x256.sv
rtl/kvq_sram_64x256.sv
rtl/kvq_staging_ring.sv
rtl/kvq_stats.sv
rtl/kvq_sub_align.sv
rtl/kvq_sub_round.sv
rtl/kvq_window.sv
rtl/kvq_window_arbiter.sv
rtl/kvq_write_queue.sv
sim/ICGx4_ASAP7_75t_R.sv
sim/fakeram7_256x256.sv
sim/fakeram7_64x256.sv
sim/fakeram_256x128.sv
tb/kvq_tb_pkg.sv
tb/kvq_tb_stream.sv
tb/kvq_tb_attn.sv
tb/kvq_tb_noc.sv
tb/kvq_tb_cpl.sv
tb/kvq_tb_axil.sv
tb/kvq_tb.sv
