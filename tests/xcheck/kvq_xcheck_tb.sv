// Unknown-value check of the top's outputs after reset, with defined inputs and light traffic
module kvq_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] FREE_LO = 8'h10;
  localparam logic [7:0] FREE_HI = 8'h14;
  localparam logic [7:0] ID = 8'h28;

  int reset_cycles;
  int run_cycles;
  int pages_posted;
  longint cycle;
  int findings;
  bit in_reset;

  // clocks from one root; every cfg_clk rising edge is a clk rising edge
  logic clk;
  logic cfg_clk;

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

  // ports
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

  // defined inputs from time zero
  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    kv_tvalid = 1'b0;
    kv_tdata = '0;
    kv_tlast = 1'b0;
    attn_req_valid = 1'b0;
    attn_req_addr = '0;
    m_axi_awready = 1'b1;
    m_axi_wready = 1'b1;
    m_axi_bvalid = 1'b0;
    m_axi_bresp = 2'd0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b1;
    cpl_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // run
  initial begin
    reset_cycles = 8;
    run_cycles = 3000;
    pages_posted = 4;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    in_reset = 1'b1;
    repeat (reset_cycles) @(posedge clk);
    @(posedge cfg_clk);
    rst_n <= 1'b1;
    cfg_rst_n <= 1'b1;
    in_reset = 1'b0;
    fork
      stream();
      attention();
      registers();
    join_none
    repeat (run_cycles) @(posedge clk);
