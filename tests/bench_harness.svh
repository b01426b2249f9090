// Clocks, ports and the block of the project's own benches (long workload,
// reset start and reset split), included inside each bench's module.
//
// Both clocks run from time zero and change in one step of one process, so
// every cfg_clk rising edge is a clk rising edge: cfg_clk rises with the odd
// clk edges (1, 3, 5 and so on). cycle counts the clk edges so far; on a
// falling edge the next rising edge is cycle + 1.
logic   clk;
logic   cfg_clk;
longint cycle;

initial begin
  clk = 1'b0;
  cfg_clk = 1'b0;
  forever begin
    #0.5;
    clk = 1'b1;
    cfg_clk = !cfg_clk;
    #0.5;
    clk = 1'b0;
  end
end

initial cycle = 0;

always @(posedge clk) begin
  cycle <= cycle + 1;
end

// ports of the block, connected by name
logic         rst_n;
logic         cfg_rst_n;
logic         kv_tvalid;
logic         kv_tready;
logic [127:0] kv_tdata;
logic         kv_tlast;
logic         attn_req_valid;
logic         attn_req_ready;
logic [9:0]   attn_req_addr;
logic         attn_rsp_valid;
logic [255:0] attn_rsp_data;
logic [1:0]   attn_win_valid;
logic [1:0]   attn_win_closed;
logic [11:0]  attn_win_tokens;
logic [31:0]  attn_win_seq;
logic         m_axi_awvalid;
logic         m_axi_awready;
logic [39:0]  m_axi_awaddr;
logic [7:0]   m_axi_awlen;
logic [2:0]   m_axi_awsize;
logic [1:0]   m_axi_awburst;
logic         m_axi_wvalid;
logic         m_axi_wready;
logic [127:0] m_axi_wdata;
logic [15:0]  m_axi_wstrb;
logic         m_axi_wlast;
logic         m_axi_bvalid;
logic         m_axi_bready;
logic [1:0]   m_axi_bresp;
logic         s_axil_awvalid;
logic         s_axil_awready;
logic [7:0]   s_axil_awaddr;
logic         s_axil_wvalid;
logic         s_axil_wready;
logic [31:0]  s_axil_wdata;
logic [3:0]   s_axil_wstrb;
logic         s_axil_bvalid;
logic         s_axil_bready;
logic [1:0]   s_axil_bresp;
logic         s_axil_arvalid;
logic         s_axil_arready;
logic [7:0]   s_axil_araddr;
logic         s_axil_rvalid;
logic         s_axil_rready;
logic [31:0]  s_axil_rdata;
logic [1:0]   s_axil_rresp;
logic         cpl_valid;
logic         cpl_ready;
logic [63:0]  cpl_data;
logic         irq;
logic         scan_en;
logic [15:0]  scan_in;
logic [15:0]  scan_out;

kvq dut (.*);
