# Scan shift mode, in ps and fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros come with a typical view only, so they get twice the margin of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set register_side [at_mean_arrival cfg_clk]

# scan control and chains
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 2500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports on clk
set clk_inputs [get_ports {rst_n kv_tvalid kv_tdata[*] kv_tlast attn_req_valid attn_req_addr[*]
  m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp[*] cpl_ready}]
set clk_outputs [get_ports {kv_tready attn_req_ready attn_rsp_valid attn_rsp_data[*] attn_win_*
  m_axi_awvalid m_axi_awaddr[*] m_axi_awlen[*] m_axi_awsize[*] m_axi_awburst[*] m_axi_wvalid m_axi_wdata[*]
  m_axi_wstrb[*] m_axi_wlast m_axi_bready cpl_valid cpl_data[*] irq}]
set_input_delay {*}$outside -max 2500 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 2500 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# functional ports on cfg_clk
set register_inputs [get_ports {cfg_rst_n s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*]
  s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
  s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$register_side -max 2500 $register_inputs
set_input_delay {*}$register_side -min 0 $register_inputs
set_output_delay {*}$register_side -max 2500 $register_outputs
set_output_delay {*}$register_side -min 0 $register_outputs
