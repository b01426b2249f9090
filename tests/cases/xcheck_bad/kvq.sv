// A top whose completion valid comes from a register without reset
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
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic record_pending;
  logic [63:0] record;
  logic ingest_ready;
  logic answer_valid;

  // the fault: the pending flag is never reset, so it holds its unknown start value
  always_ff @(posedge clk) begin
    if (kv_tvalid && kv_tready && kv_tlast) begin
      record_pending <= 1'b1;
    end else if (record_pending && cpl_ready) begin
      record_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    record <= {13'd0, 3'd0, 16'd0, 32'd0};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingest_ready <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      ingest_ready <= 1'b1;
      answer_valid <= attn_req_valid;
    end
  end

  assign cpl_valid = record_pending;
  assign cpl_data = record;
  assign kv_tready = ingest_ready;
  assign attn_req_ready = 1'b1;
  assign attn_rsp_valid = answer_valid;
  assign attn_rsp_data = '0;
  assign attn_win_valid = 2'b01;
  assign attn_win_closed = '0;
  assign attn_win_tokens = 12'd1;
  assign attn_win_seq = '0;
  assign m_axi_awvalid = 1'b0;
  assign m_axi_awaddr = '0;
  assign m_axi_awlen = '0;
  assign m_axi_awsize = 3'd4;
  assign m_axi_awburst = 2'd1;
  assign m_axi_wvalid = 1'b0;
  assign m_axi_wdata = '0;
  assign m_axi_wstrb = '1;
  assign m_axi_wlast = 1'b0;
  assign m_axi_bready = 1'b0;
  assign s_axil_awready = 1'b0;
  assign s_axil_wready = 1'b0;
  assign s_axil_bvalid = 1'b0;
  assign s_axil_bresp = '0;
  assign s_axil_arready = 1'b0;
  assign s_axil_rvalid = 1'b0;
  assign s_axil_rdata = '0;
  assign s_axil_rresp = '0;
  assign irq = 1'b0;
  assign scan_out = '0;

endmodule
