// One-cycle rst_n from an arbitrary power-up state, then three groups of the workload case
module reset_start_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import kvq_pkg::*;
  import kvq_tb_pkg::*;

  localparam int GROUPS = 3;
  localparam int CASE_GROUPS = 5;
  localparam int POSTINGS = 4;
  localparam int STREAM_BEATS = GROUPS * GROUP_BEATS;
  localparam int PACE = 8 / LANES;
  localparam int AXIL_TIMEOUT = 200;
  localparam int STREAM_TIMEOUT = 4 * PACE * STREAM_BEATS;
  localparam int DRAIN_TIMEOUT = 6 * PACE * GROUP_BEATS;
  localparam longint WATCHDOG_CYCLES = 64'(STREAM_TIMEOUT + DRAIN_TIMEOUT + 4000);
  localparam int OKAY = 0;
  localparam int LAST_BURST = BURSTS_PER_PAGE - 1;
  localparam logic [127:0] UNLOADED = {4{32'h0BAD_F11E}};

  `include "tests/bench_harness.svh"

  // verdict
  int errors;

  initial errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    end
  endtask

  task automatic finish_bench();
    $display("INFO %0d beats accepted, %0d bursts, %0d write responses, %0d records", stream_beats, aw_bursts,
             b_sent, records);
    $display("INFO %0d attention reads accepted, %0d answered, %0d checked", attn_accepted, attn_answered,
             attn_checked);
    if (errors == 0) begin
      $display("RESET START PASS");
    end else begin
      $display("RESET START FAIL: %0d failed checks", errors);
    end
    $finish;
  endtask

  // watchdog
  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
      finish_bench();
    end
  end

  // reference vectors of the workload case, of which three groups are streamed
  logic [127:0] case_tokens [CASE_GROUPS * GROUP_BEATS];
  logic [127:0] case_pages [CASE_GROUPS * PAGE_BEATS];
  logic [31:0]  case_status [CASE_GROUPS];

  task automatic load_case();
    for (int i = 0; i < CASE_GROUPS * GROUP_BEATS; i++) begin
      case_tokens[i] = UNLOADED;
    end
    for (int i = 0; i < CASE_GROUPS * PAGE_BEATS; i++) begin
      case_pages[i] = UNLOADED;
    end
    for (int i = 0; i < CASE_GROUPS; i++) begin
      case_status[i] = UNLOADED[31:0];
    end
    $readmemh("tests/cases/workload/tokens.hex", case_tokens);
    $readmemh("tests/cases/workload/pages.hex", case_pages);
    $readmemh("tests/cases/workload/status.hex", case_status);
    if (case_tokens[CASE_GROUPS * GROUP_BEATS - 1] === UNLOADED || case_pages[CASE_GROUPS * PAGE_BEATS - 1] === UNLOADED
        || case_status[CASE_GROUPS - 1] === UNLOADED[31:0]) begin
      fail("the workload case in tests/cases/workload is missing or short");
    end
  endtask

  // page addresses
  // The postings write FREE_HI only, so each page address is {FREE_HI, FREE_LO}
  // with FREE_LO at its reset value of 0.
  function automatic logic [7:0] posting_high(input int page);
    return 8'(8'h21 + page);
  endfunction

  function automatic logic [39:0] page_address(input int page);
    return {posting_high(page), 32'h0};
  endfunction

  // stream
  logic stream_on;
  int   stream_beats;
  int   next_beats;

  assign kv_tdata = stream_beats < STREAM_BEATS ? case_tokens[stream_beats] : '0;
  assign kv_tlast = stream_beats % BEATS_PER_TOKEN == BEATS_PER_TOKEN - 1;

  always @(posedge clk) begin
    if (!rst_n) begin
      stream_beats <= 0;
      kv_tvalid <= 1'b0;
    end else begin
      next_beats = stream_beats + int'(kv_tvalid && kv_tready === 1'b1);
      stream_beats <= next_beats;
      kv_tvalid <= stream_on && next_beats < STREAM_BEATS;
    end
  end

  // NoC and completion records
  // The NoC keeps each beat by its byte address. A record is checked against
  // the reference page at the address it names, once all its responses are
  // sent.
  logic [127:0] noc_memory [longint];
  int           aw_bursts;
  int           w_bursts;
  int           w_beat;
  int           b_sent;
  int           records;
  logic [39:0]  burst_address [$];
  logic [39:0]  beat_address;
  logic [39:0]  expected_address;

  assign m_axi_awready = 1'b1;
  assign m_axi_wready = 1'b1;
  assign m_axi_bresp = 2'(OKAY);
  assign cpl_ready = 1'b1;

  function automatic int burst_last_beat(input int burst);
    return burst % BURSTS_PER_PAGE == LAST_BURST ? 7 : 15;
  endfunction

  task automatic check_page(input int group, input logic [39:0] address);
    int          wrong;
    logic [127:0] beat;
    logic [127:0] expected;
    wrong = 0;
    for (int b = 0; b < PAGE_BEATS; b++) begin
      beat = noc_memory.exists(longint'(address) + 16 * b) ? noc_memory[longint'(address) + 16 * b] : 'x;
      expected = case_pages[group * PAGE_BEATS + b];
      for (int k = 0; k < 16; k++) begin
        if (beat[8 * k +: 8] !== expected[8 * k +: 8]) begin
          if (wrong == 0) begin
            fail($sformatf("page %0d byte %0d is %02h, expected %02h", group, 16 * b + k, beat[8 * k +: 8],
                           expected[8 * k +: 8]));
          end
          wrong++;
        end
      end
    end
    if (wrong > 0) begin
      fail($sformatf("page %0d has %0d wrong bytes of %0d", group, wrong, 16 * PAGE_BEATS));
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      aw_bursts = 0;
      w_bursts = 0;
      w_beat = 0;
      b_sent = 0;
      records = 0;
      burst_address.delete();
      noc_memory.delete();
      m_axi_bvalid <= 1'b0;
    end else begin
      if (m_axi_awvalid === 1'b1) begin
        expected_address = page_address(aw_bursts / BURSTS_PER_PAGE) + 40'(256 * int'(aw_bursts % BURSTS_PER_PAGE));
        if (m_axi_awaddr !== expected_address || m_axi_awlen !== 8'(burst_last_beat(aw_bursts))
            || m_axi_awsize !== 3'd4 || m_axi_awburst !== 2'd1) begin
          fail($sformatf("burst %0d: address %h length %0d size %0d type %0d, expected address %h length %0d",
                         aw_bursts, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, expected_address,
                         burst_last_beat(aw_bursts)));
        end
        burst_address.push_back(m_axi_awaddr);
        aw_bursts++;
      end

      if (m_axi_wvalid === 1'b1) begin
        if (w_bursts < burst_address.size()) begin
          beat_address = burst_address[w_bursts] + 40'(16 * w_beat);
        end else begin
          beat_address = page_address(w_bursts / BURSTS_PER_PAGE)
                         + 40'(256 * int'(w_bursts % BURSTS_PER_PAGE) + 16 * w_beat);
        end
        noc_memory[longint'(beat_address)] = m_axi_wdata;
        if (m_axi_wstrb !== 16'hFFFF || m_axi_wlast !== (w_beat == burst_last_beat(w_bursts))) begin
          fail($sformatf("burst %0d beat %0d: wstrb %h wlast %b", w_bursts, w_beat, m_axi_wstrb, m_axi_wlast));
        end
        if (m_axi_wlast === 1'b1) begin
          w_bursts++;
          w_beat = 0;
        end else begin
          w_beat++;
        end
      end

      if (cpl_valid === 1'b1) begin
        expected_address = page_address(records);
        if (cpl_data !== {13'h0, case_status[records % GROUPS][0], 2'b00, 16'(records), expected_address[39:8]}) begin
          fail($sformatf("record %0d is %h, expected group %0d at page %h with special %b", records, cpl_data,
                         records, expected_address, case_status[records % GROUPS][0]));
        end
        if (b_sent < (records + 1) * BURSTS_PER_PAGE) begin
          fail($sformatf("record of group %0d after %0d write responses", records, b_sent));
        end
        if (records < GROUPS) begin
          check_page(records, {cpl_data[31:0], 8'h00});
        end
        records++;
      end

      if (m_axi_bvalid && m_axi_bready === 1'b1) begin
        b_sent++;
      end
      m_axi_bvalid <= (aw_bursts < w_bursts ? aw_bursts : w_bursts) > b_sent;
    end
  end

  // attention
  // One read in four cycles of the slot of the latest closed group, checked
  // against the tokens when the window lists the token as readable.
  logic        attn_on;
  logic [9:0]  pending_address [$];
  int          pending_group [$];
  logic        pending_check [$];
  int          attn_accepted;
  int          attn_answered;
  int          attn_checked;
  int          read_slot;
  int          read_group;
  logic        read_check;
  logic [9:0]  read_address;
  logic [31:0] pick;

  function automatic logic [255:0] window_word(input int group, input logic [9:0] address);
    int base;
    base = group * GROUP_BEATS + int'(address[7:3]) * BEATS_PER_TOKEN + int'(address[9]) * 16
           + int'(address[2:0]) * 2;
    if (base + 1 >= STREAM_BEATS) begin
      return 'x;
    end
    return {case_tokens[base + 1], case_tokens[base]};
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      pending_address.delete();
      pending_group.delete();
      pending_check.delete();
      attn_accepted = 0;
      attn_answered = 0;
      attn_checked = 0;
      attn_req_valid <= 1'b0;
      attn_req_addr <= '0;
    end else begin
      if (attn_rsp_valid === 1'b1) begin
        if (pending_address.size() == 0) begin
          fail("attention answer without a request");
        end else begin
          read_address = pending_address.pop_front();
          read_group = pending_group.pop_front();
          read_check = pending_check.pop_front();
          attn_answered++;
          if (read_check) begin
            attn_checked++;
            if (attn_rsp_data !== window_word(read_group, read_address)) begin
              fail($sformatf("read %03h of group %0d returned %h, expected %h", read_address, read_group,
                             attn_rsp_data, window_word(read_group, read_address)));
            end
          end
        end
      end

      if (attn_req_valid && attn_req_ready === 1'b1) begin
        read_slot = int'(attn_req_addr[8]);
        pending_address.push_back(attn_req_addr);
        pending_group.push_back(int'(attn_win_seq[16 * read_slot +: 16]));
        pending_check.push_back(attn_win_valid[read_slot] === 1'b1
                                && int'(attn_win_seq[16 * read_slot +: 16]) < GROUPS
                                && int'(attn_req_addr[7:3]) < int'(attn_win_tokens[6 * read_slot +: 6]));
        attn_accepted++;
      end

      if (!(attn_req_valid && attn_req_ready !== 1'b1)) begin
        read_slot = 1 - (stream_beats / GROUP_BEATS) % 2;
        pick = 32'(cycle) * 32'h9E37_79B1;
        pick = pick ^ (pick >> 16);
        attn_req_valid <= attn_on && cycle % 4 == 0 && attn_win_valid[read_slot] === 1'b1;
        attn_req_addr <= {pick[0], 1'(read_slot), pick[8:4], pick[3:1]};
      end
    end
  end

  // register port
  `include "tests/bench_axil.svh"

  task automatic wait_until(input string what, ref int count, input int target, input int timeout);
    int waited;
    waited = 0;
    while (count < target) begin
      @(negedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%0d of %0d %s after %0d cycles", count, target, what, timeout));
        return;
      end
    end
  endtask

  // inputs from time zero
  // Every input of the block is driven before the first edge; only the
  // block's own flops, the macros and the clock-gate latches start at random.
  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    stream_on = 1'b0;
    attn_on = 1'b0;
    kv_tvalid = 1'b0;
    attn_req_valid = 1'b0;
    attn_req_addr = '0;
    m_axi_bvalid = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;
  end

  // sequence
  initial begin
    load_case();

    // rst_n low at clk edge 1 only, cfg_rst_n at cfg_clk edges 1 and 2
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    @(negedge clk);
    cfg_rst_n = 1'b1;

    // free list, then the stream with reads
    for (int page = 0; page < POSTINGS; page++) begin
      reg_write(REG_FREE_HI, {24'h0, posting_high(page)});
    end
    @(negedge clk);
    stream_on = 1'b1;
    attn_on = 1'b1;
    wait_until("beats accepted", stream_beats, STREAM_BEATS, STREAM_TIMEOUT);
    attn_on = 1'b0;

    // drain and registers
    wait_until("completion records", records, GROUPS, DRAIN_TIMEOUT);
    repeat (50) @(negedge clk);
    if (records != GROUPS || aw_bursts != GROUPS * BURSTS_PER_PAGE || b_sent != GROUPS * BURSTS_PER_PAGE) begin
      fail($sformatf("%0d records, %0d bursts and %0d write responses, expected %0d, %0d and %0d", records,
                     aw_bursts, b_sent, GROUPS, GROUPS * BURSTS_PER_PAGE, GROUPS * BURSTS_PER_PAGE));
    end
    if (pending_address.size() != 0) begin
      fail($sformatf("%0d attention reads never answered", pending_address.size()));
    end
    if (attn_checked < STREAM_BEATS / 16) begin
      fail($sformatf("only %0d attention answers checked", attn_checked));
    end
    reg_expect(REG_PAGES, 32'hFFFF_FFFF, 32'(GROUPS), "PAGES");
    reg_expect(REG_GROUP_SEQ, 32'hFFFF, 32'(GROUPS), "GROUP_SEQ");
    reg_expect(REG_FREE_COUNT, 32'h3F, 32'(POSTINGS - GROUPS), "FREE_COUNT");
    reg_expect(REG_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS");
    reg_expect(REG_IRQ_STATUS, 32'h3E, 32'h0, "IRQ_STATUS error bits");
    finish_bench();
  end

endmodule