`ifdef KVQ_XCHECK_RTL
    $display("XCHECK lanes %0d", kvq_pkg::LANES);
`endif
    $display("XCHECK traffic: %0d ingest beats, %0d attention answers, %0d page beats, %0d records", beats, answers,
             page_beats, records);
    $display("XCHECK cycles %0d, reset %0d, findings %0d", cycle, reset_cycles, findings);
    if (findings == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

  initial cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // traffic seen, so that a quiet run is not taken for a clean one
  int beats;
  int answers;
  int page_beats;
  int records;

  initial begin
    beats = 0;
    answers = 0;
    page_beats = 0;
    records = 0;
  end

  always @(posedge clk) begin
    beats <= beats + int'(kv_tvalid && kv_tready === 1'b1);
    answers <= answers + int'(attn_rsp_valid === 1'b1);
    page_beats <= page_beats + int'(m_axi_wvalid === 1'b1 && m_axi_wready);
    records <= records + int'(cpl_valid === 1'b1 && cpl_ready);
  end

  // checks, half a cycle after each edge
  task automatic control(input string name, input logic [31:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        findings++;
        if (findings <= 400) begin
          $display("XCHECK unknown %s[%0d] at cycle %0d%s", name, bit_index, cycle, in_reset ? " in reset" : "");
        end
        break;
      end
    end
  endtask

  task automatic data(input string name, input logic valid, input logic [255:0] value, input int width);
    if (valid !== 1'b1) begin
      return;
    end
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        findings++;
        if (findings <= 400) begin
          $display("XCHECK unknown %s[%0d] with its valid high at cycle %0d", name, bit_index, cycle);
        end
        break;
      end
    end
  endtask

  always @(negedge clk) begin
    if (cycle >= longint'(reset_cycles)) begin
      control("kv_tready", 32'(kv_tready), 1);
      control("attn_req_ready", 32'(attn_req_ready), 1);
      control("attn_rsp_valid", 32'(attn_rsp_valid), 1);
      control("attn_win_valid", 32'(attn_win_valid), 2);
      control("attn_win_closed", 32'(attn_win_closed), 2);
      control("attn_win_tokens", 32'(attn_win_tokens), 12);
      control("attn_win_seq", attn_win_seq, 32);
      control("m_axi_awvalid", 32'(m_axi_awvalid), 1);
      control("m_axi_wvalid", 32'(m_axi_wvalid), 1);
      control("m_axi_wlast", 32'(m_axi_wlast), 1);
      control("m_axi_bready", 32'(m_axi_bready), 1);
      control("s_axil_awready", 32'(s_axil_awready), 1);
      control("s_axil_wready", 32'(s_axil_wready), 1);
      control("s_axil_bvalid", 32'(s_axil_bvalid), 1);
      control("s_axil_bresp", 32'(s_axil_bresp), 2);
      control("s_axil_arready", 32'(s_axil_arready), 1);
      control("s_axil_rvalid", 32'(s_axil_rvalid), 1);
      control("s_axil_rresp", 32'(s_axil_rresp), 2);
      control("cpl_valid", 32'(cpl_valid), 1);
      control("irq", 32'(irq), 1);
      data("attn_rsp_data", attn_rsp_valid, attn_rsp_data, 256);
      data("m_axi_awaddr", m_axi_awvalid, 256'(m_axi_awaddr), 40);
      data("m_axi_awlen", m_axi_awvalid, 256'(m_axi_awlen), 8);
      data("m_axi_awsize", m_axi_awvalid, 256'(m_axi_awsize), 3);
      data("m_axi_awburst", m_axi_awvalid, 256'(m_axi_awburst), 2);
      data("m_axi_wdata", m_axi_wvalid, 256'(m_axi_wdata), 128);
      data("m_axi_wstrb", m_axi_wvalid, 256'(m_axi_wstrb), 16);
      data("cpl_data", cpl_valid, 256'(cpl_data), 64);
      data("s_axil_rdata", s_axil_rvalid, 256'(s_axil_rdata), 32);
    end
  end

  // ingest: whole tokens of random defined beats
  task automatic stream();
    int beat;
    beat = 0;
    forever begin
      @(posedge clk);
      if (kv_tvalid && kv_tready === 1'b1) begin
        beat = (beat + 1) % 32;
        kv_tdata <= {$urandom, $urandom, $urandom, $urandom};
        kv_tlast <= beat == 31;
      end
      kv_tvalid <= 1'b1;
    end
  endtask

  // Attention reads stay inside the published window: a word outside it is whatever
  // the macro holds, unknown in simulation before its first write.
  task automatic attention();
    int slot;
    int tokens;
    forever begin
      @(posedge clk);
      if (!attn_req_valid || attn_req_ready === 1'b1) begin
        slot = $urandom % 2;
        tokens = int'(attn_win_tokens[6 * slot +: 6]);
        if (attn_win_valid[slot] === 1'b1 && tokens > 0 && ($urandom % 4) != 0) begin
          attn_req_valid <= 1'b1;
          attn_req_addr <= {1'($urandom), 1'(slot), 5'($urandom % tokens), 3'($urandom)};
        end else begin
          attn_req_valid <= 1'b0;
        end
      end
    end
  endtask

  // AXI4 write responses, one OKAY a burst
  int bursts_open;

  always @(posedge clk) begin
    int open;
    if (!rst_n) begin
      bursts_open <= 0;
      m_axi_bvalid <= 1'b0;
    end else begin
      open = bursts_open;
      if (m_axi_wvalid === 1'b1 && m_axi_wready && m_axi_wlast === 1'b1) begin
        open++;
      end
      if (m_axi_bvalid && m_axi_bready === 1'b1) begin
        open--;
      end
      bursts_open <= open;
      m_axi_bvalid <= open > 0;
    end
  end

  // registers: post free pages, then read the ID
  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    @(posedge cfg_clk);
    s_axil_awvalid <= 1'b1;
    s_axil_awaddr <= address;
    s_axil_wvalid <= 1'b1;
    s_axil_wdata <= value;
    fork
      begin
        do @(posedge cfg_clk); while (s_axil_awready !== 1'b1);
        s_axil_awvalid <= 1'b0;
      end
      begin
        do @(posedge cfg_clk); while (s_axil_wready !== 1'b1);
        s_axil_wvalid <= 1'b0;
      end
    join
    while (s_axil_bvalid !== 1'b1) @(posedge cfg_clk);
  endtask

  task automatic read_register(input logic [7:0] address);
    @(posedge cfg_clk);
    s_axil_arvalid <= 1'b1;
    s_axil_araddr <= address;
    do @(posedge cfg_clk); while (s_axil_arready !== 1'b1);
    s_axil_arvalid <= 1'b0;
    while (s_axil_rvalid !== 1'b1) @(posedge cfg_clk);
  endtask

  task automatic registers();
    for (int page = 0; page < pages_posted; page++) begin
      write_register(FREE_LO, 32'h0001_0000 + 32'(page) * 32'h1300);
      write_register(FREE_HI, 32'h0000_0000);
    end
    read_register(ID);
  endtask

endmodule
