// Control and status registers.
// The AXI4-Lite side on cfg_clk hands one access at a time over by a toggle;
// here it is decoded in one cycle, executed in the next and answered in the
// third by the response toggle. rst_n is stretched into reset_flag, which
// lasts at least two cycles and until the cfg_clk side has copied it, so that
// a short rst_n pulse between two cfg_clk edges cannot replay the last access.
module kvq_regs
  import kvq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        scan_en,

  // AXI4-Lite slave
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [7:0]  s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  // ingest, window and flush
  output logic        ctrl_enable,
  input  logic        status_flush_busy,
  input  logic        status_ingest_stalled,
  input  logic        ev_frame_err,
  input  logic [15:0] group_seq,

  // page writer
  output logic        free_post_valid,
  output logic [31:0] free_post_address,
  input  logic        free_post_refused,
  input  logic [5:0]  free_count,
  input  logic        status_cpl_full,
  input  logic        ev_page_done,
  input  logic        ev_write_error,
  input  logic        ev_free_wait,

  output logic        irq
);

  // cfg_clk side
  logic        reset_flag;
  logic        response_toggle;
  logic [31:0] response_data;
  logic        response_error;
  logic        request_toggle;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        flag_copy;

  kvq_axil_port u_axil_port (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .scan_en(scan_en),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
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
    .reset_flag(reset_flag),
    .response_toggle(response_toggle),
    .response_data(response_data),
    .response_error(response_error),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .flag_copy(flag_copy)
  );

  // reset flag
  logic flag_age;

  always_ff @(posedge clk) begin
    flag_age <= reset_flag;
    if (!rst_n) begin
      reset_flag <= 1'b1;
    end else if (flag_age && flag_copy) begin
      reset_flag <= 1'b0;
    end
  end

  // request detect
  logic request_copy;
  logic request_pending;
  logic hold_crossing;

  assign hold_crossing = reset_flag || !cfg_rst_n;
  assign request_pending = !hold_crossing && (request_toggle != request_copy);

  always_ff @(posedge clk) begin
    if (!rst_n || hold_crossing) begin
      request_copy <= 1'b0;
    end else if (request_pending) begin
      request_copy <= request_toggle;
    end
  end

  // decode
  localparam int CTRL = 0;
  localparam int STATUS = 1;
  localparam int IRQ_STATUS = 2;
  localparam int IRQ_ENABLE = 3;
  localparam int FREE_LO = 4;
  localparam int FREE_HI = 5;
  localparam int FREE_COUNT = 6;
  localparam int GROUP_SEQ = 7;
  localparam int PAGES = 8;
  localparam int ERRORS = 9;
  localparam int ID = 10;
  localparam int FREE_LOW = 11;
  localparam int REGISTERS = 12;

  logic [REGISTERS-1:0] decode;

  assign decode[CTRL] = request_address == REG_CTRL;
  assign decode[STATUS] = request_address == REG_STATUS;
  assign decode[IRQ_STATUS] = request_address == REG_IRQ_STATUS;
  assign decode[IRQ_ENABLE] = request_address == REG_IRQ_ENABLE;
  assign decode[FREE_LO] = request_address == REG_FREE_LO;
  assign decode[FREE_HI] = request_address == REG_FREE_HI;
  assign decode[FREE_COUNT] = request_address == REG_FREE_COUNT;
  assign decode[GROUP_SEQ] = request_address == REG_GROUP_SEQ;
  assign decode[PAGES] = request_address == REG_PAGES;
  assign decode[ERRORS] = request_address == REG_ERRORS;
  assign decode[ID] = request_address == REG_ID;
  assign decode[FREE_LOW] = request_address == REG_FREE_LOW;

  // decode stage
  logic                 execute;
  logic                 exec_clk;
  logic                 exec_write;
  logic [REGISTERS-1:0] exec_select;
  logic [31:0]          free_lo;
  logic                 free_lo_aligned;
  logic                 posting;
  logic [7:0]           free_hi;

  assign free_lo_aligned = free_lo[7:0] == 8'd0;
  assign posting = request_pending && request_write && decode[FREE_HI];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      execute <= 1'b0;
      free_post_valid <= 1'b0;
    end else begin
      execute <= request_pending;
      free_post_valid <= posting && free_lo_aligned;
    end
  end

  kvq_clock_gate u_exec_gate (
    .clk(clk),
    .enable(request_pending),
    .scan_en(scan_en),
    .gated_clk(exec_clk)
  );

  always_ff @(posedge exec_clk) begin
    exec_write <= request_write;
    exec_select <= decode;
    free_hi <= request_data[7:0];
  end

  assign free_post_address = {free_hi, free_lo[31:8]};

  // execute stage
  logic       write_strobe;
  logic       unlisted;
  logic       misaligned;
  logic       respond;
  logic       exec_error;
  logic [5:0] irq_status;
  logic [5:0] irq_enable;

  assign write_strobe = execute && exec_write;
  assign unlisted = exec_select == '0;
  assign misaligned = write_strobe && exec_select[FREE_HI] && !free_lo_aligned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b1;
      irq_enable <= '0;
      respond <= 1'b0;
      exec_error <= 1'b0;
    end else begin
      respond <= execute;
      exec_error <= execute && (unlisted || misaligned);
      if (write_strobe && exec_select[CTRL]) begin
        ctrl_enable <= request_data[0];
      end
      if (write_strobe && exec_select[IRQ_ENABLE]) begin
        irq_enable <= request_data[5:0];
      end
    end
  end

  logic free_lo_clk;

  kvq_clock_gate u_free_lo_gate (
    .clk(clk),
    .enable(!rst_n || (write_strobe && exec_select[FREE_LO])),
    .scan_en(scan_en),
    .gated_clk(free_lo_clk)
  );

  always_ff @(posedge free_lo_clk) begin
    if (!rst_n) begin
      free_lo <= '0;
    end else begin
      free_lo <= request_data;
    end
  end

  logic       free_low_clk;
  logic [5:0] free_low;

  kvq_clock_gate u_free_low_gate (
    .clk(clk),
    .enable(!rst_n || (write_strobe && exec_select[FREE_LOW])),
    .scan_en(scan_en),
    .gated_clk(free_low_clk)
  );

  always_ff @(posedge free_low_clk) begin
    if (!rst_n) begin
      free_low <= '0;
    end else begin
      free_low <= request_data[5:0];
    end
  end

  // counters
  logic        refusal;
  logic [31:0] pages;
  logic [15:0] refused_postings;
  logic [15:0] write_error_pages;
  logic        pages_clk;
  logic        refused_clk;
  logic        write_error_clk;

  assign refusal = free_post_refused || (respond && exec_error && exec_select[FREE_HI]);

  kvq_clock_gate u_pages_gate (
    .clk(clk),
    .enable(!rst_n || ev_page_done),
    .scan_en(scan_en),
    .gated_clk(pages_clk)
  );

  // The low half's carry is registered so that no path runs through all 32 bits.
  logic pages_low_full;

  always_ff @(posedge pages_clk) begin
    if (!rst_n) begin
      pages <= '0;
      pages_low_full <= 1'b0;
    end else begin
      pages[15:0] <= pages[15:0] + 16'd1;
      pages_low_full <= pages[15:0] == 16'hFFFE;
      if (pages_low_full) begin
        pages[31:16] <= pages[31:16] + 16'd1;
      end
    end
  end

  kvq_clock_gate u_refused_gate (
    .clk(clk),
    .enable(!rst_n || (refusal && refused_postings != 16'hFFFF)),
    .scan_en(scan_en),
    .gated_clk(refused_clk)
  );

  always_ff @(posedge refused_clk) begin
    if (!rst_n) begin
      refused_postings <= '0;
    end else begin
      refused_postings <= refused_postings + 16'd1;
    end
  end

  kvq_clock_gate u_write_error_gate (
    .clk(clk),
    .enable(!rst_n || (ev_write_error && write_error_pages != 16'hFFFF)),
    .scan_en(scan_en),
    .gated_clk(write_error_clk)
  );

  always_ff @(posedge write_error_clk) begin
    if (!rst_n) begin
      write_error_pages <= '0;
    end else begin
      write_error_pages <= write_error_pages + 16'd1;
    end
  end

  // interrupt; an event in the cycle of a clear keeps its bit set
  logic [5:0] irq_set;
  logic [5:0] irq_clear;
  logic       free_list_low;

  assign free_list_low = free_count < free_low;
  assign irq_set = {free_list_low, ev_free_wait, refusal, ev_frame_err, ev_write_error, ev_page_done};
  assign irq_clear = (write_strobe && exec_select[IRQ_STATUS]) ? request_data[5:0] : 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq <= |(irq_status & irq_enable);
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (exec_select[CTRL]) begin
      read_value = read_value | {31'd0, ctrl_enable};
    end
    if (exec_select[STATUS]) begin
      read_value = read_value | {27'd0, free_list_low, status_ingest_stalled, status_cpl_full, free_count == 6'd0, status_flush_busy};
    end
    if (exec_select[IRQ_STATUS]) begin
      read_value = read_value | {26'd0, irq_status};
    end
    if (exec_select[IRQ_ENABLE]) begin
      read_value = read_value | {26'd0, irq_enable};
    end
    if (exec_select[FREE_LO]) begin
      read_value = read_value | free_lo;
    end
    if (exec_select[FREE_COUNT]) begin
      read_value = read_value | {26'd0, free_count};
    end
    if (exec_select[GROUP_SEQ]) begin
      read_value = read_value | {16'd0, group_seq};
    end
    if (exec_select[PAGES]) begin
      read_value = read_value | pages;
    end
    if (exec_select[ERRORS]) begin
      read_value = read_value | {write_error_pages, refused_postings};
    end
    if (exec_select[ID]) begin
      read_value = read_value | BLOCK_ID;
    end
    if (exec_select[FREE_LOW]) begin
      read_value = read_value | {26'd0, free_low};
    end
  end

  logic read_clk;

  kvq_clock_gate u_read_gate (
    .clk(clk),
    .enable(execute && !exec_write),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    response_data <= read_value;
  end

  // answer stage
  always_ff @(posedge clk) begin
    if (!rst_n || hold_crossing) begin
      response_toggle <= 1'b0;
    end else if (respond) begin
      response_toggle <= !response_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_error <= 1'b0;
    end else if (respond) begin
      response_error <= exec_error || free_post_refused;
    end
  end

endmodule
