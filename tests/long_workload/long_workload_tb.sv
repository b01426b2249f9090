// Long unbroken stream at one beat a cycle with every other port ready. The
// pace checks are in the bound kvq_flush_timing; this bench drives the
// ports, checks pages, records and attention answers, and prints the
// summary and the verdict.
module long_workload_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import kvq_pkg::*;
  import kvq_tb_pkg::*;

  // A flush one cycle longer slips each value release one cycle more per
  // group, so a stall must show after about 17 groups; 32 leaves a dozen or
  // more past that, and their pages fill the 32-entry free list once.
  localparam int GROUPS = 32;
  localparam int STREAM_BEATS = GROUPS * GROUP_BEATS;

  // Fewer lanes flush more slowly, and the stream waits for the flush.
  localparam int PACE = 8 / LANES;
  localparam int STREAM_TIMEOUT = 2 * PACE * STREAM_BEATS;
  localparam longint WATCHDOG_CYCLES = STREAM_TIMEOUT + 20000 * PACE;
  localparam int AXIL_TIMEOUT = 2000;
  localparam int DRAIN_TIMEOUT = 8 * PACE * GROUP_BEATS;
  localparam int OKAY = 0;
  localparam int LAST_BURST = BURSTS_PER_PAGE - 1;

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

  function automatic int total_errors();
    return errors + dut.u_flush_timing.errors;
  endfunction

  // equal neighbours shown once with their count, as in 2048*29
  function automatic string runs(input int values[$]);
    string text;
    int    count;
    text = "";
    for (int i = 0; i < values.size(); i += count) begin
      count = 1;
      while (i + count < values.size() && values[i + count] == values[i]) begin
        count++;
      end
      text = {text, count > 1 ? $sformatf(" %0d*%0d", values[i], count) : $sformatf(" %0d", values[i])};
    end
    return text == "" ? " none" : text;
  endfunction

  task automatic finish_bench();
    int     starts;
    longint cycles;
    int     stream_permille;
    int     permille;
    int     delays[$];
    int     gaps[$];
    int     spacings[$];
    int     read_gaps[$];
    int     spans[$];
    int     margins[$];

    starts = dut.u_flush_timing.starts;
    for (int g = 0; g < starts && g < GROUPS; g++) begin
      delays.push_back(dut.u_flush_timing.start_delay[g]);
    end
    for (int g = 1; g < starts && g < GROUPS; g++) begin
      gaps.push_back(dut.u_flush_timing.start_gap[g]);
    end
    for (int g = 1; g < GROUPS && dut.u_flush_timing.close_cycle[g] >= 0; g++) begin
      spacings.push_back(int'(dut.u_flush_timing.close_cycle[g] - dut.u_flush_timing.close_cycle[g - 1]));
    end
    for (int g = 0; g < GROUPS && dut.u_flush_timing.last_read_cycle[g] >= 0; g++) begin
      spans.push_back(int'(dut.u_flush_timing.last_read_cycle[g] - dut.u_flush_timing.start_cycle[g]));
      if (g > 0) begin
        read_gaps.push_back(int'(dut.u_flush_timing.first_read_cycle[g] - dut.u_flush_timing.last_read_cycle[g - 1]));
      end
    end

    // The value macro of group g is refilled by group g+2, whose first value
    // beat is beat 16 of its first token. At 8 lanes ingest stalls once this
    // falls below -8, when the value queue is full.
    for (int g = 0; g + 2 < GROUPS && dut.u_flush_timing.value_release_cycle[g] >= 0; g++) begin
      margins.push_back(int'(dut.u_flush_timing.value_start_cycle[g + 2] - dut.u_flush_timing.value_release_cycle[g]));
    end

    cycles = dut.u_flush_timing.last_accept_cycle - dut.u_flush_timing.first_accept_cycle + 1;
    stream_permille = cycles > 0 ? int'(longint'(dut.u_flush_timing.accepted) * 1000 / cycles) : 0;
    permille = dut.u_flush_timing.ingest_permille(GROUPS);
    dut.u_flush_timing.check_ingest(GROUPS);

    $display("INFO kv_tready checked from cycle %0d, after rst_n rose; %0d beats accepted in cycles %0d to %0d",
             dut.u_flush_timing.checked_from, dut.u_flush_timing.accepted, dut.u_flush_timing.first_accept_cycle,
             dut.u_flush_timing.last_accept_cycle);
    $display("INFO whole stream %0d per mille, %0d cycles with a beat refused", stream_permille,
             dut.u_flush_timing.refused_cycles);
    $display("INFO flush start to last read, cycles:%s", runs(spans));
    $display("INFO first read after the previous flush's last read, cycles:%s", runs(read_gaps));
    $display("INFO value macro release to the first value beat of its refill, cycles:%s", runs(margins));
    $display("INFO %0d attention reads accepted, %0d answered, %0d checked", attn_accepted, attn_answered,
             attn_checked);
    $display("SUMMARY lanes %0d groups %0d ingest_permille_from_group_2 %0d flush_gap%s group_spacing%s flush_start_delay%s",
             LANES, starts, permille, runs(gaps), runs(spacings), runs(delays));
    if (total_errors() == 0) begin
      $display("LONG WORKLOAD PASS");
    end else begin
      $display("LONG WORKLOAD FAIL: %0d failed checks", total_errors());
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

  // token data
  // Normal BF16 values of either sign between 2^-16 and 2^15, so that no
  // group sets its special bit.
  function automatic logic [15:0] channel_value(input int beat, input int channel);
    logic [31:0] h;
    h = (32'(beat) * 32'h9E37_79B1) ^ (32'(channel) * 32'h85EB_CA77);
    h = h ^ (h >> 15);
    h = h * 32'hC2B2_AE3D;
    h = h ^ (h >> 13);
    return {h[31], 8'd111 + {3'b0, h[20:16]}, h[6:0]};
  endfunction

  function automatic logic [127:0] beat_data(input int beat);
    logic [127:0] data;
    for (int i = 0; i < 8; i++) begin
      data[16*i +: 16] = channel_value(beat, i);
    end
    return data;
  endfunction

  // stream
  logic stream_on;
  int   stream_beats;
  int   next_beats;

  assign kv_tdata = beat_data(stream_beats);
  assign kv_tlast = stream_beats % BEATS_PER_TOKEN == BEATS_PER_TOKEN - 1;

  always @(posedge clk) begin
    if (!rst_n) begin
      stream_beats <= 0;
      kv_tvalid <= 1'b0;
    end else begin
      next_beats = stream_beats + int'(kv_tvalid && kv_tready);
      stream_beats <= next_beats;
      kv_tvalid <= stream_on && next_beats < STREAM_BEATS;
    end
  end

  // page addresses, one a group in posting order
  function automatic logic [39:0] page_address(input int page);
    return PAGE_BASE + 40'(longint'(page) * PAGE_STRIDE);
  endfunction

  // NoC and completion records
  // Both sit in one block, so that a record is compared with the B
  // responses sent before its edge.
  int aw_bursts;
  int w_bursts;
  int w_beat;
  int b_sent;
  int records;
  int burst_offset;
  logic [39:0] record_page;

  assign m_axi_awready = 1'b1;
  assign m_axi_wready = 1'b1;
  assign m_axi_bresp = 2'(OKAY);
  assign cpl_ready = 1'b1;

  function automatic int burst_last_beat(input int burst);
    return burst % BURSTS_PER_PAGE == LAST_BURST ? 7 : 15;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      aw_bursts = 0;
      w_bursts = 0;
      w_beat = 0;
      b_sent = 0;
      records = 0;
      m_axi_bvalid <= 1'b0;
    end else begin
      if (m_axi_awvalid === 1'b1) begin
        burst_offset = 256 * (aw_bursts % BURSTS_PER_PAGE);
        if (m_axi_awaddr !== page_address(aw_bursts / BURSTS_PER_PAGE) + 40'(burst_offset)
            || m_axi_awlen !== 8'(burst_last_beat(aw_bursts)) || m_axi_awsize !== 3'd4 || m_axi_awburst !== 2'd1) begin
          fail($sformatf("burst %0d: address %h length %0d size %0d type %0d", aw_bursts, m_axi_awaddr, m_axi_awlen,
                         m_axi_awsize, m_axi_awburst));
        end
        aw_bursts++;
      end

      if (m_axi_wvalid === 1'b1) begin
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
        record_page = page_address(records);
        if (cpl_data !== {16'h0, 16'(records), record_page[39:8]}) begin
          fail($sformatf("record %0d is %h, expected group %0d at page %h with no flag", records, cpl_data, records,
                         record_page));
        end
        if (b_sent < (records + 1) * BURSTS_PER_PAGE) begin
          fail($sformatf("record of group %0d after %0d write responses", records, b_sent));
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
  // Light reads, one in four cycles, of the slot of the latest closed group.
  // Its macros are closed or released, where the flush read and the group's
  // own queued words win, so the reads leave the pace of ingest and flush
  // as it is.
  logic       attn_on;
  logic [9:0] pending_address [$];
  int         pending_group [$];
  logic       pending_check [$];
  int         attn_accepted;
  int         attn_answered;
  int         attn_checked;
  int         read_slot;
  int         read_group;
  logic       read_check;
  logic [9:0] read_address;
  logic [31:0] pick;

  function automatic logic [255:0] window_word(input int group, input logic [9:0] address);
    int base;
    base = group * GROUP_BEATS + int'(address[7:3]) * BEATS_PER_TOKEN + int'(address[9]) * 16
           + int'(address[2:0]) * 2;
    return {beat_data(base + 1), beat_data(base)};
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

  // sequence
  logic [39:0] address;

  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    stream_on = 1'b0;
    attn_on = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // every page posted before the stream
    reg_expect(REG_ID, 32'hFFFF_FFFF, BLOCK_ID, "ID");
    for (int page = 0; page < GROUPS; page++) begin
      address = page_address(page);
      reg_write(REG_FREE_LO, address[31:0]);
      reg_write(REG_FREE_HI, {24'h0, address[39:32]});
    end
    reg_expect(REG_FREE_COUNT, 32'h3F, 32'(GROUPS), "FREE_COUNT");

    // stream and reads
    @(negedge clk);
    stream_on = 1'b1;
    attn_on = 1'b1;
    wait_until("beats accepted", stream_beats, STREAM_BEATS, STREAM_TIMEOUT);
    attn_on = 1'b0;

    // drain
    wait_until("completion records", records, GROUPS, DRAIN_TIMEOUT);
    repeat (50) @(negedge clk);
    if (pending_address.size() != 0) begin
      fail($sformatf("%0d attention reads never answered", pending_address.size()));
    end
    if (attn_checked < STREAM_BEATS / 8) begin
      fail($sformatf("only %0d attention answers checked", attn_checked));
    end
    if (dut.u_flush_timing.starts != GROUPS || dut.u_flush_timing.accepted != STREAM_BEATS) begin
      fail($sformatf("checker saw %0d flush starts and %0d beats", dut.u_flush_timing.starts,
                     dut.u_flush_timing.accepted));
    end
    if (aw_bursts != GROUPS * BURSTS_PER_PAGE || b_sent != GROUPS * BURSTS_PER_PAGE) begin
      fail($sformatf("%0d bursts and %0d write responses", aw_bursts, b_sent));
    end
    reg_expect(REG_PAGES, 32'hFFFF_FFFF, 32'(GROUPS), "PAGES");
    reg_expect(REG_GROUP_SEQ, 32'hFFFF, 32'(GROUPS), "GROUP_SEQ");
    reg_expect(REG_FREE_COUNT, 32'h3F, 32'h0, "FREE_COUNT");
    reg_expect(REG_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS");
    reg_expect(REG_STATUS, 32'h9, 32'h0, "STATUS flush busy and ingest stalled");
    finish_bench();
  end

endmodule
