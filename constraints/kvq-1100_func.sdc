# Functional mode of the 1.1 GHz grade, in ps and fF; arranged as the 1.0 GHz
# grade's constraints, each port budget the same share of its clock period,
# rounded up

# clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name cfg_clk -period 1818 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan off
# scan_en is low in functional use: the scan flops load their data input and each
# clock gate follows its own enable, so shift paths would only hide real ones.
set_case_analysis 0 [get_ports scan_en]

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

# resets
set_input_delay {*}$outside -max 364 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$register_side -max 364 [get_ports cfg_rst_n]
set_input_delay {*}$register_side -min 0 [get_ports cfg_rst_n]

# ingest stream
set ingest_inputs [get_ports {kv_tvalid kv_tdata[*] kv_tlast}]
set_input_delay {*}$outside -max 364 $ingest_inputs
set_input_delay {*}$outside -min 0 $ingest_inputs
set_output_delay {*}$outside -max 364 [get_ports kv_tready]
set_output_delay {*}$outside -min 0 [get_ports kv_tready]

# attention reads and window
set attention_inputs [get_ports {attn_req_valid attn_req_addr[*]}]
set attention_outputs [get_ports {attn_req_ready attn_rsp_valid attn_rsp_data[*] attn_win_*}]
set_input_delay {*}$outside -max 410 $attention_inputs
set_input_delay {*}$outside -min 0 $attention_inputs
set_output_delay {*}$outside -max 410 $attention_outputs
set_output_delay {*}$outside -min 0 $attention_outputs

# AXI4 master
set master_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp[*]}]
set master_outputs [get_ports {m_axi_awvalid m_axi_awaddr[*] m_axi_awlen[*] m_axi_awsize[*] m_axi_awburst[*]
  m_axi_wvalid m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_bready}]
set_input_delay {*}$outside -max 500 $master_inputs
set_input_delay {*}$outside -min 0 $master_inputs
set_output_delay {*}$outside -max 500 $master_outputs
set_output_delay {*}$outside -min 0 $master_outputs

# AXI4-Lite slave on cfg_clk
set register_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
  s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$register_side -max 819 $register_inputs
set_input_delay {*}$register_side -min 0 $register_inputs
set_output_delay {*}$register_side -max 819 $register_outputs
set_output_delay {*}$register_side -min 0 $register_outputs

# completions and interrupt
set_input_delay {*}$outside -max 455 [get_ports cpl_ready]
set_input_delay {*}$outside -min 0 [get_ports cpl_ready]
set_output_delay {*}$outside -max 455 [get_ports {cpl_valid cpl_data[*] irq}]
set_output_delay {*}$outside -min 0 [get_ports {cpl_valid cpl_data[*] irq}]

# scan ports at the default budget
set_input_delay {*}$outside -max 364 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 364 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
