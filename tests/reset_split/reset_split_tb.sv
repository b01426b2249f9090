// Register writes whose address and data are taken on either side of an rst_n pulse
module reset_split_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import kvq_pkg::*;
  import kvq_tb_pkg::*;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int ACCESS_TIMEOUT = 400;
  localparam longint WATCHDOG_CYCLES = 200000;

  // offsets of the late half after the early one, in clk cycles
  localparam int LATE_GAP = 40;
  localparam int FREE_HI_GAP = 60;

  `include "tests/bench_harness.svh"

  function automatic logic cfg_edge(input longint edge_number);
    return edge_number % 2 == 1;
  endfunction

  function automatic string signed_offset(input int offset);
    return offset < 0 ? $sformatf("%0d", offset) : $sformatf("+%0d", offset);
  endfunction

  function automatic string phase_name(input logic on_cfg_edge);
    string name;
    name = on_cfg_edge ? "cfg" : "between";
    return name;
  endfunction

  // No stream, reads or pages: the data path stays idle with its partners ready.
  assign kv_tvalid = 1'b0;
  assign kv_tdata = 128'h0;
  assign kv_tlast = 1'b0;
  assign attn_req_valid = 1'b0;
  assign attn_req_addr = 10'h0;
  assign m_axi_awready = 1'b1;
  assign m_axi_wready = 1'b1;
  assign m_axi_bvalid = 1'b0;
  assign m_axi_bresp = 2'b00;
  assign cpl_ready = 1'b1;
  assign scan_en = 1'b0;
  assign scan_in = 16'h0;

  // verdict
  int errors;
  int cases;
  int failed_cases;

  initial begin
    errors = 0;
    cases = 0;
    failed_cases = 0;
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 200) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    end
  endtask

  task automatic finish_bench();
    $display("INFO %0d cases, %0d failed", cases, failed_cases);
    if (errors == 0) begin
      $display("RESET SPLIT PASS");
    end else begin
      $display("RESET SPLIT FAIL: %0d failed checks", errors);
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
      finish_bench();
    end
  end

  // handshakes, by the number of the clk edge they took place at
  longint aw_edge;
  longint w_edge;
  longint ar_edge;
  longint b_edge;
  longint r_edge;
  logic [1:0]  b_code;
  logic [1:0]  r_code;
  logic [31:0] r_data;

  always @(posedge cfg_clk) begin
    if (s_axil_awvalid && s_axil_awready === 1'b1) begin
      aw_edge = cycle + 1;
    end
    if (s_axil_wvalid && s_axil_wready === 1'b1) begin
      w_edge = cycle + 1;
    end
    if (s_axil_arvalid && s_axil_arready === 1'b1) begin
      ar_edge = cycle + 1;
    end
    if (s_axil_bready && s_axil_bvalid === 1'b1) begin
      b_edge = cycle + 1;
      b_code = s_axil_bresp;
    end
    if (s_axil_rready && s_axil_rvalid === 1'b1) begin
      r_edge = cycle + 1;
      r_code = s_axil_rresp;
      r_data = s_axil_rdata;
    end
  end

  // Cycle-exact driver
  // On each falling clk edge the inputs for the next rising edge are set from
  // the plan: a channel is offered from its edge on until it is taken, and
  // rst_n is low from reset_from for reset_cycles edges. An edge of -1 leaves
  // the channel or the reset out. The access ends with its response, once the
  // reset of the plan has ended.
  task automatic access(input longint aw_from, input longint w_from, input longint ar_from,
                        input logic [7:0] address, input logic [31:0] data, input longint reset_from,
                        input int reset_cycles);
    longint next;
    longint started;
    logic   write;
    write = aw_from >= 0 || w_from >= 0;
    aw_edge = -1;
    w_edge = -1;
    ar_edge = -1;
    b_edge = -1;
    r_edge = -1;
    started = cycle;
    s_axil_awaddr = address;
    s_axil_araddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    forever begin
      next = cycle + 1;
      rst_n = !(reset_from >= 0 && next >= reset_from && next < reset_from + longint'(reset_cycles));
      s_axil_awvalid = aw_from >= 0 && next >= aw_from && aw_edge < 0;
      s_axil_wvalid = w_from >= 0 && next >= w_from && w_edge < 0;
      s_axil_arvalid = ar_from >= 0 && next >= ar_from && ar_edge < 0;
      @(negedge clk);
      if ((write ? b_edge : r_edge) >= 0 && (reset_from < 0 || cycle >= reset_from + longint'(reset_cycles))) begin
        break;
      end
      if (cycle - started > longint'(ACCESS_TIMEOUT)) begin
        fail($sformatf("access to %02h not answered after %0d cycles: address edge %0d, data edge %0d, read edge %0d",
                       address, ACCESS_TIMEOUT, aw_edge, w_edge, ar_edge));
        break;
      end
    end
    rst_n = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  // ordinary accesses from the next edge on
  task automatic reg_write(input logic [7:0] address, input logic [31:0] data, input string name);
    access(cycle + 1, cycle + 1, -1, address, data, -1, 0);
    if (b_edge >= 0 && b_code != 2'(OKAY)) begin
      fail($sformatf("write of %h to %s answered %0d", data, name, b_code));
    end
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string name);
    access(-1, -1, cycle + 1, address, 32'h0, -1, 0);
    if (r_edge >= 0 && r_code != 2'(OKAY)) begin
      fail($sformatf("read of %s answered %0d", name, r_code));
    end else if (r_edge >= 0 && (r_data & mask) !== (expected & mask)) begin
      fail($sformatf("%s reads %h, expected %h under mask %h", name, r_data, expected, mask));
    end
  endtask

  task automatic settle();
    repeat (10) @(negedge clk);
  endtask

  // registers as the reset leaves them, with nothing executed since
  task automatic expect_reset_state(input string name);
    reg_expect(REG_FREE_LOW, 32'h3F, 32'h0, {"FREE_LOW after ", name});
    reg_expect(REG_FREE_COUNT, 32'h3F, 32'h0, {"FREE_COUNT after ", name});
    reg_expect(REG_FREE_LO, 32'hFFFF_FFFF, 32'h0, {"FREE_LO after ", name});
    reg_expect(REG_ERRORS, 32'hFFFF_FFFF, 32'h0, {"ERRORS after ", name});
    reg_expect(REG_STATUS, 32'h12, 32'h2, {"STATUS free list empty and low after ", name});
  endtask

  // then an ordinary write and read
  task automatic expect_port_working(input string name);
    reg_write(REG_FREE_LOW, 32'h3, {"FREE_LOW after ", name});
    reg_expect(REG_FREE_LOW, 32'h3F, 32'h3, {"FREE_LOW written after ", name});
    reg_write(REG_FREE_LOW, 32'h0, {"FREE_LOW after ", name});
  endtask

  task automatic close_case(input string name, input int errors_before);
    cases++;
    if (errors == errors_before) begin
      $display("CASE %s: pass", name);
    end else begin
      failed_cases++;
      $display("CASE %s: FAIL", name);
    end
  endtask

  // the first edge of the wanted kind at least distance edges ahead
  function automatic longint edge_ahead(input int distance, input logic on_cfg_edge);
    longint edge_number;
    edge_number = cycle + longint'(distance);
    if (cfg_edge(edge_number) != on_cfg_edge) begin
      edge_number++;
    end
    return edge_number;
  endfunction

  // One half of a write is taken at early_offset edges from the first edge
  // with rst_n low and the other half is offered late_gap cycles after it, or
  // in the first cycle after rst_n rises when late_gap is 0. The write must
  // be answered SLVERR and leave no trace.
  task automatic split_case(input logic [7:0] address, input logic [31:0] data, input logic data_first,
                            input int reset_cycles, input logic reset_on_cfg_edge, input int early_offset,
                            input int late_gap);
    string  name;
    string  register_name;
    string  order_name;
    string  late_name;
    int     errors_before;
    longint reset_from;
    longint early;
    longint late;
    longint early_taken;
    longint late_taken;
    errors_before = errors;
    register_name = address == REG_FREE_HI ? "free_hi" : "free_low";
    order_name = data_first ? "w_first" : "aw_first";
    late_name = late_gap == 0 ? "_first_cycle" : signed_offset(late_gap);
    name = $sformatf("%s %s rst%0d %s early%s late%s", register_name, order_name, reset_cycles,
                     phase_name(reset_on_cfg_edge), signed_offset(early_offset), late_name);

    if (address == REG_FREE_HI) begin
      reg_write(REG_FREE_LO, 32'h00AB_CD00, "FREE_LO");
    end
    settle();
    reset_from = edge_ahead(12, reset_on_cfg_edge);
    early = reset_from + longint'(early_offset);
    late = late_gap == 0 ? reset_from + longint'(reset_cycles) : early + longint'(late_gap);
    if (!cfg_edge(early)) begin
      fail($sformatf("%s: the early half is planned for edge %0d, which is not a cfg_clk edge", name, early));
    end
    if (data_first) begin
      access(late, early, -1, address, data, reset_from, reset_cycles);
      early_taken = w_edge;
      late_taken = aw_edge;
    end else begin
      access(early, late, -1, address, data, reset_from, reset_cycles);
      early_taken = aw_edge;
      late_taken = w_edge;
    end

    if (early_taken != early) begin
      fail($sformatf("%s: early half taken at edge %0d, planned for %0d (rst_n low from %0d)", name, early_taken,
                     early, reset_from));
    end
    if (late_gap == 0 && (late_taken < late || late_taken > late + 5)) begin
      fail($sformatf("%s: late half offered in the first cycle after rst_n rose, edge %0d, taken at edge %0d", name,
                     late, late_taken));
    end
    if (late_gap != 0 && late_taken > late + 1) begin
      fail($sformatf("%s: late half offered at edge %0d taken at edge %0d", name, late, late_taken));
    end
    if (b_edge >= 0 && b_code != 2'(SLVERR)) begin
      fail($sformatf("%s: write answered %0d, expected SLVERR", name, b_code));
    end
    expect_reset_state(name);
    expect_port_working(name);
    close_case(name, errors_before);
  endtask

  // A whole write taken at the edge at which the flag rises, or, when that is
  // no cfg_clk edge, at the one before, so that it is in flight while rst_n is
  // low.
  task automatic whole_case(input int reset_cycles, input logic reset_on_cfg_edge, input int offset);
    string  name;
    int     errors_before;
    longint reset_from;
    longint taken;
    errors_before = errors;
    name = $sformatf("free_low whole rst%0d %s at%s", reset_cycles, phase_name(reset_on_cfg_edge),
                     signed_offset(offset));
    settle();
    reset_from = edge_ahead(12, reset_on_cfg_edge);
    taken = reset_from + longint'(offset);
    access(taken, taken, -1, REG_FREE_LOW, 32'h9, reset_from, reset_cycles);
    if (aw_edge != taken || w_edge != taken) begin
      fail($sformatf("%s: address taken at edge %0d and data at %0d, planned for %0d", name, aw_edge, w_edge,
                     taken));
    end
    if (b_edge >= 0 && b_code != 2'(SLVERR)) begin
      fail($sformatf("%s: write answered %0d, expected SLVERR", name, b_code));
    end
    expect_reset_state(name);
    expect_port_working(name);
    close_case(name, errors_before);
  endtask

  // An ordinary write, then a read after a second reset of the same form,
  // each offered in the first cycle after rst_n rises. A write taken at the
  // first cfg_clk edge that sees the reset flag is refused, and after a short
  // pulse that edge can come after the rise, so the write is then repeated.
  task automatic first_cycle_case(input int reset_cycles, input logic reset_on_cfg_edge);
    string  name;
    int     errors_before;
    longint reset_from;
    longint rise;
    longint flag_seen;
    errors_before = errors;
    name = $sformatf("first_cycle rst%0d %s", reset_cycles, phase_name(reset_on_cfg_edge));

    settle();
    reset_from = edge_ahead(12, reset_on_cfg_edge);
    rise = reset_from + longint'(reset_cycles);
    flag_seen = cfg_edge(reset_from + 1) ? reset_from + 1 : reset_from + 2;
    access(rise, rise, -1, REG_FREE_LOW, 32'h7, reset_from, reset_cycles);
    if (aw_edge == flag_seen && w_edge == flag_seen) begin
      $display("INFO %s: write offered at edge %0d taken at edge %0d, the first that sees the flag", name, rise,
               aw_edge);
      if (b_edge >= 0 && b_code != 2'(SLVERR)) begin
        fail($sformatf("%s: write taken at edge %0d, the first that sees the flag, answered %0d, expected SLVERR",
                       name, aw_edge, b_code));
      end
      reg_expect(REG_FREE_LOW, 32'h3F, 32'h0, {"FREE_LOW after a write refused at the flag's edge, ", name});
      reg_write(REG_FREE_LOW, 32'h7, {"FREE_LOW, repeated after ", name});
    end else if (aw_edge < rise || aw_edge > rise + 5 || w_edge < rise || w_edge > rise + 5) begin
      fail($sformatf("%s: write offered at edge %0d, the first after rst_n rose, taken at edges %0d and %0d", name,
                     rise, aw_edge, w_edge));
    end else if (b_edge >= 0 && b_code != 2'(OKAY)) begin
      fail($sformatf("%s: write offered in the first cycle after rst_n rose (edge %0d), taken at %0d, answered %0d",
                     name, rise, aw_edge, b_code));
    end
    reg_expect(REG_FREE_LOW, 32'h3F, 32'h7, {"FREE_LOW written in the first cycle after ", name});

    settle();
    reset_from = edge_ahead(12, reset_on_cfg_edge);
    rise = reset_from + longint'(reset_cycles);
    access(-1, -1, rise, REG_FREE_LOW, 32'h0, reset_from, reset_cycles);
    if (ar_edge < rise || ar_edge > rise + 5) begin
      fail($sformatf("%s: read offered at edge %0d, the first after rst_n rose, taken at edge %0d", name, rise,
                     ar_edge));
    end
    if (r_edge >= 0 && (r_code != 2'(OKAY) || r_data[5:0] !== 6'h0)) begin
      fail($sformatf("%s: FREE_LOW read in the first cycle after rst_n rose answered %0d with %h", name, r_code,
                     r_data));
    end
    close_case(name, errors_before);
  endtask

  // sequence
  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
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
    reg_expect(REG_ID, 32'hFFFF_FFFF, BLOCK_ID, "ID");

    // Halves of a FREE_LOW write around one- and two-cycle pulses. The early
    // half is taken on cfg_clk edges from six cycles before the first edge
    // with rst_n low to the first edge at which the port sees the flag: two
    // edges on when that edge is a cfg_clk edge, one when it falls between.
    for (int reset_cycles = 1; reset_cycles <= 2; reset_cycles++) begin
      for (int on_cfg = 1; on_cfg >= 0; on_cfg--) begin
        for (int data_first = 0; data_first < 2; data_first++) begin
          for (int offset = on_cfg == 1 ? -6 : -5; offset <= (on_cfg == 1 ? 2 : 1); offset += 2) begin
            split_case(REG_FREE_LOW, 32'h9, data_first == 1, reset_cycles, on_cfg == 1, offset, LATE_GAP);
            split_case(REG_FREE_LOW, 32'h9, data_first == 1, reset_cycles, on_cfg == 1, offset, 0);
          end
        end
        whole_case(reset_cycles, on_cfg == 1, on_cfg == 1 ? 0 : -1);
        first_cycle_case(reset_cycles, on_cfg == 1);
      end
    end

    // A FREE_HI posting cut by a one-cycle pulse a few cycles after its first
    // half, with FREE_LO set before; the other half comes 30 cfg_clk cycles
    // after the first.
    for (int data_first = 0; data_first < 2; data_first++) begin
      for (int on_cfg = 1; on_cfg >= 0; on_cfg--) begin
        split_case(REG_FREE_HI, 32'h5, data_first == 1, 1, on_cfg == 1, on_cfg == 1 ? -4 : -3, FREE_HI_GAP);
      end
    end
    finish_bench();
  end

endmodule
