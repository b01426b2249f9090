// Ingest and flush pace of a long unbroken stream, bound into kvq. It checks
// that kv_tready is high in every cycle in which a beat is offered, and that
// every group's flush starts (cl_take) the same number of cycles after the
// group's last beat is accepted. The bench reads the counts and the per-group
// figures below for its summary line.
module kvq_flush_timing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        kv_tvalid,
  input  logic        kv_tready,
  input  logic        cl_take,
  input  logic [15:0] take_seq,
  input  logic        last_issue,
  input  logic        rel_valid,
  input  logic        rel_kv,
  input  logic        rel_slot
);

  localparam int GROUP_BEATS = kvq_pkg::TOKENS * kvq_pkg::BEATS_PER_TOKEN;
  localparam int FIRST_VALUE_BEAT = kvq_pkg::BEATS_PER_TOKEN / 2;
  localparam int SHOWN = 8;
  localparam int TRACKED_GROUPS = 64;

  longint cycle;
  longint checked_from;
  int     errors;

  // stream
  int     accepted;
  int     refused_cycles;
  longint first_accept_cycle;
  longint last_accept_cycle;
  longint close_cycle [TRACKED_GROUPS];
  longint value_start_cycle [TRACKED_GROUPS];

  // flush
  int     starts;
  int     reads_done;
  int     value_releases;
  longint start_cycle [TRACKED_GROUPS];
  longint last_read_cycle [TRACKED_GROUPS];
  longint value_release_cycle [TRACKED_GROUPS];
  int     start_delay [TRACKED_GROUPS];
  int     drift_count;

  initial begin
    cycle = 0;
    checked_from = -1;
    errors = 0;
    accepted = 0;
    refused_cycles = 0;
    first_accept_cycle = -1;
    last_accept_cycle = -1;
    starts = 0;
    reads_done = 0;
    value_releases = 0;
    drift_count = 0;
    for (int g = 0; g < TRACKED_GROUPS; g++) begin
      close_cycle[g] = -1;
      value_start_cycle[g] = -1;
      start_cycle[g] = -1;
      last_read_cycle[g] = -1;
      value_release_cycle[g] = -1;
      start_delay[g] = -1;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The first few messages of each kind are printed, the rest only counted.
  task automatic fail(input string text, input int seen);
    errors++;
    if (seen <= SHOWN) begin
      $display("CHECK FAIL cycle %0d: %s", cycle, text);
    end
  endtask

  // ingest
  // The interface has kv_tready high from the first cycle after rst_n rises,
  // so no start-up cycle is exempt.
  always @(posedge clk) begin
    if (rst_n && checked_from < 0) begin
      checked_from = cycle;
    end
    if (rst_n && kv_tvalid === 1'b1 && kv_tready !== 1'b1) begin
      refused_cycles++;
      fail($sformatf("ingest stall: kv_tready %b with beat %0d of group %0d offered", kv_tready,
                     accepted % GROUP_BEATS, accepted / GROUP_BEATS), refused_cycles);
    end
    if (rst_n && kv_tvalid === 1'b1 && kv_tready === 1'b1) begin
      if (first_accept_cycle < 0) begin
        first_accept_cycle = cycle;
      end
      last_accept_cycle = cycle;
      if (accepted / GROUP_BEATS < TRACKED_GROUPS) begin
        if (accepted % GROUP_BEATS == FIRST_VALUE_BEAT) begin
          value_start_cycle[accepted / GROUP_BEATS] = cycle;
        end
        if (accepted % GROUP_BEATS == GROUP_BEATS - 1) begin
          close_cycle[accepted / GROUP_BEATS] = cycle;
        end
      end
      accepted++;
    end
  end

  // flush starts
  always @(posedge clk) begin
    if (rst_n && cl_take) begin
      if (int'(take_seq) != starts) begin
        fail($sformatf("flush order: group %0d started its flush, group %0d expected", take_seq, starts), 1);
      end else if (starts < TRACKED_GROUPS) begin
        start_cycle[starts] = cycle;
        if (close_cycle[starts] < 0) begin
          fail($sformatf("flush of group %0d started before its last beat was accepted", starts), 1);
        end else begin
          start_delay[starts] = int'(cycle - close_cycle[starts]);
          if (starts > 0 && start_delay[starts] != start_delay[0]) begin
            drift_count++;
            fail($sformatf("flush drift: group %0d started its flush %0d cycles after its last beat, group 0 after %0d",
                           starts, start_delay[starts], start_delay[0]), drift_count);
          end
        end
      end
      starts++;
    end
  end

  // last reads and value releases
  always @(posedge clk) begin
    if (rst_n && last_issue) begin
      if (reads_done < TRACKED_GROUPS) begin
        last_read_cycle[reads_done] = cycle;
      end
      reads_done++;
    end
    if (rst_n && rel_valid && rel_kv) begin
      if (value_releases < TRACKED_GROUPS) begin
        value_release_cycle[value_releases] = cycle;
      end
      if (rel_slot != value_releases[0]) begin
        fail($sformatf("value macro %0d released where group %0d's was due", rel_slot, value_releases), 1);
      end
      value_releases++;
    end
  end

endmodule

bind kvq kvq_flush_timing u_flush_timing (
  .clk(clk),
  .rst_n(rst_n),
  .kv_tvalid(kv_tvalid),
  .kv_tready(kv_tready),
  .cl_take(cl_take),
  .take_seq(u_flush.take_seq),
  .last_issue(u_flush.last_issue),
  .rel_valid(rel_valid),
  .rel_kv(rel_kv),
  .rel_slot(rel_slot)
);
