// AXI4 write slave standing in for the NoC: page memory, B responses and master rule checks
module kvq_tb_noc
  import kvq_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         checks_on,
  input  longint       cycle,
  input  int           ready_percent,
  input  int           b_delay_max,
  input  int           b_allow,
  input  int           error_burst_a,
  input  int           error_burst_b,
  input  int           error_burst_c,
  input  int           error_burst_d,
  input  logic         arm,
  input  logic         arm_on,
  input  int           arm_slot,
  input  logic         m_axi_awvalid,
  output logic         m_axi_awready,
  input  logic [39:0]  m_axi_awaddr,
  input  logic [7:0]   m_axi_awlen,
  input  logic [2:0]   m_axi_awsize,
  input  logic [1:0]   m_axi_awburst,
  input  logic         m_axi_wvalid,
  output logic         m_axi_wready,
  input  logic [127:0] m_axi_wdata,
  input  logic [15:0]  m_axi_wstrb,
  input  logic         m_axi_wlast,
  output logic         m_axi_bvalid,
  input  logic         m_axi_bready,
  output logic [1:0]   m_axi_bresp,
  output int           errors,
  output int           pages_started,
  output int           bursts_done,
  output int           beats_in_burst,
  output int           b_sent,
  output longint       last_b_cycle,
  output longint       first_aw_cycle
);

  localparam int SLOT_BEATS = PAGE_STRIDE / 16;

  // page memory, one slot per free-list address the bench may post
  logic [127:0] memory [PAGE_SLOTS * SLOT_BEATS];
  logic         armed [PAGE_SLOTS];
  int           burst_next [PAGE_SLOTS];
  int           b_count [PAGE_SLOTS];
  longint       b_last_cycle [PAGE_SLOTS];
  logic         write_error [PAGE_SLOTS];

  // address and data channels, waiting to be paired
  logic [39:0]  aw_address [$];
  logic [7:0]   aw_length [$];
  int           aw_slot [$];
  logic [127:0] w_data [$];
  logic         w_last [$];

  // write responses, oldest first
  int           b_slot [$];
  logic [1:0]   b_code [$];
  longint       b_due [$];

  // previous edge, for the hold rules
  logic         aw_waiting;
  logic [39:0]  aw_waiting_address;
  logic [7:0]   aw_waiting_length;
  logic [2:0]   aw_waiting_size;
  logic [1:0]   aw_waiting_burst;
  logic         w_waiting;
  logic [127:0] w_waiting_data;
  logic [15:0]  w_waiting_strobe;
  logic         w_waiting_last;

  int           beat;
  int           started;
  int           done;
  int           sent;
  longint       offset;
  int           slot;
  logic [39:0]  address;
  logic [1:0]   code;

  initial errors = 0;

  task automatic fail(input string text);
    $display("BENCH FAIL cycle %0d: noc: %s", cycle, text);
    errors++;
  endtask

  function automatic int slot_of(input logic [39:0] byte_address);
    longint distance;
    distance = longint'(byte_address) - longint'(PAGE_BASE);
    if (distance < 0 || distance >= longint'(PAGE_SLOTS) * PAGE_STRIDE) begin
      return -1;
    end
    return int'(distance / PAGE_STRIDE);
  endfunction

  function automatic logic [127:0] poison(input int slot_index, input int beat_index);
    return {8{16'hDEAD}} ^ {96'h0, 16'(slot_index), 16'(beat_index)};
  endfunction

  always @(posedge clk) begin
    m_axi_awready <= ready_percent >= 100 || $urandom_range(99) < ready_percent;
    m_axi_wready <= ready_percent >= 100 || $urandom_range(99) < ready_percent;

    if (arm) begin
      for (int i = 0; i < SLOT_BEATS; i++) begin
        memory[arm_slot * SLOT_BEATS + i] = poison(arm_slot, i);
      end
      armed[arm_slot] = arm_on;
      burst_next[arm_slot] = 0;
      b_count[arm_slot] = 0;
      b_last_cycle[arm_slot] = 0;
      write_error[arm_slot] = 1'b0;
    end

    if (!rst_n || !checks_on) begin
      aw_address.delete();
      aw_length.delete();
      aw_slot.delete();
      w_data.delete();
      w_last.delete();
      b_slot.delete();
      b_code.delete();
      b_due.delete();
      beat = 0;
      started = 0;
      done = 0;
      sent = 0;
      aw_waiting = 1'b0;
      w_waiting = 1'b0;
      m_axi_bvalid <= 1'b0;
      m_axi_bresp <= 2'b00;
      if (!rst_n && !arm) begin
        for (int s = 0; s < PAGE_SLOTS; s++) begin
          armed[s] = 1'b0;
        end
      end
    end else begin

      // hold rules
      if ($isunknown({m_axi_awvalid, m_axi_wvalid, m_axi_bready})) begin
        fail("awvalid, wvalid or bready unknown");
      end
      if (aw_waiting && !m_axi_awvalid) begin
        fail("awvalid fell before awready");
      end
      if (aw_waiting && m_axi_awvalid && {m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst} !==
          {aw_waiting_address, aw_waiting_length, aw_waiting_size, aw_waiting_burst}) begin
        fail("address channel changed while waiting");
      end
      if (w_waiting && !m_axi_wvalid) begin
        fail("wvalid fell before wready");
      end
      if (w_waiting && m_axi_wvalid && {m_axi_wdata, m_axi_wstrb, m_axi_wlast} !==
          {w_waiting_data, w_waiting_strobe, w_waiting_last}) begin
        fail("data channel changed while waiting");
      end
      aw_waiting = m_axi_awvalid && !m_axi_awready;
      aw_waiting_address = m_axi_awaddr;
      aw_waiting_length = m_axi_awlen;
      aw_waiting_size = m_axi_awsize;
      aw_waiting_burst = m_axi_awburst;
      w_waiting = m_axi_wvalid && !m_axi_wready;
      w_waiting_data = m_axi_wdata;
      w_waiting_strobe = m_axi_wstrb;
      w_waiting_last = m_axi_wlast;

      // write address
      if (m_axi_awvalid && m_axi_awready) begin
        slot = slot_of(m_axi_awaddr);
        if (m_axi_awaddr[7:0] != 8'h00) begin
          fail($sformatf("burst address %h not 256-byte aligned", m_axi_awaddr));
        end
        if (m_axi_awsize != 3'd4 || m_axi_awburst != 2'd1) begin
          fail($sformatf("burst size %0d type %0d", m_axi_awsize, m_axi_awburst));
        end
        if (slot < 0) begin
          fail($sformatf("burst address %h outside every page the bench posted", m_axi_awaddr));
        end else begin
          offset = longint'(m_axi_awaddr) - longint'(PAGE_BASE) - longint'(slot) * PAGE_STRIDE;
          if (!armed[slot]) begin
            fail($sformatf("burst to %h, a page that is not on the free list", m_axi_awaddr));
          end
          if (offset != longint'(burst_next[slot]) * 256) begin
            fail($sformatf("burst to page offset %0d, expected %0d", offset, burst_next[slot] * 256));
          end
          if (m_axi_awlen != (burst_next[slot] == BURSTS_PER_PAGE - 1 ? 8'd7 : 8'd15)) begin
            fail($sformatf("burst %0d of a page has awlen %0d", burst_next[slot], m_axi_awlen));
          end
          if (offset + (longint'(m_axi_awlen) + 1) * 16 > PAGE_BYTES) begin
            fail($sformatf("burst at page offset %0d runs past the page", offset));
          end
          if (burst_next[slot] == 0) begin
            started++;
            first_aw_cycle <= cycle;
          end
          burst_next[slot] = burst_next[slot] + 1;
        end
        aw_address.push_back(m_axi_awaddr);
        aw_length.push_back(m_axi_awlen);
        aw_slot.push_back(slot);
      end

      // write data
      if (m_axi_wvalid && m_axi_wready) begin
        if (m_axi_wstrb != 16'hFFFF) begin
          fail($sformatf("wstrb %h", m_axi_wstrb));
        end
        w_data.push_back(m_axi_wdata);
        w_last.push_back(m_axi_wlast);
      end

      // pair beats with their burst
      while (aw_address.size() > 0 && w_data.size() > 0) begin
        address = aw_address[0] + 40'(beat * 16);
        slot = aw_slot[0];
        if (w_last[0] != (beat == int'(aw_length[0]))) begin
          fail($sformatf("wlast %0d on beat %0d of a %0d-beat burst", w_last[0], beat + 1, aw_length[0] + 1));
        end
        if (slot >= 0) begin
          offset = longint'(address) - longint'(PAGE_BASE) - longint'(slot) * PAGE_STRIDE;
          if (offset < PAGE_BYTES) begin
            memory[slot * SLOT_BEATS + int'(offset / 16)] = w_data[0];
          end
        end
        void'(w_data.pop_front());
        void'(w_last.pop_front());
        beat++;
        if (beat > int'(aw_length[0])) begin
          code = 2'b00;
          if (done == error_burst_a || done == error_burst_c || done == error_burst_d) begin
            code = 2'b10;
          end else if (done == error_burst_b) begin
            code = 2'b11;
          end
          b_slot.push_back(slot);
          b_code.push_back(code);
          b_due.push_back(cycle + longint'($urandom_range(b_delay_max)));
          done++;
          beat = 0;
          void'(aw_address.pop_front());
          void'(aw_length.pop_front());
          void'(aw_slot.pop_front());
        end
      end

      // write responses
      if (m_axi_bvalid && m_axi_bready) begin
        slot = b_slot.pop_front();
        code = b_code.pop_front();
        void'(b_due.pop_front());
        if (slot >= 0) begin
          b_count[slot] = b_count[slot] + 1;
          b_last_cycle[slot] = cycle;
          if (code != 2'b00) begin
            write_error[slot] = 1'b1;
          end
        end
        sent++;
        last_b_cycle <= cycle;
      end
      if (m_axi_bvalid && !m_axi_bready) begin
        m_axi_bvalid <= 1'b1;
      end else if (b_slot.size() > 0 && b_due[0] <= cycle && sent < b_allow) begin
        m_axi_bvalid <= 1'b1;
        m_axi_bresp <= b_code[0];
      end else begin
        m_axi_bvalid <= 1'b0;
      end
    end

    pages_started <= started;
    bursts_done <= done;
    beats_in_burst <= beat + w_data.size();
    b_sent <= sent;
  end

endmodule
