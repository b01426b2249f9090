// Completion queue.
// The writer allocates an entry when it starts a page, so records stay in
// group order and a full queue stops the writer. B responses are counted for
// the oldest page still open; its 19th closes the entry and posts the record,
// which leaves through the cpl output register.
module kvq_cpl_queue
  import kvq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // page start
  input  logic        allocate,
  input  logic [31:0] record_address,
  input  logic [15:0] record_seq,
  input  logic        record_frame_err,
  input  logic        record_special,
  output logic        queue_full,

  // B responses
  input  logic        burst_response,
  input  logic        burst_error,

  // record stream
  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [63:0] cpl_data,

  // events
  output logic        ev_page_done,
  output logic        ev_write_error
);

  localparam int PAGE_BURSTS = (PAGE_BEATS + 15) / 16;
  localparam int INDEX_BITS = $clog2(CPL_DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;
  localparam int ENTRY_BITS = 50;
  localparam int RECORD_BITS = 51;

  logic [POINTER_BITS-1:0] allocate_pointer;
  logic [POINTER_BITS-1:0] done_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [4:0]              burst_count;
  logic [CPL_DEPTH-1:0]    entry_write_error;

  // pointers and burst count
  logic                    page_open;
  logic                    page_closes;
  logic                    leaving;
  logic [POINTER_BITS-1:0] allocate_next;
  logic [POINTER_BITS-1:0] read_next;

  assign page_open = done_pointer != allocate_pointer;
  assign page_closes = burst_response && page_open && (burst_count == 5'(PAGE_BURSTS - 1));
  assign leaving = cpl_valid && cpl_ready;
  assign allocate_next = allocate_pointer + POINTER_BITS'(allocate);
  assign read_next = read_pointer + POINTER_BITS'(leaving);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_pointer <= '0;
      done_pointer <= '0;
      read_pointer <= '0;
      burst_count <= '0;
      entry_write_error <= '0;
      queue_full <= 1'b0;
      ev_page_done <= 1'b0;
      ev_write_error <= 1'b0;
    end else begin
      allocate_pointer <= allocate_next;
      read_pointer <= read_next;
      queue_full <= (allocate_next - read_next) == POINTER_BITS'(CPL_DEPTH);
      ev_page_done <= page_closes;
      ev_write_error <= page_closes && (entry_write_error[done_pointer[INDEX_BITS-1:0]] || burst_error);
      if (burst_response && page_open) begin
        burst_count <= page_closes ? 5'd0 : burst_count + 5'd1;
        if (burst_error) begin
          entry_write_error[done_pointer[INDEX_BITS-1:0]] <= 1'b1;
        end
      end
      if (page_closes) begin
        done_pointer <= done_pointer + 1'b1;
      end
      if (allocate) begin
        entry_write_error[allocate_pointer[INDEX_BITS-1:0]] <= 1'b0;
      end
    end
  end

  // entries, one gate each
  logic [ENTRY_BITS-1:0] entry [CPL_DEPTH];

  for (genvar i = 0; i < CPL_DEPTH; i++) begin : g_entry
    logic entry_clk;

    kvq_clock_gate u_entry_gate (
      .clk(clk),
      .enable(allocate && (allocate_pointer[INDEX_BITS-1:0] == INDEX_BITS'(i))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [ENTRY_BITS-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= {record_special, record_frame_err, record_seq, record_address};
    end

    assign entry[i] = value;
  end

  // output register
  logic                   present_next;
  logic                   output_load;
  logic                   output_clk;
  logic [RECORD_BITS-1:0] next_record;
  logic [RECORD_BITS-1:0] record;

  assign present_next = read_next != done_pointer;
  assign output_load = (!cpl_valid || cpl_ready) && present_next;

  logic [ENTRY_BITS-1:0] next_entry;

  assign next_entry = entry[read_next[INDEX_BITS-1:0]];
  assign next_record = {next_entry[49:48], entry_write_error[read_next[INDEX_BITS-1:0]], next_entry[47:0]};

  kvq_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    record <= next_record;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
    end else if (!cpl_valid || cpl_ready) begin
      cpl_valid <= present_next;
    end
  end

  assign cpl_data = {13'd0, record};

  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    allocate |-> !queue_full);
  a_no_stray_response: assert property (@(posedge clk) disable iff (!rst_n)
    burst_response |-> page_open);

endmodule
