// AXI4 write master for staged pages.
// A full page starts once the free list has an address and the completion
// queue has room; the start pops the address and allocates the record. The
// page leaves as 18 bursts of 16 beats and one of 8, while the staging reads
// run ahead into a four-beat buffer on credits so that W streams a beat a
// cycle. B responses are registered and handed to the completion queue.
module kvq_axi_writer
  import kvq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // page hand-over
  input  logic         page_ready,
  input  logic [15:0]  page_seq,
  input  logic         page_frame_err,
  input  logic         page_special,
  output logic         write_slot,
  output logic         page_taken,
  output logic         page_released,

  // free list
  input  logic [5:0]   free_count,
  input  logic [31:0]  free_head,
  output logic         free_pop,

  // completion queue
  input  logic         queue_full,
  output logic         record_allocate,
  output logic [31:0]  record_address,
  output logic [15:0]  record_seq,
  output logic         record_frame_err,
  output logic         record_special,
  output logic         burst_response,
  output logic         burst_error,

  // staging reads
  output logic         read_request,
  output logic [8:0]   read_beat,
  input  logic         read_grant,
  input  logic         read_done,
  input  logic [127:0] read_data,

  // AXI4 write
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

  output logic         ev_free_wait
);

  localparam int PAGE_BURSTS = (PAGE_BEATS + 15) / 16;
  localparam int BUFFER_DEPTH = 4;
  localparam int CAPACITY = BUFFER_DEPTH + 1;

  // page control
  typedef enum logic [1:0] {
    IDLE,
    START,
    RUN
  } state_t;

  state_t state;
  logic   aw_done;
  logic   w_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      write_slot <= 1'b0;
      ev_free_wait <= 1'b0;
    end else begin
      ev_free_wait <= (state == IDLE) && page_ready && (free_count == 6'd0);
      case (state)
        IDLE: begin
          if (page_ready && (free_count != 6'd0) && !queue_full) begin
            state <= START;
          end
        end
        START: begin
          state <= RUN;
        end
        default: begin
          if (aw_done && w_done) begin
            state <= IDLE;
            write_slot <= !write_slot;
          end
        end
      endcase
    end
  end

  assign page_taken = state == START;
  assign free_pop = state == START;
  assign record_allocate = state == START;
  assign record_address = free_head;
  assign record_seq = page_seq;
  assign record_frame_err = page_frame_err;
  assign record_special = page_special;

  // write address channel
  logic        aw_fire;
  logic [4:0]  aw_count;
  logic        aw_last;
  logic        aw_page_clk;
  logic [31:0] aw_page;

  assign aw_fire = m_axi_awvalid && m_axi_awready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_awvalid <= 1'b0;
      aw_count <= '0;
      aw_last <= 1'b0;
      aw_done <= 1'b0;
    end else if (state == START) begin
      m_axi_awvalid <= 1'b1;
      aw_count <= '0;
      aw_last <= 1'b0;
      aw_done <= 1'b0;
    end else if (aw_fire) begin
      if (aw_count == 5'(PAGE_BURSTS - 1)) begin
        m_axi_awvalid <= 1'b0;
        aw_done <= 1'b1;
      end else begin
        aw_count <= aw_count + 5'd1;
        aw_last <= aw_count == 5'(PAGE_BURSTS - 2);
      end
    end
  end

  kvq_clock_gate u_aw_page_gate (
    .clk(clk),
    .enable((state == START) || aw_fire),
    .scan_en(scan_en),
    .gated_clk(aw_page_clk)
  );

  // next burst; the upper bits add in parallel and are picked by the carry
  logic [23:0] aw_page_upper_plus;

  assign aw_page_upper_plus = aw_page[31:8] + 24'd1;

  always_ff @(posedge aw_page_clk) begin
    if (state == START) begin
      aw_page <= free_head;
    end else begin
      aw_page[7:0] <= aw_page[7:0] + 8'd1;
      if (aw_page[7:0] == 8'hFF) begin
        aw_page[31:8] <= aw_page_upper_plus;
      end
    end
  end

  assign m_axi_awaddr = {aw_page, 8'h00};
  assign m_axi_awlen = {4'd0, !aw_last, 3'd7};
  assign m_axi_awsize = 3'd4;
  assign m_axi_awburst = 2'd1;

  // staging reads on credits
  logic       w_fire;
  logic       load_request;
  logic [8:0] issue_beat;
  logic [2:0] reserved;

  assign w_fire = m_axi_wvalid && m_axi_wready;
  assign load_request = (state == RUN) && (issue_beat != 9'(PAGE_BEATS))
                        && (reserved != 3'(CAPACITY)) && (!read_request || read_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_beat <= '0;
      read_request <= 1'b0;
      read_beat <= '0;
      reserved <= '0;
    end else begin
      reserved <= reserved + 3'(load_request) - 3'(w_fire);
      if (state == START) begin
        issue_beat <= '0;
      end else if (load_request) begin
        issue_beat <= issue_beat + 9'd1;
      end
      if (load_request) begin
        read_request <= 1'b1;
        read_beat <= issue_beat;
      end else if (read_grant) begin
        read_request <= 1'b0;
      end
    end
  end

  // beat buffer
  logic [1:0]   buffer_write_pointer;
  logic [1:0]   buffer_read_pointer;
  logic [2:0]   buffer_count;
  logic         w_load;
  logic [127:0] buffer [BUFFER_DEPTH];

  assign w_load = (buffer_count != 3'd0) && (!m_axi_wvalid || m_axi_wready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write_pointer <= '0;
      buffer_read_pointer <= '0;
      buffer_count <= '0;
    end else begin
      buffer_count <= buffer_count + 3'(read_done) - 3'(w_load);
      if (read_done) begin
        buffer_write_pointer <= buffer_write_pointer + 2'd1;
      end
      if (w_load) begin
        buffer_read_pointer <= buffer_read_pointer + 2'd1;
      end
    end
  end

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_buffer
    logic buffer_clk;

    kvq_clock_gate u_buffer_gate (
      .clk(clk),
      .enable(read_done && (buffer_write_pointer == 2'(i))),
      .scan_en(scan_en),
      .gated_clk(buffer_clk)
    );

    logic [127:0] beat;

    always_ff @(posedge buffer_clk) begin
      beat <= read_data;
    end

    assign buffer[i] = beat;
  end

  // write data channel
  logic [8:0] w_beat;
  logic       w_final;
  logic       w_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_wvalid <= 1'b0;
      m_axi_wlast <= 1'b0;
      w_beat <= '0;
      w_final <= 1'b0;
      w_done <= 1'b0;
      page_released <= 1'b0;
    end else begin
      page_released <= w_fire && w_final;
      if (w_load) begin
        m_axi_wvalid <= 1'b1;
        m_axi_wlast <= (w_beat[3:0] == 4'hF) || (w_beat == 9'(PAGE_BEATS - 1));
        w_final <= w_beat == 9'(PAGE_BEATS - 1);
        w_beat <= w_beat + 9'd1;
      end else if (m_axi_wready) begin
        m_axi_wvalid <= 1'b0;
      end
      if (state == START) begin
        w_beat <= '0;
        w_done <= 1'b0;
      end else if (w_fire && w_final) begin
        w_done <= 1'b1;
      end
    end
  end

  kvq_clock_gate u_w_data_gate (
    .clk(clk),
    .enable(w_load),
    .scan_en(scan_en),
    .gated_clk(w_data_clk)
  );

  always_ff @(posedge w_data_clk) begin
    m_axi_wdata <= buffer[buffer_read_pointer];
  end

  assign m_axi_wstrb = 16'hFFFF;

  // write response channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_bready <= 1'b0;
      burst_response <= 1'b0;
      burst_error <= 1'b0;
    end else begin
      m_axi_bready <= 1'b1;
      burst_response <= m_axi_bvalid && m_axi_bready;
      burst_error <= m_axi_bvalid && m_axi_bready && (m_axi_bresp != 2'b00);
    end
  end

  a_buffer_bound: assert property (@(posedge clk) disable iff (!rst_n)
    buffer_count <= 3'(BUFFER_DEPTH));
  a_read_in_page: assert property (@(posedge clk) disable iff (!rst_n)
    read_request |-> read_beat < 9'(PAGE_BEATS));

endmodule
