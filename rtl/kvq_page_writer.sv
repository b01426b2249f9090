// Page writer: packer, staging ring, AXI4 master, free list and completion queue
module kvq_page_writer
  import kvq_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // packer input
  output logic               pk_page_free,
  input  logic               pk_start,
  input  logic [15:0]        pk_seq,
  input  logic               pk_code_valid,
  input  logic [4*LANES-1:0] pk_codes,
  input  logic [8:0]         pk_code_beat,
  input  logic               pk_param_valid,
  input  logic [8:0]         pk_param_beat,
  input  logic [127:0]       pk_param_data,
  input  logic               pk_end,
  input  logic               pk_frame_err,
  input  logic               pk_special,

  // AXI4 write
  output logic               m_axi_awvalid,
  input  logic               m_axi_awready,
  output logic [39:0]        m_axi_awaddr,
  output logic [7:0]         m_axi_awlen,
  output logic [2:0]         m_axi_awsize,
  output logic [1:0]         m_axi_awburst,
  output logic               m_axi_wvalid,
  input  logic               m_axi_wready,
  output logic [127:0]       m_axi_wdata,
  output logic [15:0]        m_axi_wstrb,
  output logic               m_axi_wlast,
  input  logic               m_axi_bvalid,
  output logic               m_axi_bready,
  input  logic [1:0]         m_axi_bresp,

  // completion records
  output logic               cpl_valid,
  input  logic               cpl_ready,
  output logic [63:0]        cpl_data,

  // register side
  input  logic               free_post_valid,
  input  logic [31:0]        free_post_address,
  output logic               free_post_refused,
  output logic [5:0]         free_count,
  output logic               status_cpl_full,
  output logic               ev_page_done,
  output logic               ev_write_error,
  output logic               ev_free_wait
);

  // packer
  logic         code_write;
  logic         code_slot;
  logic [7:0]   code_row;
  logic [127:0] code_data;
  logic         param_write;
  logic [7:0]   param_row;
  logic [127:0] param_data;
  logic         write_slot;
  logic         page_taken;
  logic         page_released;
  logic         page_ready;
  logic [15:0]  page_seq;
  logic         page_frame_err;
  logic         page_special;

  kvq_packer u_packer (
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
    .code_write(code_write),
    .code_slot(code_slot),
    .code_row(code_row),
    .code_data(code_data),
    .param_write(param_write),
    .param_row(param_row),
    .param_data(param_data),
    .write_slot(write_slot),
    .page_taken(page_taken),
    .page_released(page_released),
    .page_ready(page_ready),
    .page_seq(page_seq),
    .page_frame_err(page_frame_err),
    .page_special(page_special)
  );

  // staging ring
  logic         read_request;
  logic [8:0]   read_beat;
  logic         read_grant;
  logic         read_done;
  logic [127:0] read_data;

  kvq_staging_ring u_staging (
    .clk(clk),
    .rst_n(rst_n),
    .code_write(code_write),
    .code_slot(code_slot),
    .code_row(code_row),
    .code_data(code_data),
    .param_write(param_write),
    .param_row(param_row),
    .param_data(param_data),
    .read_request(read_request),
    .read_slot(write_slot),
    .read_beat(read_beat),
    .read_grant(read_grant),
    .read_done(read_done),
    .read_data(read_data)
  );

  // free list
  logic        free_pop;
  logic [31:0] free_head;

  kvq_free_list u_free_list (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .post_valid(free_post_valid),
    .post_address(free_post_address),
    .post_refused(free_post_refused),
    .pop(free_pop),
    .head_address(free_head),
    .entry_count(free_count)
  );

  // AXI4 master
  logic        record_allocate;
  logic [31:0] record_address;
  logic [15:0] record_seq;
  logic        record_frame_err;
  logic        record_special;
  logic        burst_response;
  logic        burst_error;

  kvq_axi_writer u_writer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .page_ready(page_ready),
    .page_seq(page_seq),
    .page_frame_err(page_frame_err),
    .page_special(page_special),
    .write_slot(write_slot),
    .page_taken(page_taken),
    .page_released(page_released),
    .free_count(free_count),
    .free_head(free_head),
    .free_pop(free_pop),
    .queue_full(status_cpl_full),
    .record_allocate(record_allocate),
    .record_address(record_address),
    .record_seq(record_seq),
    .record_frame_err(record_frame_err),
    .record_special(record_special),
    .burst_response(burst_response),
    .burst_error(burst_error),
    .read_request(read_request),
    .read_beat(read_beat),
    .read_grant(read_grant),
    .read_done(read_done),
    .read_data(read_data),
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
    .ev_free_wait(ev_free_wait)
  );

  // completion queue
  kvq_cpl_queue u_cpl_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .allocate(record_allocate),
    .record_address(record_address),
    .record_seq(record_seq),
    .record_frame_err(record_frame_err),
    .record_special(record_special),
    .queue_full(status_cpl_full),
    .burst_response(burst_response),
    .burst_error(burst_error),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .ev_page_done(ev_page_done),
    .ev_write_error(ev_write_error)
  );

endmodule
