// Self-checking top-level bench of the KV-cache quantize-and-page unit
module kvq_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import kvq_pkg::*;
  import kvq_tb_pkg::*;

  localparam int MAX_CASE_GROUPS = 5;
  localparam int MAX_CASE_BEATS = MAX_CASE_GROUPS * GROUP_BEATS;
  localparam int SLOT_BEATS = PAGE_STRIDE / 16;
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam logic [127:0] UNLOADED = {4{32'h0BAD_F11E}};

  // clocks
  real    period_ns;
  logic   clk;
  logic   cfg_clk;
  longint cycle;

  // Both clocks change in one step of one process: every cfg_clk rising
  // edge is a clk rising edge.
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ports of the block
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

  kvq dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .kv_tvalid(kv_tvalid),
    .kv_tready(kv_tready),
    .kv_tdata(kv_tdata),
    .kv_tlast(kv_tlast),
    .attn_req_valid(attn_req_valid),
    .attn_req_ready(attn_req_ready),
    .attn_req_addr(attn_req_addr),
    .attn_rsp_valid(attn_rsp_valid),
    .attn_rsp_data(attn_rsp_data),
    .attn_win_valid(attn_win_valid),
    .attn_win_closed(attn_win_closed),
    .attn_win_tokens(attn_win_tokens),
    .attn_win_seq(attn_win_seq),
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
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // partner model controls, driven by the sequences on the falling clk edge
  logic checks_on;
  logic stream_offer;
  logic stream_early;
  int   stream_limit;
  int   stream_gap_percent;
  int   stream_beats;
  int   attn_mode;
  logic attn_early;
  logic attn_target_slot;
  int   noc_ready_percent;
  int   noc_b_delay_max;
  int   noc_b_allow;
  int   noc_error_burst_a;
  int   noc_error_burst_b;
  int   noc_error_burst_c;
  int   noc_error_burst_d;
  logic noc_arm;
  logic noc_arm_on;
  int   noc_arm_slot;
  int   cpl_ready_percent;
  logic [3:0] axil_write_strobe;

  // partner model results
  int     attn_errors;
  int     attn_accepted;
  int     attn_answered;
  int     attn_checked;
  int     attn_grace_checked;
  int     attn_outstanding;
  int     attn_max_single_latency;
  int     noc_errors;
  int     noc_pages_started;
  int     noc_bursts_done;
  int     noc_beats_in_burst;
  int     noc_b_sent;
  longint noc_last_b_cycle;
  longint noc_first_aw_cycle;
  int     cpl_errors;
  int     axil_errors;
  longint axil_address_cycle;
  longint axil_data_cycle;
  longint axil_write_cycle;

  kvq_tb_stream u_stream (
    .clk(clk),
    .rst_n(rst_n),
    .offer(stream_offer),
    .early(stream_early),
    .limit(stream_limit),
    .gap_percent(stream_gap_percent),
    .kv_tready(kv_tready),
    .kv_tvalid(kv_tvalid),
    .beats(stream_beats)
  );

  kvq_tb_attn u_attn (
    .clk(clk),
    .rst_n(rst_n),
    .checks_on(checks_on),
    .cycle(cycle),
    .mode(attn_mode),
    .early(attn_early),
    .target_slot(attn_target_slot),
    .attn_req_valid(attn_req_valid),
    .attn_req_addr(attn_req_addr),
    .attn_req_ready(attn_req_ready),
    .attn_rsp_valid(attn_rsp_valid),
    .attn_rsp_data(attn_rsp_data),
    .attn_win_valid(attn_win_valid),
    .attn_win_closed(attn_win_closed),
    .attn_win_tokens(attn_win_tokens),
    .attn_win_seq(attn_win_seq),
    .kv_tvalid(kv_tvalid),
    .kv_tready(kv_tready),
    .kv_tdata(kv_tdata),
    .errors(attn_errors),
    .accepted(attn_accepted),
    .answered(attn_answered),
    .checked(attn_checked),
    .outstanding(attn_outstanding),
    .grace_checked(attn_grace_checked),
    .max_single_latency(attn_max_single_latency)
  );

  kvq_tb_noc u_noc (
    .clk(clk),
    .rst_n(rst_n),
    .checks_on(checks_on),
    .cycle(cycle),
    .ready_percent(noc_ready_percent),
    .b_delay_max(noc_b_delay_max),
    .b_allow(noc_b_allow),
    .error_burst_a(noc_error_burst_a),
    .error_burst_b(noc_error_burst_b),
    .error_burst_c(noc_error_burst_c),
    .error_burst_d(noc_error_burst_d),
    .arm(noc_arm),
    .arm_on(noc_arm_on),
    .arm_slot(noc_arm_slot),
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
    .errors(noc_errors),
    .pages_started(noc_pages_started),
    .bursts_done(noc_bursts_done),
    .beats_in_burst(noc_beats_in_burst),
    .b_sent(noc_b_sent),
    .last_b_cycle(noc_last_b_cycle),
    .first_aw_cycle(noc_first_aw_cycle)
  );

  kvq_tb_cpl u_cpl (
    .clk(clk),
    .rst_n(rst_n),
    .checks_on(checks_on),
    .cycle(cycle),
    .ready_percent(cpl_ready_percent),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .cpl_ready(cpl_ready),
    .errors(cpl_errors)
  );

  kvq_tb_axil u_axil (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .checks_on(checks_on),
    .cycle(cycle),
    .write_strobe(axil_write_strobe),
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
    .errors(axil_errors),
    .address_cycle(axil_address_cycle),
    .data_cycle(axil_data_cycle),
    .write_cycle(axil_write_cycle)
  );

  // reference vectors of the running case
  string        cases_dir;
  string        case_name;
  int           case_groups;
  logic [127:0] case_tokens [MAX_CASE_BEATS];
  logic [127:0] case_pages [MAX_CASE_GROUPS * PAGE_BEATS];
  logic [31:0]  case_status [MAX_CASE_GROUPS];

  // stream beats, repeating the case, with kv_tlast faults on chosen beats
  int tlast_extra;
  int tlast_missing_a;
  int tlast_missing_b;

  assign kv_tdata = case_groups > 0 ? case_tokens[stream_beats % (case_groups * GROUP_BEATS)] : '0;
  assign kv_tlast = stream_beats == tlast_extra
                    || (stream_beats % 32 == 31 && stream_beats != tlast_missing_a && stream_beats != tlast_missing_b);

  // free-list addresses and the pages behind them
  localparam int SLOT_IDLE = 0;
  localparam int SLOT_POSTED = 1;

  int     slot_state [PAGE_SLOTS];
  int     slot_cursor;
  int     records;
  int     expected_seq;
  int     framing_group;
  logic   record_showing;
  int     record_slot;

  // edges at which cfg_clk rises too have this parity
  int cfg_edge_parity;

  always @(negedge clk) begin
    if (!cfg_clk) begin
      cfg_edge_parity <= int'(cycle % 2);
    end
  end

  // every token published within the bound after its last beat
  localparam int PUBLISH_BOUND = 8;
  // With no attention read or flush on the filling macros the specification
  // gives 4 cycles; a run that streams alone sets this bound.
  localparam int PUBLISH_BOUND_ALONE = 4;
  int     publish_bound;

  int     publish_group [$];
  int     publish_count [$];
  longint publish_beat_cycle [$];
  int     publish_worst;
  int     publish_slot;
  logic   publish_seen;

  initial publish_worst = 0;
  initial publish_bound = PUBLISH_BOUND;

  always @(posedge clk) begin
    if (!rst_n || !checks_on) begin
      publish_group.delete();
      publish_count.delete();
      publish_beat_cycle.delete();
    end else begin
      while (publish_group.size() > 0) begin
        publish_slot = publish_group[0] % 2;
        publish_seen = attn_win_valid[publish_slot] === 1'b1
                       && int'(attn_win_seq[16 * publish_slot +: 16]) == (publish_group[0] & 16'hFFFF)
                       && int'(attn_win_tokens[6 * publish_slot +: 6]) >= publish_count[0];
        if (publish_seen) begin
          if (cycle - publish_beat_cycle[0] > publish_worst) begin
            publish_worst = int'(cycle - publish_beat_cycle[0]);
          end
        end else if (cycle - publish_beat_cycle[0] > publish_bound) begin
          fail($sformatf("token %0d of group %0d not published %0d cycles after its last beat", publish_count[0] - 1,
                         publish_group[0], publish_bound));
        end else begin
          break;
        end
        void'(publish_group.pop_front());
        void'(publish_count.pop_front());
        void'(publish_beat_cycle.pop_front());
      end
      if (kv_tvalid && kv_tready && stream_beats % 32 == 31) begin
        publish_group.push_back(stream_beats / GROUP_BEATS);
        publish_count.push_back(stream_beats % GROUP_BEATS / 32 + 1);
        publish_beat_cycle.push_back(cycle);
      end
    end
  end

  // shared with forked branches of a sequence
  logic        fork_stop;
  logic        fork_done;
  int          fork_response;
  logic [31:0] fork_value;

  int errors;

  initial errors = 0;

  task automatic fail(input string text);
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    errors++;
    if (errors >= 40) begin
      finish_bench();
    end
  endtask

  function automatic int total_errors();
    return errors + attn_errors + noc_errors + cpl_errors + axil_errors;
  endfunction

  task automatic finish_bench();
    repeat (4) @(negedge clk);
    $display("INFO tokens published at most %0d cycles after their last beat", publish_worst);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks", total_errors());
    end
    $finish;
  endtask

  function automatic logic [39:0] slot_address(input int slot);
    return PAGE_BASE + 40'(longint'(slot) * PAGE_STRIDE);
  endfunction

  function automatic int slot_of(input logic [39:0] address);
    longint distance;
    distance = longint'(address) - longint'(PAGE_BASE);
    if (distance < 0 || distance % PAGE_STRIDE != 0 || distance / PAGE_STRIDE >= PAGE_SLOTS) begin
      return -1;
    end
    return int'(distance / PAGE_STRIDE);
  endfunction

  // completion records against the reference pages
  task automatic check_record(input logic [63:0] record);
    logic [39:0] address;
    int          seq;
    int          slot;
    int          page;
    int          wrong;
    logic        write_error;
    logic        framing;
    logic        special;
    address = {record[31:0], 8'h00};
    seq = int'(record[47:32]);
    slot = slot_of(address);
    if ($isunknown(record)) begin
      fail($sformatf("completion record %h has unknown bits", record));
    end
    if (seq != (expected_seq & 16'hFFFF)) begin
      fail($sformatf("record of group %0d, expected group %0d", seq, expected_seq & 16'hFFFF));
    end
    if (record[63:51] != 13'h0) begin
      fail($sformatf("record %h has reserved bits set", record));
    end
    if (slot < 0 || slot_state[slot] != SLOT_POSTED) begin
      fail($sformatf("record of group %0d names page address %h, which is not on the free list", seq, address));
    end else begin
      page = seq % case_groups;
      wrong = 0;
      for (int beat = 0; beat < PAGE_BEATS; beat++) begin
        if (u_noc.memory[slot * SLOT_BEATS + beat] !== case_pages[page * PAGE_BEATS + beat]) begin
          if (wrong < 4) begin
            fail($sformatf("group %0d page at %h beat %0d is %h, expected %h", seq, address, beat,
                           u_noc.memory[slot * SLOT_BEATS + beat], case_pages[page * PAGE_BEATS + beat]));
          end
          wrong++;
        end
      end
      if (wrong > 0) begin
        fail($sformatf("group %0d page has %0d wrong beats", seq, wrong));
      end
      write_error = u_noc.write_error[slot];
      framing = seq == framing_group;
      special = case_status[page][0];
      if (record[48] !== write_error) begin
        fail($sformatf("group %0d record write error %b, expected %b", seq, record[48], write_error));
      end
      if (record[49] !== framing) begin
        fail($sformatf("group %0d record framing error %b, expected %b", seq, record[49], framing));
      end
      if (record[50] !== special) begin
        fail($sformatf("group %0d record special %b, expected %b", seq, record[50], special));
      end
      slot_state[slot] = SLOT_IDLE;
    end
    expected_seq++;
    records++;
  endtask

  always @(posedge clk) begin
    if (checks_on && rst_n) begin
      // The NoC model may take this edge's B response before or after this
      // block runs, so the edge of the last one is checked as well.
      record_slot = slot_of({cpl_data[31:0], 8'h00});
      if (cpl_valid === 1'b1 && !record_showing && record_slot >= 0) begin
        if (u_noc.b_count[record_slot] != BURSTS_PER_PAGE || u_noc.b_last_cycle[record_slot] >= cycle) begin
          fail($sformatf("record for %h shown before the last of its %0d write responses", {cpl_data[31:0], 8'h00},
                         BURSTS_PER_PAGE));
        end
      end
      if (cpl_valid === 1'b1 && cpl_ready) begin
        check_record(cpl_data);
      end
      record_showing <= cpl_valid === 1'b1 && !cpl_ready;
    end else begin
      record_showing <= 1'b0;
    end
  end

  // clk ports while rst_n is low, once reset has acted
  logic rst_low_before;

  always @(posedge clk) begin
    if (checks_on && !rst_n && rst_low_before) begin
      if ({kv_tready, attn_req_ready, m_axi_awvalid, m_axi_wvalid, m_axi_bready, cpl_valid, attn_rsp_valid, irq}
          !== 8'b0) begin
        fail($sformatf({"rst_n low but kv_tready %b attn_req_ready %b awvalid %b wvalid %b bready %b cpl_valid %b",
                        " attn_rsp_valid %b irq %b"}, kv_tready, attn_req_ready, m_axi_awvalid, m_axi_wvalid,
                       m_axi_bready, cpl_valid, attn_rsp_valid, irq));
      end
    end
    if (checks_on && rst_n && $isunknown({kv_tready, attn_req_ready, cpl_valid, irq})) begin
      fail($sformatf("unknown on kv_tready %b attn_req_ready %b cpl_valid %b irq %b", kv_tready, attn_req_ready,
                     cpl_valid, irq));
    end
    rst_low_before <= !rst_n;
  end

  // ingest rate over groups 1 to 4 of an unbroken stream
  longint ingest_first_cycle;
  longint ingest_last_cycle;
  realtime ingest_first_time;
  realtime ingest_last_time;
  int     stalled_cycles [MAX_CASE_GROUPS];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < MAX_CASE_GROUPS; g++) begin
        stalled_cycles[g] <= 0;
      end
    end else if (kv_tvalid && !kv_tready && stream_beats < MAX_CASE_BEATS) begin
      stalled_cycles[stream_beats / GROUP_BEATS] <= stalled_cycles[stream_beats / GROUP_BEATS] + 1;
    end
    if (rst_n && kv_tvalid && kv_tready) begin
      if (stream_beats == GROUP_BEATS) begin
        ingest_first_cycle <= cycle;
        ingest_first_time <= $realtime;
      end
      if (stream_beats == 5 * GROUP_BEATS - 1) begin
        ingest_last_cycle <= cycle;
        ingest_last_time <= $realtime;
      end
    end
  end

  // edges the same-cycle sweeps are timed from
  longint close_cycle;
  longint irq_rise_cycle;
  longint irq_fall_cycle;
  logic   irq_before;

  always @(posedge clk) begin
    if (rst_n && kv_tvalid && kv_tready && stream_beats % GROUP_BEATS == GROUP_BEATS - 1) begin
      close_cycle <= cycle;
    end
    if (checks_on && rst_n && irq === 1'b1 && irq_before === 1'b0) begin
      irq_rise_cycle <= cycle;
    end
    if (checks_on && rst_n && irq === 1'b0 && irq_before === 1'b1) begin
      irq_fall_cycle <= cycle;
    end
    irq_before <= irq;
  end

  // watchdog
  longint watchdog_cycles;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_bench();
    end
  end

  // sequence helpers; a sequence always resumes on a falling clk edge
  task automatic step(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic load_case(input string name, input int groups);
    string path;
    case_name = name;
    case_groups = groups;
    for (int i = 0; i < MAX_CASE_BEATS; i++) begin
      case_tokens[i] = UNLOADED;
    end
    for (int i = 0; i < MAX_CASE_GROUPS * PAGE_BEATS; i++) begin
      case_pages[i] = UNLOADED;
    end
    for (int i = 0; i < MAX_CASE_GROUPS; i++) begin
      case_status[i] = UNLOADED[31:0];
    end
    path = {cases_dir, "/", name, "/tokens.hex"};
    $readmemh(path, case_tokens, 0, groups * GROUP_BEATS - 1);
    if (case_tokens[0] === UNLOADED || case_tokens[groups * GROUP_BEATS - 1] === UNLOADED) begin
      fail($sformatf("%s is missing or short", path));
    end
    path = {cases_dir, "/", name, "/pages.hex"};
    $readmemh(path, case_pages, 0, groups * PAGE_BEATS - 1);
    if (case_pages[0] === UNLOADED || case_pages[groups * PAGE_BEATS - 1] === UNLOADED) begin
      fail($sformatf("%s is missing or short", path));
    end
    path = {cases_dir, "/", name, "/status.hex"};
    $readmemh(path, case_status, 0, groups - 1);
    if (case_status[0] === UNLOADED[31:0] || case_status[groups - 1] === UNLOADED[31:0]) begin
      fail($sformatf("%s is missing or short", path));
    end
  endtask

  task automatic forget_pages();
    for (int s = 0; s < PAGE_SLOTS; s++) begin
      slot_state[s] = SLOT_IDLE;
    end
    expected_seq = 0;
  endtask

  // both resets from time zero, then the register port answers
  task automatic start_test(input string name, input int groups, input longint watchdog);
    logic [31:0] value;
    watchdog_cycles = watchdog * 8 / LANES;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    checks_on = 1'b0;
    stream_offer = 1'b0;
    stream_early = 1'b0;
    stream_limit = 0;
    stream_gap_percent = 0;
    attn_mode = ATTN_OFF;
    attn_early = 1'b0;
    attn_target_slot = 1'b0;
    noc_ready_percent = 100;
    noc_b_delay_max = 4;
    noc_b_allow = 1 << 30;
    noc_error_burst_a = -1;
    noc_error_burst_b = -1;
    noc_error_burst_c = -1;
    noc_error_burst_d = -1;
    noc_arm = 1'b0;
    noc_arm_on = 1'b0;
    noc_arm_slot = 0;
    cpl_ready_percent = 100;
    axil_write_strobe = 4'hF;
    tlast_extra = -1;
    tlast_missing_a = -1;
    tlast_missing_b = -1;
    framing_group = -1;
    slot_cursor = 0;
    records = 0;
    case_groups = 0;
    forget_pages();
    if (name != "") begin
      load_case(name, groups);
    end
    step(3);
    checks_on = 1'b1;
    step(5);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    reg_read(REG_ID, value);
    if (value !== 32'h4B565103) begin
      fail($sformatf("ID reads %h, expected 4B565103", value));
    end
  endtask

  // register access through the AXI4-Lite master
  task automatic reg_write(input logic [7:0] address, input logic [31:0] data, input int expected);
    int response;
    u_axil.write(address, data, response);
    if (response != expected) begin
      fail($sformatf("write of %h to %02h answered %0d, expected %0d", data, address, response, expected));
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    int response;
    u_axil.read(address, data, response);
    if (response != OKAY) begin
      fail($sformatf("read of %02h answered %0d", address, response));
    end
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string name);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s reads %h, expected %h under mask %h", name, value, expected, mask));
    end
  endtask

  // page memory of a slot in the NoC model
  task automatic arm_slot(input int slot, input logic on);
    noc_arm_slot = slot;
    noc_arm_on = on;
    noc_arm = 1'b1;
    step(1);
    noc_arm = 1'b0;
  endtask

  function automatic int next_idle_slot();
    for (int i = 0; i < PAGE_SLOTS; i++) begin
      if (slot_state[(slot_cursor + i) % PAGE_SLOTS] == SLOT_IDLE) begin
        return (slot_cursor + i) % PAGE_SLOTS;
      end
    end
    return -1;
  endfunction

  // post the next idle page slot to the free list
  task automatic post_page(input int expected, output int slot);
    logic [39:0] address;
    int          response;
    slot = next_idle_slot();
    if (slot < 0) begin
      fail("no idle page slot left to post");
      return;
    end
    slot_cursor = (slot + 1) % PAGE_SLOTS;
    address = slot_address(slot);
    arm_slot(slot, 1'b1);
    slot_state[slot] = SLOT_POSTED;
    reg_write(REG_FREE_LO, address[31:0], OKAY);
    u_axil.write(REG_FREE_HI, {24'h0, address[39:32]}, response);
    if (response != expected) begin
      fail($sformatf("posting of %h answered %0d, expected %0d", address, response, expected));
    end
    if (response != OKAY) begin
      slot_state[slot] = SLOT_IDLE;
      arm_slot(slot, 1'b0);
    end
  endtask

  task automatic post_pages(input int count);
    int slot;
    repeat (count) begin
      post_page(OKAY, slot);
    end
  endtask

  // Time-outs are given for 8 lanes; fewer lanes flush more slowly, and the
  // stream and the records wait for the flush in proportion.
  task automatic wait_beats(input int count, input int timeout);
    int waited;
    waited = 0;
    while (stream_beats < count) begin
      step(1);
      waited++;
      if (waited > timeout * 8 / LANES) begin
        fail($sformatf("stream stuck at beat %0d of %0d", stream_beats, count));
        return;
      end
    end
  endtask

  task automatic wait_records(input int count, input int timeout);
    int waited;
    waited = 0;
    while (records < count) begin
      step(1);
      waited++;
      if (waited > timeout * 8 / LANES) begin
        fail($sformatf("%0d of %0d completion records arrived", records, count));
        return;
      end
    end
  endtask

  task automatic wait_attention_idle(input int timeout);
    int waited;
    waited = 0;
    while (attn_outstanding != 0 || attn_req_valid) begin
      step(1);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%0d attention reads never answered, %0d accepted and %0d answered in all", attn_outstanding,
                       attn_accepted, attn_answered));
        return;
      end
    end
  endtask

  // a falling clk edge after which cfg_clk rises with clk
  task automatic align_to_cfg();
    step(1);
    if (cfg_clk) begin
      step(1);
    end
  endtask

  task automatic check_window(input logic [1:0] valid, input logic [1:0] closed, input int tokens0, input int tokens1,
                              input int seq0, input int seq1);
    if (attn_win_valid !== valid || attn_win_closed !== closed) begin
      fail($sformatf("window valid %b closed %b, expected %b %b", attn_win_valid, attn_win_closed, valid, closed));
    end
    if (valid[0] && (attn_win_tokens[5:0] !== 6'(tokens0) || attn_win_seq[15:0] !== 16'(seq0))) begin
      fail($sformatf("slot 0 shows %0d tokens of group %0d, expected %0d of %0d", attn_win_tokens[5:0],
                     attn_win_seq[15:0], tokens0, seq0));
    end
    if (valid[1] && (attn_win_tokens[11:6] !== 6'(tokens1) || attn_win_seq[31:16] !== 16'(seq1))) begin
      fail($sformatf("slot 1 shows %0d tokens of group %0d, expected %0d of %0d", attn_win_tokens[11:6],
                     attn_win_seq[31:16], tokens1, seq1));
    end
  endtask

  // rst_n alone; the bench forgets the pages the block abandons
  task automatic pulse_core_reset(input int cycles);
    rst_n = 1'b0;
    forget_pages();
    step(cycles);
    rst_n = 1'b1;
  endtask

  // a read offered in the first cycle after rst_n rises, taken within 6 cycles
  task automatic read_after_rise(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string name);
    longint      rise;
    logic [31:0] value;
    int          response;
    string       phase;
    rise = cycle;
    phase = cfg_edge(rise) ? "rising" : "falling";
    u_axil.read_now(address, value, response);
    if (response != OKAY || (value & mask) !== (expected & mask)) begin
      fail($sformatf("%s read in the first cycle after rst_n rose answered %0d with %h, expected %h under mask %h",
                     name, response, value, expected, mask));
    end
    if (axil_address_cycle > rise + 5) begin
      fail($sformatf("register port took a read offered in the first cycle after rst_n rose in cycle %0d, %s cfg_clk",
                     axil_address_cycle - rise + 1, phase));
    end
  endtask

  // register values straight after reset
  task automatic check_reset_registers();
    logic [31:0] value;
    int          response;
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL");
    reg_expect(REG_STATUS, 32'hF, 32'h2, "STATUS");
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS");
    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE");
    reg_expect(REG_FREE_LO, 32'hFFFF_FFFF, 32'h0, "FREE_LO");
    reg_expect(REG_FREE_HI, 32'hFFFF_FFFF, 32'h0, "FREE_HI");
    reg_expect(REG_FREE_COUNT, 32'h3F, 32'h0, "FREE_COUNT");
    reg_expect(REG_GROUP_SEQ, 32'hFFFF, 32'h0, "GROUP_SEQ");
    reg_expect(REG_PAGES, 32'hFFFF_FFFF, 32'h0, "PAGES");
    reg_expect(REG_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS");
    u_axil.read(8'h30, value, response);
    if (response != SLVERR || value !== 32'h0) begin
      fail($sformatf("read of unlisted offset 30 answered %0d with %h", response, value));
    end
    u_axil.read(8'h12, value, response);
    if (response != SLVERR || value !== 32'h0) begin
      fail($sformatf("read of unlisted offset 12 answered %0d with %h", response, value));
    end
    reg_write(8'h40, 32'h1, SLVERR);
    reg_write(REG_FREE_LO, 32'h1234_5600, OKAY);
    reg_expect(REG_FREE_LO, 32'hFFFF_FFFF, 32'h1234_5600, "FREE_LO");
    reg_write(REG_FREE_LO, 32'h0, OKAY);
    reg_write(REG_IRQ_ENABLE, 32'h15, OKAY);
    reg_expect(REG_IRQ_ENABLE, 32'h1F, 32'h15, "IRQ_ENABLE");

    // wstrb is ignored
    axil_write_strobe = 4'h0;
    reg_write(REG_IRQ_ENABLE, 32'h0A, OKAY);
    axil_write_strobe = 4'hF;
    reg_expect(REG_IRQ_ENABLE, 32'h1F, 32'h0A, "IRQ_ENABLE written with no strobe");
    reg_write(REG_IRQ_ENABLE, 32'h0, OKAY);
  endtask

  task automatic run_workload();
    int  cycles;
    int  permille;
    int  answered;
    start_test("workload", 5, 40000);
    reg_write(REG_IRQ_ENABLE, 32'h1, OKAY);
    post_pages(8);

    // stream every cycle, attention in alternating phases
    fork_stop = 1'b0;
    fork
      for (int phase = 0; !fork_stop; phase++) begin
        attn_mode = phase % 2 == 0 ? ATTN_FILL_3OF4 : ATTN_FLUSH_HALF;
        for (int i = 0; i < 256 && !fork_stop; i++) begin
          step(1);
        end
      end
    join_none
    stream_limit = 5 * GROUP_BEATS;
    stream_offer = 1'b1;
    wait_beats(5 * GROUP_BEATS, 8 * GROUP_BEATS);
    fork_stop = 1'b1;
    step(600);
    attn_mode = ATTN_OFF;
    wait_records(5, 6000);
    wait_attention_idle(200);

    // latency with no contention, one read at a time
    step(20);
    answered = attn_answered;
    attn_mode = ATTN_SINGLE;
    while (attn_answered < answered + 32) begin
      step(1);
    end
    attn_mode = ATTN_OFF;
    wait_attention_idle(200);

    cycles = int'(ingest_last_cycle - ingest_first_cycle) + 1;
    permille = 4 * GROUP_BEATS * 1000 / cycles;
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE ingest_permille %0d", permille);
    $display("FIGURE attn_latency_cycles %0d", attn_max_single_latency);
    // window of the sustained full load (groups 1 to 4 streaming), for power
    print_power_window(ingest_first_time, ingest_last_time);
    $display("INFO groups 1 to 4 took %0d cycles for %0d beats; %0d reads checked", cycles, 4 * GROUP_BEATS,
             attn_checked);
    $display("INFO cycles with a beat offered and refused, groups 0 to 4: %0d %0d %0d %0d %0d", stalled_cycles[0],
             stalled_cycles[1], stalled_cycles[2], stalled_cycles[3], stalled_cycles[4]);

    reg_expect(REG_PAGES, 32'hFFFF_FFFF, 32'd5, "PAGES");
    reg_expect(REG_GROUP_SEQ, 32'hFFFF, 32'd5, "GROUP_SEQ");
    reg_expect(REG_FREE_COUNT, 32'h3F, 32'd3, "FREE_COUNT");
    reg_expect(REG_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS");
    reg_expect(REG_IRQ_STATUS, 32'h1F, 32'h1, "IRQ_STATUS");
    reg_expect(REG_STATUS, 32'hF, 32'h0, "STATUS");
    if (irq !== 1'b1) begin
      fail("irq low with page done pending and enabled");
    end
    check_window(2'b11, 2'b11, 32, 32, 4, 3);
    if (attn_checked < 2000) begin
      fail($sformatf("only %0d attention answers checked", attn_checked));
    end
  endtask

  // The window over which a run's activity gives its power: the steady part of
  // the load that the run is named after, without reset, set-up and drain.
  realtime window_from;
  realtime window_to;

  task automatic print_power_window(input realtime from_time, input realtime to_time);
    $display("FIGURE power_from_ns %0d", longint'(from_time));
    $display("FIGURE power_to_ns %0d", longint'(to_time));
  endtask

  task automatic run_attn_only();
    start_test("short", 2, 20000);
    post_pages(2);

    // one group in, flushed and written; no read meets the ingest writes
    publish_bound = PUBLISH_BOUND_ALONE;
    stream_limit = 32;
    stream_offer = 1'b1;
    wait_beats(32, 4 * 32);

    // uncontended key reads while K0 fills
    // The stream stops after each key word of token 1 but the last. With no
    // read the word is written as it arrives, so a burst of reads of K0 that
    // starts 4 or more cycles later meets no ingest word and every read is
    // answered in 4 cycles. A word still held in the queue would take one of
    // those cycles once it turns urgent.
    for (int word = 0; word < 7; word++) begin
      stream_limit = 32 + 2 * word + 2;
      wait_beats(stream_limit, 4 * 32);
      step(4 + word);
      attn_target_slot = 1'b0;
      attn_mode = ATTN_KEY_BURST;
      step(16);
      attn_mode = ATTN_OFF;
      wait_attention_idle(50);
    end
    if (attn_max_single_latency != 4) begin
      fail($sformatf("key reads of the filling K0 answered after up to %0d cycles, 4 expected",
                     attn_max_single_latency));
    end

    stream_limit = GROUP_BEATS;
    wait_beats(GROUP_BEATS, 4 * GROUP_BEATS);
    step(PUBLISH_BOUND_ALONE + 1);
    publish_bound = PUBLISH_BOUND;
    wait_records(1, 4000);
    step(50);

    // reads alone; the power window leaves out the first and last 100 cycles
    attn_mode = ATTN_ANY_3OF4;
    step(100);
    window_from = $realtime;
    step(3800);
    window_to = $realtime;
    step(100);
    attn_mode = ATTN_OFF;
    wait_attention_idle(200);
    check_window(2'b01, 2'b01, 32, 0, 0, 0);
    $display("INFO %0d reads answered, %0d checked", attn_answered, attn_checked);
    print_power_window(window_from, window_to);
    if (attn_checked < 2500) begin
      fail($sformatf("only %0d attention answers checked", attn_checked));
    end
  endtask

  task automatic run_idle();
    start_test("", 0, 10000);
    window_from = $realtime;
    for (int i = 0; i < 3000; i++) begin
      @(posedge clk);
      if ({m_axi_awvalid, m_axi_wvalid, cpl_valid, attn_rsp_valid, irq, attn_win_valid, s_axil_bvalid, s_axil_rvalid}
          !== 9'b0) begin
        fail($sformatf("idle block moves: awvalid %b wvalid %b cpl_valid %b rsp_valid %b irq %b win_valid %b",
                       m_axi_awvalid, m_axi_wvalid, cpl_valid, attn_rsp_valid, irq, attn_win_valid));
      end
      if (kv_tready !== 1'b1 || attn_req_ready !== 1'b1) begin
        fail($sformatf("idle block not ready: kv_tready %b attn_req_ready %b", kv_tready, attn_req_ready));
      end
    end
    window_to = $realtime;
    print_power_window(window_from, window_to);
    step(1);
    check_reset_registers();
  endtask

  task automatic run_rst_core();
    int          waited;
    start_test("workload", 5, 30000);
    reg_write(REG_IRQ_ENABLE, 32'h1, OKAY);
    post_pages(6);

    // traffic on every port, records held back
    cpl_ready_percent = 0;
    noc_ready_percent = 70;
    attn_mode = ATTN_FILL_3OF4;
    stream_limit = 5 * GROUP_BEATS;
    stream_offer = 1'b1;
    waited = 0;
    while (!(cpl_valid && m_axi_wvalid && noc_beats_in_burst > 0 && noc_beats_in_burst < 15 && attn_outstanding > 0
             && stream_beats % 32 != 0 && kv_tvalid)) begin
      step(1);
      waited++;
      if (waited > 12000) begin
        fail("never saw a burst, a record and a read in flight together");
        return;
      end
    end
    $display("INFO rst_n falls at beat %0d of the stream, beat %0d of a burst, %0d reads in flight",
             stream_beats, noc_beats_in_burst, attn_outstanding);

    // every partner is reset with the block and offers again in the first cycle
    rst_n = 1'b0;
    forget_pages();
    stream_early = 1'b1;
    stream_limit = GROUP_BEATS;
    attn_early = 1'b1;
    attn_mode = ATTN_FILL_EVERY;
    cpl_ready_percent = 100;
    noc_ready_percent = 100;
    step(5);
    align_to_cfg();
    rst_n = 1'b1;
    fork
      read_after_rise(REG_ID, 32'hFFFF_FFFF, 32'h4B565103, "ID");
      begin
        @(posedge clk);
        if (!(kv_tvalid && kv_tready)) begin
          fail("beat offered in the first cycle after reset not taken");
        end
        if (!(attn_req_valid && attn_req_ready)) begin
          fail("read offered in the first cycle after reset not taken");
        end
        if (!(m_axi_awready && m_axi_wready && cpl_ready)) begin
          fail("bench partners not ready in the first cycle after reset");
        end
        if (attn_win_valid !== 2'b00) begin
          fail($sformatf("window valid %b straight after reset", attn_win_valid));
        end
      end
    join
    stream_early = 1'b0;
    attn_early = 1'b0;
    attn_mode = ATTN_FILL_3OF4;
    reg_expect(REG_FREE_COUNT, 32'h3F, 32'd0, "FREE_COUNT after rst_n");
    reg_expect(REG_PAGES, 32'hFFFF_FFFF, 32'd0, "PAGES after rst_n");
    reg_expect(REG_IRQ_ENABLE, 32'h1F, 32'd0, "IRQ_ENABLE after rst_n");
    reg_expect(REG_IRQ_STATUS, 32'h1F, 32'd0, "IRQ_STATUS after rst_n");

    // one group through after reset
    post_pages(1);
    wait_beats(GROUP_BEATS, 4 * GROUP_BEATS);
    attn_mode = ATTN_OFF;
    wait_records(1, 4000);
    wait_attention_idle(200);
    reg_expect(REG_PAGES, 32'hFFFF_FFFF, 32'd1, "PAGES");
    reg_expect(REG_GROUP_SEQ, 32'hFFFF, 32'd1, "GROUP_SEQ");
  endtask

  task automatic run_rst_cfg();
    logic [31:0] value;
    int          response;
    int          slot;
    longint      pulse;
    logic [39:0] address;
    start_test("short", 2, 30000);
    reg_write(REG_IRQ_ENABLE, 32'h15, OKAY);
    post_pages(3);
    attn_mode = ATTN_FILL_3OF4;
    stream_limit = 2 * GROUP_BEATS;
    stream_offer = 1'b1;
    wait_beats(1300, 4 * GROUP_BEATS);

    // cfg_rst_n alone, in the middle of a register read
    fork_done = 1'b0;
    fork
      begin
        u_axil.read(REG_PAGES, fork_value, fork_response);
        fork_done = 1'b1;
      end
    join_none
    step(3);
    cfg_rst_n = 1'b0;
    step(8);
    while (!fork_done) begin
      step(1);
    end
    $display("INFO register read cut by cfg_rst_n answered %0d", fork_response);
    align_to_cfg();
    cfg_rst_n = 1'b1;
    u_axil.read_now(REG_IRQ_ENABLE, value, response);
    if (response != OKAY || value[4:0] !== 5'h15) begin
      fail($sformatf("IRQ_ENABLE read in the first cycle after cfg_rst_n rose answered %0d with %h, expected 15",
                     response, value));
    end
    wait_beats(2 * GROUP_BEATS, 4 * GROUP_BEATS);
    attn_mode = ATTN_OFF;
    wait_records(2, 4000);
    wait_attention_idle(200);
    reg_expect(REG_PAGES, 32'hFFFF_FFFF, 32'd2, "PAGES");
    reg_expect(REG_FREE_COUNT, 32'h3F, 32'd1, "FREE_COUNT");
    reg_expect(REG_ERRORS, 32'hFFFF_FFFF, 32'd0, "ERRORS");
    stream_offer = 1'b0;

    // one-cycle rst_n right after a posting, at both cfg_clk phases
    for (int phase = 0; phase < 2; phase++) begin
      post_page(OKAY, slot);
      if (phase == 1) begin
        step(1);
      end
      pulse_core_reset(1);
      read_after_rise(REG_FREE_COUNT, 32'h3F, 32'd0,
                      $sformatf("FREE_COUNT after a posting and an rst_n pulse, pulse %0d", phase));
    end

    // rst_n pulse while the posting is in flight
    for (int delay = 0; delay < 4; delay++) begin
      address = slot_address(next_idle_slot());
      reg_write(REG_FREE_LO, address[31:0], OKAY);
      fork_done = 1'b0;
      fork
        begin
          u_axil.write(REG_FREE_HI, {24'h0, address[39:32]}, fork_response);
          fork_done = 1'b1;
        end
      join_none
      step(1 + delay);
      pulse_core_reset(1);
      while (!fork_done) begin
        step(1);
      end
      if (fork_response != OKAY && fork_response != SLVERR) begin
        fail($sformatf("posting cut by rst_n answered %0d", fork_response));
      end
      reg_expect(REG_FREE_COUNT, 32'h3F, 32'd0, $sformatf("FREE_COUNT after an rst_n pulse %0d cycles into a posting",
                                                        delay + 1));
    end

    // posting accepted at the very edge at which rst_n is first seen low
    address = slot_address(next_idle_slot());
    reg_write(REG_FREE_LO, address[31:0], OKAY);
    align_to_cfg();
    step(1);
    pulse = cycle + 1;
    fork
      begin
        u_axil.write(REG_FREE_HI, {24'h0, address[39:32]}, fork_response);
      end
      begin
        step(1);
        rst_n = 1'b0;
        forget_pages();
        step(1);
        rst_n = 1'b1;
      end
    join
    if (axil_address_cycle == pulse) begin
      if (fork_response != SLVERR) begin
        fail($sformatf("posting taken at the edge where rst_n was first low answered %0d, expected SLVERR",
                       fork_response));
      end
    end else begin
      $display("BENCH NOTE: posting met the rst_n edge at cycle %0d instead of %0d; SLVERR rule not exercised",
               axil_address_cycle, pulse);
    end
    reg_expect(REG_FREE_COUNT, 32'h3F, 32'd0, "FREE_COUNT after a posting at the reset edge");

    // Half a write is taken at the first cfg_clk edge that sees the reset
    // flag and the other half after the flag has cleared. The one-cycle rst_n
    // pulse is sampled two clk edges before that edge, then one.
    for (int trial = 0; trial < 2; trial++) begin
      align_to_cfg();
      pulse = cycle + 2;
      if (trial == 0) begin
        rst_n = 1'b0;
        forget_pages();
      end
      step(1);
      if (trial == 1) begin
        rst_n = 1'b0;
        forget_pages();
      end else begin
        rst_n = 1'b1;
      end
      fork
        u_axil.write_apart(REG_IRQ_ENABLE, 32'h1F, trial == 1, 6, fork_response);
        begin
          step(1);
          rst_n = 1'b1;
        end
      join
      if ((trial == 0 ? axil_address_cycle : axil_data_cycle) != pulse) begin
        fail($sformatf("the %s of a write met the reset flag at cycle %0d instead of %0d",
                       trial == 0 ? "address" : "data", trial == 0 ? axil_address_cycle : axil_data_cycle, pulse));
      end
      if (fork_response != SLVERR) begin
        fail($sformatf("write whose %s was taken at the reset flag's edge answered %0d, expected SLVERR",
                       trial == 0 ? "address" : "data", fork_response));
      end
      reg_expect(REG_IRQ_ENABLE, 32'h1F, 32'h0, $sformatf("IRQ_ENABLE after a write whose %s met the reset flag",
                                                         trial == 0 ? "address" : "data"));
    end
    reg_expect(REG_ERRORS, 32'hFFFF_FFFF, 32'd0, "ERRORS after the rst_n pulses");
    check_window(2'b00, 2'b00, 0, 0, 0, 0);
  endtask

  task automatic run_noc();
    int waited;
    int started;
    logic [31:0] value;
    start_test("workload", 5, 40000);
    reg_write(REG_IRQ_ENABLE, 32'h2, OKAY);
    post_pages(8);

    // slow NoC, error responses on pages 1, 3 and 4, records held back
    noc_ready_percent = 60;
    noc_b_delay_max = 24;
    noc_error_burst_a = BURSTS_PER_PAGE + 5;
    noc_error_burst_b = 4 * BURSTS_PER_PAGE - 1;
    noc_error_burst_c = 3 * BURSTS_PER_PAGE;
    noc_error_burst_d = 4 * BURSTS_PER_PAGE + 6;
    cpl_ready_percent = 0;
    attn_mode = ATTN_FILL_3OF4;
    stream_limit = 6 * GROUP_BEATS;
    stream_offer = 1'b1;

    // the queue fills and the writer stops
    waited = 0;
    value = 0;
    while (value[2] !== 1'b1) begin
      step(40);
      reg_read(REG_STATUS, value);
      waited += 50;
      if (waited > 12000) begin
        fail("completion queue never reported full");
        break;
      end
    end
    wait_beats(6 * GROUP_BEATS, 6 * GROUP_BEATS);
    step(2500);
    started = noc_pages_started;
    if (started != CPL_DEPTH) begin
      fail($sformatf("writer started %0d pages with a full completion queue of %0d", started, CPL_DEPTH));
    end
    reg_expect(REG_STATUS, 32'h4, 32'h4, "STATUS queue full");
    if (records != 0) begin
      fail("record taken while cpl_ready was low");
    end

    // Records drain with random back-pressure. Page 4 takes the queue entry
    // of page 0 and keeps its error through the start of page 5, which waits
    // for its last B response.
    cpl_ready_percent = 40;
    attn_mode = ATTN_OFF;
    noc_b_allow = 5 * BURSTS_PER_PAGE - 1;
    waited = 0;
    while (noc_pages_started < 6) begin
      step(1);
      waited++;
      if (waited > 4000) begin
        fail("page 5 never started while page 4 waited for its last B response");
        break;
      end
    end
    step(20);
    if (records != 4) begin
      fail($sformatf("%0d records taken with the last B response of page 4 held back, expected 4", records));
    end
    noc_b_allow = 1 << 30;
    wait_records(6, 12000);
    wait_attention_idle(200);
    reg_expect(REG_PAGES, 32'hFFFF_FFFF, 32'd6, "PAGES");
    reg_expect(REG_ERRORS, 32'hFFFF_FFFF, 32'h0003_0000, "ERRORS");
    reg_expect(REG_IRQ_STATUS, 32'h1F, 32'h3, "IRQ_STATUS");
    step(4);
    if (irq !== 1'b1) begin
      fail("irq low with a write error pending and enabled");
    end
    reg_write(REG_IRQ_STATUS, 32'h2, OKAY);
    reg_expect(REG_IRQ_STATUS, 32'h1F, 32'h1, "IRQ_STATUS after clearing the write error");
    step(4);
    if (irq !== 1'b0) begin
      fail("irq high after the only enabled bit was cleared");
    end
  endtask

  task automatic run_framing();
    int held;
    start_test("workload", 5, 40000);
    reg_write(REG_IRQ_ENABLE, 32'h4, OKAY);
    post_pages(8);

    // early kv_tlast in token 3 and a missing one in token 7 of group 1
    tlast_extra = GROUP_BEATS + 3 * 32 + 20;
    tlast_missing_a = GROUP_BEATS + 3 * 32 + 31;
    tlast_missing_b = GROUP_BEATS + 7 * 32 + 31;
    framing_group = 1;
    attn_mode = ATTN_FILL_3OF4;
    stream_limit = 5 * GROUP_BEATS;
    stream_offer = 1'b1;

    // CTRL.enable cleared in the middle of a token of group 3; the flush of
    // group 2 and its page go on
    wait_beats(3 * GROUP_BEATS + 5 * 32 + 10, 4 * GROUP_BEATS);
    reg_write(REG_CTRL, 32'h0, OKAY);
    step(2);
    held = stream_beats;
    reg_expect(REG_STATUS, 32'h9, 32'h1, "STATUS with group 2 in flush and ingest disabled");
    reg_expect(REG_GROUP_SEQ, 32'hFFFF, 32'd3, "GROUP_SEQ");
    reg_expect(REG_CTRL, 32'h1, 32'h0, "CTRL");
    wait_records(3, 2 * GROUP_BEATS);
    if (stream_beats != held) begin
      fail($sformatf("ingest took %0d beats with CTRL.enable clear", stream_beats - held));
    end
    reg_write(REG_CTRL, 32'h1, OKAY);

    wait_beats(5 * GROUP_BEATS, 4 * GROUP_BEATS);
    attn_mode = ATTN_OFF;
    wait_records(5, 6000);
    wait_attention_idle(200);
    reg_expect(REG_IRQ_STATUS, 32'h1F, 32'h5, "IRQ_STATUS");
    reg_expect(REG_PAGES, 32'hFFFF_FFFF, 32'd5, "PAGES");
    if (irq !== 1'b1) begin
      fail("irq low with a framing error pending and enabled");
    end
  endtask

  task automatic run_special();
    start_test("special", 2, 20000);
    post_pages(4);
    attn_mode = ATTN_FILL_3OF4;
    stream_limit = 2 * GROUP_BEATS;
    stream_offer = 1'b1;
    wait_beats(2 * GROUP_BEATS, 4 * GROUP_BEATS);
    attn_mode = ATTN_OFF;
    wait_records(2, 6000);
    wait_attention_idle(200);
    reg_expect(REG_PAGES, 32'hFFFF_FFFF, 32'd2, "PAGES");
  endtask

  // stream stops at a beat and the window must catch up with the last whole token
  task automatic pause_stream(input int stop, input int bound);
    int slot;
    int expected;
    stream_limit = stop;
    wait_beats(stop, 4 * GROUP_BEATS);
    slot = (stop - 1) / GROUP_BEATS % 2;
    expected = (stop - (stop - 1) / GROUP_BEATS * GROUP_BEATS) / 32;
    step(bound);
    if (!attn_win_valid[slot] || int'(attn_win_tokens[6 * slot +: 6]) != expected) begin
      fail($sformatf("%0d cycles into a pause at beat %0d slot %0d shows %0d tokens, expected %0d", bound, stop, slot,
                     attn_win_tokens[6 * slot +: 6], expected));
    end
    step(20);
  endtask

  // reads of a slot's first words straight through its removal
  task automatic probe_removal(input int slot, input int start_beat);
    int grace_before;
    int waited;
    wait_beats(start_beat, 4 * GROUP_BEATS);
    grace_before = attn_grace_checked;
    attn_target_slot = 1'(slot);
    attn_mode = ATTN_SLOT_HEAD;
    waited = 0;
    while (attn_win_valid[slot] !== 1'b0) begin
      step(1);
      waited++;
      if (waited > 4 * GROUP_BEATS) begin
        fail($sformatf("slot %0d never left the window", slot));
        break;
      end
    end
    step(12);
    attn_mode = ATTN_FILL_EVERY;
    $display("INFO removal of slot %0d: %0d reads checked after attn_win_valid fell", slot,
             attn_grace_checked - grace_before);
    if (attn_grace_checked == grace_before) begin
      fail($sformatf("no read of slot %0d accepted in the 3 cycles after its removal", slot));
    end
  endtask

  // Attention reads the value macro of the closing slot in every cycle, from
  // two tokens before the close until the flush runs. Ingest words then wait
  // until three are queued, so the last token's value words are still queued
  // when the group closes, and they must reach the macro ahead of the flush
  // and the reads.
  task automatic read_through_close(input int group);
    int slot;
    int close_beat;
    int refused;
    int waited;
    slot = group % 2;
    close_beat = (group + 1) * GROUP_BEATS;
    wait_beats(close_beat - 64, 4 * GROUP_BEATS);
    attn_target_slot = 1'(slot);
    attn_mode = ATTN_SLOT_VALUES;
    refused = 0;
    waited = 0;
    while (stream_beats < close_beat + 64) begin
      @(posedge clk);
      refused += int'(kv_tvalid && !kv_tready);
      waited++;
      if (waited > 4 * GROUP_BEATS) begin
        fail($sformatf("stream stuck at beat %0d across the close of group %0d", stream_beats, group));
        break;
      end
    end
    step(1);
    attn_mode = ATTN_FILL_EVERY;
    $display("INFO close of group %0d with its value macro read in every cycle: %0d beats refused", group, refused);

    // With eight lanes the flush keeps pace with the stream, so a refused
    // beat here is a word held up at the close.
    if (LANES == 8 && refused != 0) begin
      fail($sformatf("%0d beats refused across the close of group %0d", refused, group));
    end
    if (attn_win_valid[slot] !== 1'b1 || attn_win_closed[slot] !== 1'b1
        || int'(attn_win_tokens[6 * slot +: 6]) != 32 || int'(attn_win_seq[16 * slot +: 16]) != group) begin
      fail($sformatf("after the close of group %0d slot %0d shows valid %b closed %b, %0d tokens of group %0d", group,
                     slot, attn_win_valid[slot], attn_win_closed[slot], attn_win_tokens[6 * slot +: 6],
                     attn_win_seq[16 * slot +: 16]));
    end
  endtask

  task automatic run_attn_every();
    start_test("workload", 5, 40000);
    post_pages(8);
    attn_mode = ATTN_FILL_EVERY;
    stream_offer = 1'b1;

    pause_stream(5 * 32 + 20, 40);
    pause_stream(12 * 32, 40);
    pause_stream(20 * 32 + 16, 40);
    pause_stream(GROUP_BEATS + 7 * 32 + 31, 40);
    pause_stream(GROUP_BEATS + 31 * 32 + 8, 40);

    stream_limit = 5 * GROUP_BEATS;
    probe_removal(0, 2 * GROUP_BEATS - 24);
    probe_removal(1, 3 * GROUP_BEATS - 24);
    read_through_close(3);
    wait_beats(5 * GROUP_BEATS, 4 * GROUP_BEATS);
    attn_mode = ATTN_OFF;
    wait_records(5, 6000);
    wait_attention_idle(200);
    $display("INFO %0d reads answered, %0d checked", attn_answered, attn_checked);
  endtask

  task automatic run_freelist();
    int          stalled;
    logic        writer_waiting;
    logic [31:0] status;
    int          slot;
    int          response;
    logic [39:0] address;
    start_test("workload", 5, 80000);
    reg_write(REG_IRQ_ENABLE, 32'h1F, OKAY);

    // no address: the writer waits and ingest backs up. With fewer than 8
    // lanes ingest also stalls while a slot waits for its flush, so a stall
    // counts only once the writer waits (IRQ_STATUS bit 4).
    attn_mode = ATTN_FILL_3OF4;
    stream_limit = 5 * GROUP_BEATS;
    stream_offer = 1'b1;
    stalled = 0;
    writer_waiting = 1'b0;
    while (!writer_waiting) begin
      step(1);
      stalled = kv_tvalid && !kv_tready ? stalled + 1 : 0;
      if (stalled >= 300) begin
        reg_read(REG_IRQ_STATUS, status);
        writer_waiting = status[4];
        stalled = 0;
      end
      if (cycle > 12 * GROUP_BEATS * 8 / LANES) begin
        fail("ingest never backed up with an empty free list");
        break;
      end
    end
    $display("INFO ingest held at beat %0d with an empty free list", stream_beats);
    if (stream_beats < 2 * GROUP_BEATS || stream_beats >= 5 * GROUP_BEATS) begin
      fail($sformatf("ingest held at beat %0d", stream_beats));
    end
    if (noc_pages_started != 0) begin
      fail("writer started a page with an empty free list");
    end
    reg_expect(REG_STATUS, 32'hA, 32'hA, "STATUS with an empty free list and ingest held");
    reg_expect(REG_IRQ_STATUS, 32'h1F, 32'h10, "IRQ_STATUS with the writer waiting");
    if (irq !== 1'b1) begin
      fail("irq low with the writer waiting and enabled");
    end

    // misaligned postings are refused and counted
    address = slot_address(next_idle_slot());
    reg_write(REG_FREE_LO, address[31:0] | 32'h40, OKAY);
    reg_write(REG_FREE_HI, {24'h0, address[39:32]}, SLVERR);
    reg_write(REG_FREE_LO, address[31:0] | 32'h1, OKAY);
    reg_write(REG_FREE_HI, {24'h0, address[39:32]}, SLVERR);
    reg_expect(REG_ERRORS, 32'hFFFF_FFFF, 32'd2, "ERRORS after two misaligned postings");
    reg_expect(REG_FREE_COUNT, 32'h3F, 32'd0, "FREE_COUNT after refused postings");
    reg_expect(REG_IRQ_STATUS, 32'h1F, 32'h18, "IRQ_STATUS after refused postings");

    // refill; nothing was lost
    post_pages(5);
    wait_beats(5 * GROUP_BEATS, 6 * GROUP_BEATS);
    attn_mode = ATTN_OFF;
    wait_records(5, 8000);
    wait_attention_idle(200);
    reg_expect(REG_FREE_COUNT, 32'h3F, 32'd0, "FREE_COUNT after the refill");

    // a full list refuses the 33rd posting
    post_pages(FREE_DEPTH);
    reg_expect(REG_FREE_COUNT, 32'h3F, 32'd32, "FREE_COUNT with a full list");
    post_page(SLVERR, slot);
    reg_expect(REG_FREE_COUNT, 32'h3F, 32'd32, "FREE_COUNT after a refused posting");
    reg_expect(REG_ERRORS, 32'hFFFF_FFFF, 32'd3, "ERRORS after a posting to a full list");
    reg_expect(REG_STATUS, 32'h2, 32'h0, "STATUS with a full free list");

    // IRQ_STATUS is write-one-to-clear; irq follows the enabled bits
    reg_expect(REG_IRQ_STATUS, 32'h1F, 32'h19, "IRQ_STATUS");
    reg_write(REG_IRQ_STATUS, 32'h0, OKAY);
    reg_expect(REG_IRQ_STATUS, 32'h1F, 32'h19, "IRQ_STATUS after writing zero");
    reg_write(REG_IRQ_STATUS, 32'h8, OKAY);
    reg_expect(REG_IRQ_STATUS, 32'h1F, 32'h11, "IRQ_STATUS after clearing bit 3");
    reg_write(REG_IRQ_ENABLE, 32'h8, OKAY);
    step(6);
    if (irq !== 1'b0) begin
      fail("irq high with only a clear bit enabled");
    end
    reg_write(REG_IRQ_ENABLE, 32'h10, OKAY);
    step(6);
    if (irq !== 1'b1) begin
      fail("irq low with a set bit enabled");
    end
    reg_write(REG_IRQ_STATUS, 32'h11, OKAY);
    reg_expect(REG_IRQ_STATUS, 32'h1F, 32'h0, "IRQ_STATUS after clearing all");
    step(6);
    if (irq !== 1'b0) begin
      fail("irq high after every bit was cleared");
    end

    same_cycle_sweeps();
  endtask

  // resume on the falling edge just before edge `target`
  task automatic at_edge(input longint target);
    if (cycle > target) begin
      fail($sformatf("sequence missed edge %0d", target));
    end
    while (cycle < target) begin
      step(1);
    end
  endtask

  function automatic logic cfg_edge(input longint edge_number);
    return edge_number % 2 == cfg_edge_parity;
  endfunction

  // stream a group up to its last beat; the last beat is then released by at_edge
  task automatic stream_all_but_last(input int group);
    stream_limit = (group + 1) * GROUP_BEATS - 1;
    wait_beats(stream_limit, 3 * GROUP_BEATS);
  endtask

  task automatic wait_quiet(input int pages, input int timeout);
    wait_records(pages, timeout);
    wait_attention_idle(200);
    step(20);
  endtask

  // a register write taken at cfg edge `handshake`
  task automatic write_at(input longint handshake, input logic [7:0] address, input logic [31:0] data,
                          output int response);
    at_edge(handshake - 2);
    u_axil.write(address, data, response);
  endtask

  // Page done against a W1C of IRQ_STATUS[0], with the page's last B response
  // placed so that the two land k cycles apart in the block. Calibrations give
  // the register write's latency to irq and the last B's latency to irq.
  task automatic irq_clear_sweep(inout int group, output longint write_latency);
    longint event_latency;
    longint handshake;
    longint last_b;
    longint apart;
    int     response;
    logic [31:0] value;

    // calibration of the write: clear a set bit with irq enabled
    reg_write(REG_IRQ_ENABLE, 32'h0, OKAY);
    stream_limit = (group + 1) * GROUP_BEATS;
    group++;
    wait_quiet(group, 4 * GROUP_BEATS);
    reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS after a page");
    reg_write(REG_IRQ_ENABLE, 32'h1, OKAY);
    step(10);
    reg_write(REG_IRQ_STATUS, 32'h1, OKAY);
    step(10);
    write_latency = irq_fall_cycle - axil_write_cycle;

    // calibration of the event: irq rise after the last B of a page
    noc_b_allow = BURSTS_PER_PAGE * records + BURSTS_PER_PAGE - 1;
    stream_limit = (group + 1) * GROUP_BEATS;
    group++;
    while (!(noc_b_sent == noc_b_allow && noc_bursts_done == BURSTS_PER_PAGE * group)) begin
      step(1);
    end
    step(8);
    last_b = cycle + 1;
    at_edge(last_b - 1);
    noc_b_allow = noc_b_allow + 1;
    wait_quiet(group, 4 * GROUP_BEATS);
    event_latency = irq_rise_cycle - noc_last_b_cycle;
    $display("INFO register write reaches irq in %0d cycles, last B response in %0d", write_latency, event_latency);
    if (write_latency <= 0 || write_latency > 40 || event_latency <= 0 || event_latency > 40) begin
      fail("irq calibration out of range");
      return;
    end

    for (int k = -2; k <= 2; k++) begin
      noc_b_allow = BURSTS_PER_PAGE * records + BURSTS_PER_PAGE - 1;
      stream_limit = (group + 1) * GROUP_BEATS;
      group++;
      while (!(noc_b_sent == noc_b_allow && noc_bursts_done == BURSTS_PER_PAGE * group)) begin
        step(1);
      end
      handshake = cycle + 12;
      while (!cfg_edge(handshake) || handshake + write_latency - event_latency + k - 1 < cycle + 4) begin
        handshake++;
      end
      last_b = handshake + write_latency - event_latency + k;
      fork
        write_at(handshake, REG_IRQ_STATUS, 32'h1, fork_response);
        begin
          at_edge(last_b - 1);
          noc_b_allow = noc_b_allow + 1;
        end
      join
      wait_quiet(group, 4 * GROUP_BEATS);
      apart = noc_last_b_cycle + event_latency - axil_write_cycle - write_latency;
      reg_read(REG_IRQ_STATUS, value);
      $display("INFO page done %0d cycles after the clear of IRQ_STATUS[0]: bit reads %0d", apart, value[0]);
      if (value[0] !== (apart >= 0)) begin
        fail($sformatf("IRQ_STATUS[0] reads %0d with the page done %0d cycles after its clear", value[0], apart));
      end
      if (apart != k) begin
        $display("BENCH NOTE: planned %0d cycles apart, got %0d", k, apart);
      end
      reg_write(REG_IRQ_STATUS, 32'h1, OKAY);
    end
    noc_b_allow = 1 << 30;
    reg_write(REG_IRQ_ENABLE, 32'h0, OKAY);
  endtask

  // A posting to a full list placed around the pop of the next page. The
  // pop itself is hidden, so the sweep walks the posting across the first AW
  // of the page and checks that every outcome keeps the count and the error
  // counter consistent; the refusal boundary is where the two meet. A
  // register write acts two edges before irq shows it, which is how the
  // landing edge is found.
  task automatic pop_post_sweep(inout int group, input longint write_latency);
    longint start_delay;
    longint closing;
    longint handshake;
    longint landing;
    longint offset;
    int     slot;
    int     refused;
    int     expected_count;
    int     boundary;
    int     previous_outcome;
    logic [31:0] value;
    logic [39:0] address;

    reg_read(REG_ERRORS, value);
    refused = int'(value[15:0]);

    // start delay: last beat of a group to the first AW of its page
    stream_all_but_last(group);
    step(20);
    closing = cycle + 4;
    at_edge(closing - 1);
    stream_limit = stream_limit + 1;
    group++;
    wait_quiet(group, 4 * GROUP_BEATS);
    start_delay = noc_first_aw_cycle - close_cycle;
    $display("INFO page %0d starts %0d cycles after its group closes", group - 1, start_delay);

    boundary = 1000;
    previous_outcome = SLVERR;
    for (int planned = -8; planned <= 3; planned++) begin
      // list at 32, or 31 for the last two trials; only a page takes one off
      reg_read(REG_FREE_COUNT, value);
      if (planned >= 2 && value[5:0] == 6'(FREE_DEPTH)) begin
        stream_limit = (group + 1) * GROUP_BEATS;
        group++;
        wait_quiet(group, 4 * GROUP_BEATS);
        reg_read(REG_FREE_COUNT, value);
      end
      for (int i = int'(value[5:0]); i < (planned >= 2 ? FREE_DEPTH - 1 : FREE_DEPTH); i++) begin
        post_page(OKAY, slot);
      end
      slot = next_idle_slot();
      address = slot_address(slot);
      arm_slot(slot, 1'b1);
      slot_state[slot] = SLOT_POSTED;
      reg_write(REG_FREE_LO, address[31:0], OKAY);
      stream_all_but_last(group);
      step(20);

      // the last trials land on the boundary found by the first ones
      offset = planned < 2 ? planned : boundary + planned - 2;
      closing = cycle + 40;
      handshake = closing + start_delay + offset - write_latency + 2;
      while (!cfg_edge(handshake) || handshake - 2 < cycle + 2) begin
        closing++;
        handshake = closing + start_delay + offset - write_latency + 2;
      end
      fork
        begin
          at_edge(closing - 1);
          stream_limit = stream_limit + 1;
        end
        write_at(handshake, REG_FREE_HI, {24'h0, address[39:32]}, fork_response);
      join
      group++;
      wait_quiet(group, 4 * GROUP_BEATS);
      landing = axil_write_cycle + write_latency - 2;
      offset = landing - noc_first_aw_cycle;

      if (fork_response == OKAY) begin
        expected_count = planned >= 2 ? FREE_DEPTH - 1 : FREE_DEPTH;
      end else if (fork_response == SLVERR && planned < 2) begin
        refused++;
        slot_state[slot] = SLOT_IDLE;
        arm_slot(slot, 1'b0);
        expected_count = FREE_DEPTH - 1;
      end else begin
        fail($sformatf("posting %0d cycles from the first AW of a page answered %0d with %0d addresses listed", offset,
                       fork_response, planned >= 2 ? FREE_DEPTH - 1 : FREE_DEPTH));
        expected_count = -1;
      end
      $display("INFO posting lands %0d cycles from the first AW of page %0d with %0d listed: answered %0d", offset,
               group - 1, planned >= 2 ? FREE_DEPTH - 1 : FREE_DEPTH, fork_response);
      if (expected_count >= 0) begin
        reg_expect(REG_FREE_COUNT, 32'h3F, 32'(expected_count), "FREE_COUNT after a posting next to a pop");
      end
      reg_expect(REG_ERRORS, 32'hFFFF, 32'(refused), "ERRORS after a posting next to a pop");

      if (planned < 2) begin
        if (previous_outcome == OKAY && fork_response == SLVERR) begin
          fail("a later posting was refused after an earlier one was taken");
        end
        if (fork_response == SLVERR) begin
          boundary = int'(offset);
        end
        previous_outcome = fork_response;
      end
      if (planned == 1) begin
        if (boundary == 1000 || previous_outcome != OKAY) begin
          fail("the sweep did not straddle the pop of the free list");
          break;
        end
        $display("INFO the pop takes effect %0d cycles from the first AW", boundary);
      end
    end
  endtask

  task automatic same_cycle_sweeps();
    int     group;
    longint write_latency;
    attn_mode = ATTN_OFF;
    noc_b_delay_max = 0;
    group = 5;
    irq_clear_sweep(group, write_latency);
    pop_post_sweep(group, write_latency);
  endtask

  // FREE_LOW is written out here, not taken from the package, so that the
  // run also builds on a release 1.0 RTL and fails there.
  localparam logic [7:0] FREE_LOW_OFFSET = 8'h2C;

  // a clear of IRQ_STATUS[5], with only bit 5 enabled; while the bit is held
  // irq must not fall
  task automatic clear_free_low(input logic held, input string name);
    longint fall;
    fall = irq_fall_cycle;
    reg_write(REG_IRQ_STATUS, 32'h20, OKAY);
    reg_expect(REG_IRQ_STATUS, 32'h20, held ? 32'h20 : 32'h0, name);
    step(6);
    if (irq !== held) begin
      fail($sformatf("irq %b after the clear of IRQ_STATUS[5], %s", irq, name));
    end
    if (held && irq_fall_cycle != fall) begin
      fail($sformatf("irq fell in cycle %0d at a clear that left IRQ_STATUS[5] set, %s", irq_fall_cycle, name));
    end
  endtask

  task automatic check_irq(input logic expected, input string name);
    step(6);
    if (irq !== expected) begin
      fail($sformatf("irq %b, expected %b, %s", irq, expected, name));
    end
  endtask

  // STATUS[4] with the list at rest. Only bit 4 is compared, since the other
  // bits follow the flush, the queue and the window, which other runs check.
  task automatic check_list_low(input int listed, input int threshold, input string name);
    logic [31:0] value;
    logic        expected;
    expected = listed < threshold;
    reg_expect(REG_FREE_COUNT, 32'h3F, 32'(listed), {"FREE_COUNT, ", name});
    reg_expect(FREE_LOW_OFFSET, 32'hFFFF_FFFF, 32'(threshold), {"FREE_LOW, ", name});
    reg_read(REG_STATUS, value);
    if (value[4] !== expected) begin
      fail($sformatf("STATUS bit 4 reads %b, expected %b with FREE_COUNT %0d and FREE_LOW %0d, %s", value[4],
                     expected, listed, threshold, name));
    end
  endtask

  // Reads of FREE_COUNT and STATUS in turn while pages drain the list and
  // nothing is posted, so the count only falls. After a count below the
  // threshold, bit 4 must read 1, and after bit 4 reads 1, every count must be
  // below the threshold. The first miss ends the watch to keep the log short.
  task automatic watch_drain(input int count, input int threshold, input string name);
    logic [31:0] value;
    logic        below_read;
    logic        low_read;
    int          listed;
    int          reads;
    int          ones;
    longint      start;
    below_read = 1'b0;
    low_read = 1'b0;
    reads = 0;
    ones = 0;
    start = cycle;
    while (records < count && cycle - start < (4 * GROUP_BEATS + 4000) * 8 / LANES) begin
      reg_read(REG_FREE_COUNT, value);
      listed = int'(value[5:0]);
      if (low_read && listed >= threshold) begin
        fail($sformatf("STATUS bit 4 read 1 before FREE_COUNT read %0d with FREE_LOW %0d, %s", listed, threshold,
                       name));
        return;
      end
      below_read |= listed < threshold;
      reg_read(REG_STATUS, value);
      if (below_read && value[4] !== 1'b1) begin
        fail($sformatf("STATUS bit 4 reads %b, expected 1 after FREE_COUNT read %0d with FREE_LOW %0d, %s", value[4],
                       listed, threshold, name));
        return;
      end
      low_read |= value[4] === 1'b1;
      reads++;
      ones += int'(value[4] === 1'b1);
    end
    reg_read(REG_FREE_COUNT, value);
    if (low_read && int'(value[5:0]) >= threshold) begin
      fail($sformatf("STATUS bit 4 read 1 before FREE_COUNT read %0d with FREE_LOW %0d, %s", value[5:0], threshold,
                     name));
    end
    $display("INFO %s: bit 4 read 1 in %0d of %0d STATUS reads", name, ones, reads);
  endtask

  task automatic run_free_low();
    logic [31:0] value;
    int          waited;
    longint      fall;
    start_test("workload", 5, 40000);
    reg_read(REG_ID, value);
    if (value !== 32'h4B565103) begin
      fail($sformatf("ID reads %h, expected 4B565103 from release 1.3", value));
    end

    // reset values, and bits 5:0 only
    reg_expect(FREE_LOW_OFFSET, 32'hFFFF_FFFF, 32'h0, "FREE_LOW after reset");
    check_list_low(0, 0, "after reset");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, OKAY);
    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3F, "IRQ_ENABLE written with all ones");
    reg_write(REG_IRQ_ENABLE, 32'h20, OKAY);
    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h20, "IRQ_ENABLE");
    reg_write(FREE_LOW_OFFSET, 32'hFFFF_FFE1, OKAY);
    reg_expect(FREE_LOW_OFFSET, 32'hFFFF_FFFF, 32'h21, "FREE_LOW written with FFFFFFE1");
    check_list_low(0, 33, "empty list");
    reg_write(FREE_LOW_OFFSET, 32'hFFFF_FFFF, OKAY);
    reg_expect(FREE_LOW_OFFSET, 32'hFFFF_FFFF, 32'h3F, "FREE_LOW written with all ones");
    check_list_low(0, 63, "empty list");
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h20, "IRQ_STATUS with an empty list and FREE_LOW 63");
    check_irq(1'b1, "empty list and FREE_LOW 63");

    // threshold 0 with an empty list
    reg_write(FREE_LOW_OFFSET, 32'h0, OKAY);
    check_list_low(0, 0, "empty list");
    clear_free_low(1'b0, "empty list and FREE_LOW 0");
    step(50);
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS 50 cycles on, empty list and FREE_LOW 0");

    // drain to the threshold, then one below it
    for (int listed = 1; listed <= 4; listed++) begin
      post_pages(1);
      check_list_low(listed, 0, "a posting");
    end
    reg_write(FREE_LOW_OFFSET, 32'd3, OKAY);
    check_list_low(4, 3, "FREE_LOW written");
    clear_free_low(1'b0, "4 listed and FREE_LOW 3");
    step(20);
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS with 4 listed and FREE_LOW 3");
    stream_limit = GROUP_BEATS;
    stream_offer = 1'b1;
    watch_drain(1, 3, "drain from 4 listed");
    wait_beats(GROUP_BEATS, 4 * GROUP_BEATS);
    wait_records(1, 4000);
    reg_expect(REG_FREE_COUNT, 32'h3F, 32'd3, "FREE_COUNT after one page");
    check_list_low(3, 3, "one page drained");
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h1, "IRQ_STATUS with 3 listed and FREE_LOW 3");
    check_irq(1'b0, "3 listed and FREE_LOW 3");
    stream_limit = 2 * GROUP_BEATS;
    watch_drain(2, 3, "drain from 3 listed");
    wait_beats(2 * GROUP_BEATS, 4 * GROUP_BEATS);
    wait_records(2, 4000);
    reg_expect(REG_FREE_COUNT, 32'h3F, 32'd2, "FREE_COUNT after two pages");
    check_list_low(2, 3, "two pages drained");
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h21, "IRQ_STATUS with 2 listed and FREE_LOW 3");
    check_irq(1'b1, "2 listed and FREE_LOW 3");

    // irq follows IRQ_ENABLE[5]
    reg_write(REG_IRQ_ENABLE, 32'h1E, OKAY);
    check_irq(1'b0, "IRQ_STATUS 21 and IRQ_ENABLE 1E");
    reg_write(REG_IRQ_ENABLE, 32'h20, OKAY);
    check_irq(1'b1, "IRQ_STATUS 21 and IRQ_ENABLE 20");

    // clears while the list is still low
    reg_write(REG_IRQ_STATUS, 32'h1, OKAY);
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h20, "IRQ_STATUS after clearing bit 0");
    clear_free_low(1'b1, "2 listed and FREE_LOW 3");
    check_list_low(2, 3, "after a clear of IRQ_STATUS[5]");
    clear_free_low(1'b1, "2 listed and FREE_LOW 3, second clear");
    check_list_low(2, 3, "after a second clear of IRQ_STATUS[5]");

    // postings back to the threshold and above it
    post_pages(1);
    reg_expect(REG_FREE_COUNT, 32'h3F, 32'd3, "FREE_COUNT after a posting");
    check_list_low(3, 3, "a posting, IRQ_STATUS[5] not yet cleared");
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h20, "IRQ_STATUS back at 3 listed, before the clear");
    clear_free_low(1'b0, "3 listed and FREE_LOW 3");
    post_pages(1);
    check_list_low(4, 3, "a posting");
    step(50);
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS 50 cycles after the clear, 4 listed");
    check_irq(1'b0, "4 listed and FREE_LOW 3");

    // full list against thresholds of 32, 33 and 63
    for (int listed = 5; listed <= FREE_DEPTH; listed++) begin
      post_pages(1);
      check_list_low(listed, 3, "a posting");
    end
    reg_expect(REG_FREE_COUNT, 32'h3F, 32'd32, "FREE_COUNT with a full list");
    reg_write(FREE_LOW_OFFSET, 32'd32, OKAY);
    check_list_low(32, 32, "FREE_LOW written");
    step(20);
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS with a full list and FREE_LOW 32");
    reg_write(FREE_LOW_OFFSET, 32'd33, OKAY);
    check_list_low(32, 33, "FREE_LOW written");
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h20, "IRQ_STATUS with a full list and FREE_LOW 33");
    check_irq(1'b1, "full list and FREE_LOW 33");
    clear_free_low(1'b1, "full list and FREE_LOW 33");
    check_list_low(32, 33, "after a clear of IRQ_STATUS[5]");

    // cfg_rst_n alone keeps FREE_LOW, IRQ_ENABLE, the bit and irq
    fall = irq_fall_cycle;
    cfg_rst_n = 1'b0;
    step(8);
    align_to_cfg();
    cfg_rst_n = 1'b1;
    check_list_low(32, 33, "after cfg_rst_n");
    reg_expect(FREE_LOW_OFFSET, 32'hFFFF_FFFF, 32'd33, "FREE_LOW after cfg_rst_n");
    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h20, "IRQ_ENABLE after cfg_rst_n");
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h20, "IRQ_STATUS after cfg_rst_n");
    if (irq !== 1'b1 || irq_fall_cycle != fall) begin
      fail($sformatf("irq %b after cfg_rst_n, last fall in cycle %0d", irq, irq_fall_cycle));
    end
    clear_free_low(1'b1, "full list and FREE_LOW 33 after cfg_rst_n");
    reg_write(FREE_LOW_OFFSET, 32'd63, OKAY);
    check_list_low(32, 63, "FREE_LOW written");
    clear_free_low(1'b1, "full list and FREE_LOW 63");

    // a page drains the list across the threshold while cfg_rst_n alone is low
    reg_write(FREE_LOW_OFFSET, 32'd32, OKAY);
    clear_free_low(1'b0, "full list and FREE_LOW 32");
    check_list_low(32, 32, "FREE_LOW written");
    cfg_rst_n = 1'b0;
    stream_limit = 3 * GROUP_BEATS;
    wait_beats(3 * GROUP_BEATS, 4 * GROUP_BEATS);
    wait_records(3, 4000);
    align_to_cfg();
    cfg_rst_n = 1'b1;
    check_list_low(31, 32, "a page drained while cfg_rst_n was low");
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h21, "IRQ_STATUS after a page drained while cfg_rst_n was low");

    // rst_n resets FREE_LOW and empties the list
    stream_limit = GROUP_BEATS;
    pulse_core_reset(4);
    check_list_low(0, 0, "after rst_n");
    reg_expect(FREE_LOW_OFFSET, 32'hFFFF_FFFF, 32'h0, "FREE_LOW after rst_n");
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after rst_n");
    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after rst_n");
    reg_expect(REG_FREE_COUNT, 32'h3F, 32'd0, "FREE_COUNT after rst_n");

    // threshold 0 while the writer waits on the empty list, and after a page
    reg_write(REG_IRQ_ENABLE, 32'h20, OKAY);
    wait_beats(GROUP_BEATS, 4 * GROUP_BEATS);
    waited = 0;
    value = 0;
    while (value[4] !== 1'b1) begin
      step(40);
      reg_read(REG_IRQ_STATUS, value);
      waited += 50;
      if (waited > 4000 * 8 / LANES) begin
        fail("writer never waited on the empty free list");
        break;
      end
    end
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h10, "IRQ_STATUS with the writer waiting and FREE_LOW 0");
    check_irq(1'b0, "writer waiting and FREE_LOW 0");
    post_pages(1);
    wait_records(4, 4000);
    reg_expect(REG_FREE_COUNT, 32'h3F, 32'd0, "FREE_COUNT after the page");
    check_list_low(0, 0, "after the page");
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h11, "IRQ_STATUS after the page, FREE_LOW 0");
    check_irq(1'b0, "empty list after the page, FREE_LOW 0");

    // threshold 1, then postings past it while IRQ_STATUS[5] is still set
    reg_write(FREE_LOW_OFFSET, 32'd1, OKAY);
    check_list_low(0, 1, "FREE_LOW written");
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h31, "IRQ_STATUS with an empty list and FREE_LOW 1");
    post_pages(1);
    check_list_low(1, 1, "a posting, IRQ_STATUS[5] not yet cleared");
    post_pages(1);
    check_list_low(2, 1, "a posting, IRQ_STATUS[5] not yet cleared");
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h31, "IRQ_STATUS with 2 listed and FREE_LOW 1, before the clear");
    clear_free_low(1'b0, "2 listed and FREE_LOW 1");
    check_list_low(2, 1, "after a clear of IRQ_STATUS[5]");
  endtask

  initial begin
    string test;
    watchdog_cycles = 200000;
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "";
    end
    case (test)
      "workload": run_workload();
      "attn_only": run_attn_only();
      "idle": run_idle();
      "rst_core": run_rst_core();
      "rst_cfg": run_rst_cfg();
      "freelist": run_freelist();
      "noc": run_noc();
      "framing": run_framing();
      "special": run_special();
      "attn_every": run_attn_every();
      "free_low": run_free_low();
      default: fail($sformatf("unknown test '%s'", test));
    endcase
    finish_bench();
  end

endmodule
