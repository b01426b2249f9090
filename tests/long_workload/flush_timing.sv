// Ingest and flush pace of a long unbroken stream, bound into kvq
module kvq_flush_timing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        kv_tvalid,
  input  logic        kv_tready,
  input  logic        cl_take,
  input  logic [15:0] take_seq,
  input  logic        read_take,
  input  logic        last_issue,
  input  logic        rel_valid,
  input  logic        rel_kv,
  input  logic        rel_slot
);

  localparam int GROUP_BEATS = kvq_pkg::TOKENS * kvq_pkg::BEATS_PER_TOKEN;
  localparam int GROUP_WORDS = 2 * kvq_pkg::TOKENS * kvq_pkg::WORDS_PER_TOKEN;
  localparam int WORD_CYCLES = 16 / kvq_pkg::LANES;
  localparam int FIRST_VALUE_BEAT = kvq_pkg::BEATS_PER_TOKEN / 2;
  localparam int SHOWN = 8;
  localparam int TRACKED_GROUPS = 64;

  // With fewer than eight lanes a flush outlasts the fill of the next group,
  // so kv_tready must drop and the flush sets the pace. The checks below
  // split on that, and the flush-bound ones hold groups to exactly one flush
  // length apart.
  localparam int FLUSH_CYCLES = GROUP_WORDS * WORD_CYCLES;
  localparam bit FLUSH_BOUND = FLUSH_CYCLES > GROUP_BEATS;
  localparam int MIN_INGEST_PERMILLE = FLUSH_BOUND ? GROUP_BEATS * 1000 / FLUSH_CYCLES : 1000;
  localparam int FIRST_GAP_GROUP = 1;
  localparam int FIRST_SPACED_GROUP = 3;
  localparam int RATE_FROM_GROUP = 2;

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
  int     spacing_count;

  // flush
  int     starts;
  int     reads;
  int     reads_done;
  int     value_releases;
  longint start_cycle [TRACKED_GROUPS];
  longint first_read_cycle [TRACKED_GROUPS];
  longint last_read_cycle [TRACKED_GROUPS];
  longint value_release_cycle [TRACKED_GROUPS];
  int     start_delay [TRACKED_GROUPS];
  int     start_gap [TRACKED_GROUPS];
  int     drift_count;
  int     gap_count;

  initial begin
    cycle = 0;
    checked_from = -1;
    errors = 0;
    accepted = 0;
    refused_cycles = 0;
    first_accept_cycle = -1;
    last_accept_cycle = -1;
    spacing_count = 0;
    starts = 0;
    reads = 0;
    reads_done = 0;
    value_releases = 0;
    drift_count = 0;
    gap_count = 0;
    for (int g = 0; g < TRACKED_GROUPS; g++) begin
      close_cycle[g] = -1;
      value_start_cycle[g] = -1;
      start_cycle[g] = -1;
      first_read_cycle[g] = -1;
      last_read_cycle[g] = -1;
      value_release_cycle[g] = -1;
      start_delay[g] = -1;
      start_gap[g] = -1;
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
      if (!FLUSH_BOUND) begin
        fail($sformatf("ingest stall: kv_tready %b with beat %0d of group %0d offered", kv_tready,
                       accepted % GROUP_BEATS, accepted / GROUP_BEATS), refused_cycles);
      end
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
          check_spacing(accepted / GROUP_BEATS);
        end
      end
      accepted++;
    end
  end

  // group spacing, flush-bound only
  task automatic check_spacing(input int group);
    longint spacing;
    if (FLUSH_BOUND && group >= FIRST_SPACED_GROUP) begin
      spacing = close_cycle[group] - close_cycle[group - 1];
      if (spacing != FLUSH_CYCLES) begin
        spacing_count++;
        fail($sformatf("group spacing: group %0d closed %0d cycles after group %0d, %0d expected", group, spacing,
                       group - 1, FLUSH_CYCLES), spacing_count);
      end
    end
  endtask

  function automatic string cycles_word(input int count);
    string word;
    word = count == 1 ? "cycle" : "cycles";
    return word;
  endfunction

  // flush starts
  // cl_take is registered, so a flush taken in the cycle of the previous
  // flush's last read shows it one cycle later, at a gap of 0.
  always @(posedge clk) begin
    if (rst_n && cl_take) begin
      if (int'(take_seq) != starts) begin
        fail($sformatf("flush order: group %0d started its flush, group %0d expected", take_seq, starts), 1);
      end else if (starts < TRACKED_GROUPS) begin
        start_cycle[starts] = cycle;
        if (starts > 0 && last_read_cycle[starts - 1] >= 0) begin
          start_gap[starts] = int'(cycle - last_read_cycle[starts - 1] - 1);
        end
        if (close_cycle[starts] < 0) begin
          fail($sformatf("flush of group %0d started before its last beat was accepted", starts), 1);
        end else begin
          start_delay[starts] = int'(cycle - close_cycle[starts]);
          if (!FLUSH_BOUND && starts > 0 && start_delay[starts] != start_delay[0]) begin
            drift_count++;
            fail($sformatf("flush drift: group %0d started its flush %0d cycles after its last beat, group 0 after %0d",
                           starts, start_delay[starts], start_delay[0]), drift_count);
          end
        end
        if (FLUSH_BOUND && starts >= FIRST_GAP_GROUP && start_gap[starts] != 0) begin
          gap_count++;
          if (start_gap[starts] < 0) begin
            fail($sformatf("flush gap: group %0d started its flush before group %0d's last read", starts, starts - 1),
                 gap_count);
          end else begin
            fail($sformatf("flush gap: group %0d started its flush %0d %s after group %0d's last read, 0 expected",
                           starts, start_gap[starts], cycles_word(start_gap[starts]), starts - 1), gap_count);
          end
        end
      end
      starts++;
    end
  end

  // reads, last reads and value releases
  always @(posedge clk) begin
    if (rst_n && read_take) begin
      if (reads % GROUP_WORDS == 0 && reads / GROUP_WORDS < TRACKED_GROUPS) begin
        first_read_cycle[reads / GROUP_WORDS] = cycle;
      end
      reads++;
    end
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

  // ingest rate after the first two groups
  // Called once by the bench after the stream, with the number of groups it
  // sent. Returns the rate in per mille, or -1 when too few groups closed.
  function automatic int ingest_permille(input int groups);
    longint cycles;
    if (groups <= RATE_FROM_GROUP || groups > TRACKED_GROUPS || close_cycle[groups - 1] < 0) begin
      return -1;
    end
    cycles = close_cycle[groups - 1] - close_cycle[RATE_FROM_GROUP - 1];
    return int'(longint'(groups - RATE_FROM_GROUP) * GROUP_BEATS * 1000 / cycles);
  endfunction

  task automatic check_ingest(input int groups);
    int permille;
    permille = ingest_permille(groups);
    if (permille < 0) begin
      fail($sformatf("ingest rate: only %0d of %0d groups closed", accepted / GROUP_BEATS, groups), 1);
    end else if (FLUSH_BOUND && permille < MIN_INGEST_PERMILLE) begin
      fail($sformatf("ingest rate: %0d per mille over groups %0d to %0d, at least %0d required", permille,
                     RATE_FROM_GROUP, groups - 1, MIN_INGEST_PERMILLE), 1);
    end
  endtask

endmodule

bind kvq kvq_flush_timing u_flush_timing (
  .clk(clk),
  .rst_n(rst_n),
  .kv_tvalid(kv_tvalid),
  .kv_tready(kv_tready),
  .cl_take(cl_take),
  .take_seq(u_flush.take_seq),
  .read_take(fr_valid & fr_ready),
  .last_issue(u_flush.last_issue),
  .rel_valid(rel_valid),
  .rel_kv(rel_kv),
  .rel_slot(rel_slot)
);
