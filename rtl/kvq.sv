// Chinquapin-KVQ top: ingest, window, statistics, flush, page writer and registers
module kvq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         kv_tvalid,
  output logic         kv_tready,
  input  logic [127:0] kv_tdata,
  input  logic         kv_tlast,

  input  logic         attn_req_valid,
  output logic         attn_req_ready,
  input  logic [9:0]   attn_req_addr,
  output logic         attn_rsp_valid,
  output logic [255:0] attn_rsp_data,
  output logic [1:0]   attn_win_valid,
  output logic [1:0]   attn_win_closed,
  output logic [11:0]  attn_win_tokens,
  output logic [31:0]  attn_win_seq,

  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bresp,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [7:0]   s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [63:0]  cpl_data,
  output logic         irq,

  input  logic         scan_en,
  // The chains are stitched after placement and only then read scan_in.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // ingest to window and statistics
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [4:0]   beat_index;
  logic [4:0]   beat_token;
  logic [1:0]   beat_seq;
  logic         key_pop;
  logic         value_pop;
  logic         sb_valid;
  logic         sb_parity;
  logic [4:0]   sb_token;
  logic [4:0]   sb_beat;
  logic [127:0] sb_data;
  logic         close_valid;
  logic         close_frame_err;
  logic         close_special;

  // window to flush
  logic         cl_valid;
  logic [15:0]  cl_seq;
  logic         cl_frame_err;
  logic         cl_special;
  logic         cl_v_drained;
  logic         cl_k_drained;
  logic         cl_take;
  logic         fr_valid;
  logic         fr_kv;
  logic         fr_slot;
  logic [4:0]   fr_token;
  logic [2:0]   fr_word;
  logic         fr_ready;
  logic         fr_data_valid;
  logic [255:0] fr_data;
  logic         fr_data_next;
  logic         rel_valid;
  logic         rel_kv;
  logic         rel_slot;

  // statistics to flush
  logic         param_read_valid;
  logic         param_read_set;
  logic [5:0]   param_read_word;
  logic         param_read_taken;
  logic         param_data_valid;
  logic [255:0] param_data;
  logic [1:0]   value_low_ready;
  logic [1:0]   value_high_ready;
  logic [7:0]   key_groups_ready;

  // flush to page writer
  logic                         pk_page_free;
  logic                         pk_start;
  logic [15:0]                  pk_seq;
  logic                         pk_code_valid;
  logic [4*kvq_pkg::LANES-1:0]  pk_codes;
  logic [8:0]                   pk_code_beat;
  logic                         pk_param_valid;
  logic [8:0]                   pk_param_beat;
  logic [127:0]                 pk_param_data;
  logic                         pk_end;
  logic                         pk_frame_err;
  logic                         pk_special;

  // registers
  logic         ctrl_enable;
  logic         status_flush_busy;
  logic         status_ingest_stalled;
  logic         ev_frame_err;
  logic [15:0]  group_seq;
  logic         free_post_valid;
  logic [31:0]  free_post_address;
  logic         free_post_refused;
  logic [5:0]   free_count;
  logic         status_cpl_full;
  logic         ev_page_done;
  logic         ev_write_error;
  logic         ev_free_wait;

  // scan chains
  assign scan_out = '0;

  kvq_ingest u_ingest (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .kv_tvalid(kv_tvalid),
    .kv_tready(kv_tready),
    .kv_tdata(kv_tdata),
    .kv_tlast(kv_tlast),
    .ctrl_enable(ctrl_enable),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_index(beat_index),
    .beat_token(beat_token),
    .beat_seq(beat_seq),
    .key_pop(key_pop),
    .value_pop(value_pop),
    .sb_valid(sb_valid),
    .sb_parity(sb_parity),
    .sb_token(sb_token),
    .sb_beat(sb_beat),
    .sb_data(sb_data),
    .close_valid(close_valid),
    .close_frame_err(close_frame_err),
    .close_special(close_special),
    .ev_frame_err(ev_frame_err),
    .status_ingest_stalled(status_ingest_stalled),
    .group_seq(group_seq)
  );

  kvq_window u_window (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_index(beat_index),
    .beat_token(beat_token),
    .beat_seq(beat_seq),
    .key_pop(key_pop),
    .value_pop(value_pop),
    .close_valid(close_valid),
    .close_parity(sb_parity),
    .close_frame_err(close_frame_err),
    .close_special(close_special),
    .group_seq(group_seq),
    .attn_req_valid(attn_req_valid),
    .attn_req_ready(attn_req_ready),
    .attn_req_addr(attn_req_addr),
    .attn_rsp_valid(attn_rsp_valid),
    .attn_rsp_data(attn_rsp_data),
    .attn_win_valid(attn_win_valid),
    .attn_win_closed(attn_win_closed),
    .attn_win_tokens(attn_win_tokens),
    .attn_win_seq(attn_win_seq),
    .cl_valid(cl_valid),
    .cl_seq(cl_seq),
    .cl_frame_err(cl_frame_err),
    .cl_special(cl_special),
    .cl_v_drained(cl_v_drained),
    .cl_k_drained(cl_k_drained),
    .cl_take(cl_take),
    .fr_valid(fr_valid),
    .fr_kv(fr_kv),
    .fr_slot(fr_slot),
    .fr_token(fr_token),
    .fr_word(fr_word),
    .fr_ready(fr_ready),
    .fr_data_valid(fr_data_valid),
    .fr_data(fr_data),
    .fr_data_next(fr_data_next),
    .rel_valid(rel_valid),
    .rel_kv(rel_kv),
    .rel_slot(rel_slot)
  );

  kvq_stats u_stats (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sb_valid(sb_valid),
    .sb_parity(sb_parity),
    .sb_token(sb_token),
    .sb_beat(sb_beat),
    .sb_data(sb_data),
    .rel_valid(rel_valid),
    .rel_kv(rel_kv),
    .rel_slot(rel_slot),
    .param_read_valid(param_read_valid),
    .param_read_set(param_read_set),
    .param_read_word(param_read_word),
    .param_read_taken(param_read_taken),
    .param_data_valid(param_data_valid),
    .param_data(param_data),
    .value_low_ready(value_low_ready),
    .value_high_ready(value_high_ready),
    .key_groups_ready(key_groups_ready)
  );

  kvq_flush u_flush (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cl_valid(cl_valid),
    .cl_seq(cl_seq),
    .cl_frame_err(cl_frame_err),
    .cl_special(cl_special),
    .cl_v_drained(cl_v_drained),
    .cl_k_drained(cl_k_drained),
    .cl_take(cl_take),
    .fr_valid(fr_valid),
    .fr_kv(fr_kv),
    .fr_slot(fr_slot),
    .fr_token(fr_token),
    .fr_word(fr_word),
    .fr_ready(fr_ready),
    .fr_data_valid(fr_data_valid),
    .fr_data(fr_data),
    .fr_data_next(fr_data_next),
    .rel_valid(rel_valid),
    .rel_kv(rel_kv),
    .rel_slot(rel_slot),
    .param_read_valid(param_read_valid),
    .param_read_set(param_read_set),
    .param_read_word(param_read_word),
    .param_read_taken(param_read_taken),
    .param_data_valid(param_data_valid),
    .param_data(param_data),
    .value_low_ready(value_low_ready),
    .value_high_ready(value_high_ready),
    .key_groups_ready(key_groups_ready),
    .pk_page_free(pk_page_free),
    .pk_start(pk_start),
    .pk_seq(pk_seq),
    .pk_code_valid(pk_code_valid),
    .pk_codes(pk_codes),
    .pk_code_beat(pk_code_beat),
    .pk_param_valid(pk_param_valid),
    .pk_param_beat(pk_param_beat),
    .pk_param_data(pk_param_data),
    .pk_end(pk_end),
    .pk_frame_err(pk_frame_err),
    .pk_special(pk_special),
    .status_flush_busy(status_flush_busy)
  );

  kvq_page_writer u_page_writer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pk_page_free(pk_page_free),
    .pk_start(pk_start),
    .pk_seq(pk_seq),
    .pk_code_valid(pk_code_valid),
    .pk_codes(pk_codes),
    .pk_code_beat(pk_code_beat),
    .pk_param_valid(pk_param_valid),
    .pk_param_beat(pk_param_beat),
    .pk_param_data(pk_param_data),
    .pk_end(pk_end),
    .pk_frame_err(pk_frame_err),
    .pk_special(pk_special),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_bresp(m_axi_bresp),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .free_post_valid(free_post_valid),
    .free_post_address(free_post_address),
    .free_post_refused(free_post_refused),
    .free_count(free_count),
    .status_cpl_full(status_cpl_full),
    .ev_page_done(ev_page_done),
    .ev_write_error(ev_write_error),
    .ev_free_wait(ev_free_wait)
  );

  kvq_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .ctrl_enable(ctrl_enable),
    .status_flush_busy(status_flush_busy),
    .status_ingest_stalled(status_ingest_stalled),
    .ev_frame_err(ev_frame_err),
    .group_seq(group_seq),
    .free_post_valid(free_post_valid),
    .free_post_address(free_post_address),
    .free_post_refused(free_post_refused),
    .free_count(free_count),
    .status_cpl_full(status_cpl_full),
    .ev_page_done(ev_page_done),
    .ev_write_error(ev_write_error),
    .ev_free_wait(ev_free_wait),
    .irq(irq)
  );

endmodule
