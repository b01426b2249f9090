// The flush controller reads a closed group in flush order, feeds the lanes and
// hands codes and parameter beats to the packer. A group is 512 window words, one
// per 16/LANES cycles, in 11 parameter units, namely values of tokens 0-7, values
// of tokens 8-17, the eight key channel groups and values of tokens 18-31. Each
// unit's r and zero points sit in one of two 16-entry banks, loaded one unit
// ahead from the statistics macros, and the unit's parameter beats come from the
// same bank and the scale words. Reads run straight on into the next group, so
// pk_end of a page and pk_start of the next may share a cycle with the first
// codes of the next page.
module kvq_flush (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     cl_valid,
  input  logic [15:0]              cl_seq,
  input  logic                     cl_frame_err,
  input  logic                     cl_special,
  input  logic                     cl_v_drained,
  input  logic                     cl_k_drained,
  output logic                     cl_take,
  output logic                     fr_valid,
  output logic                     fr_kv,
  output logic                     fr_slot,
  output logic [4:0]               fr_token,
  output logic [2:0]               fr_word,
  input  logic                     fr_ready,
  input  logic                     fr_data_valid,
  input  logic [255:0]             fr_data,
  input  logic                     fr_data_next,
  output logic                     rel_valid,
  output logic                     rel_kv,
  output logic                     rel_slot,
  output logic                     param_read_valid,
  output logic                     param_read_set,
  output logic [5:0]               param_read_word,
  input  logic                     param_read_taken,
  input  logic                     param_data_valid,
  // The sign bits of r in a parameter word are always 0 and are dropped.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]             param_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]               value_low_ready,
  input  logic [1:0]               value_high_ready,
  input  logic [7:0]               key_groups_ready,
  input  logic                     pk_page_free,
  output logic                     pk_start,
  output logic [15:0]              pk_seq,
  output logic                     pk_code_valid,
  output logic [4*kvq_pkg::LANES-1:0] pk_codes,
  output logic [8:0]               pk_code_beat,
  output logic                     pk_param_valid,
  output logic [8:0]               pk_param_beat,
  output logic [127:0]             pk_param_data,
  output logic                     pk_end,
  output logic                     pk_frame_err,
  output logic                     pk_special,
  output logic                     status_flush_busy
);

  localparam int LANES = kvq_pkg::LANES;
  localparam int WORD_CYCLES = 16 / LANES;
  localparam int SLICE_WIDTH = $clog2(WORD_CYCLES);
  localparam int REST_WIDTH = 256 - 16 * LANES;
  localparam int REST_SPAN = 16 * LANES * (2 ** SLICE_WIDTH);

  localparam logic [SLICE_WIDTH-1:0] LAST_SLICE = SLICE_WIDTH'(WORD_CYCLES - 1);

  // last word of a parameter unit
  function automatic logic unit_end(input logic [8:0] word);
    unit_end = (word == 9'd63) || (word == 9'd143) || (word == 9'd511)
            || (word > 9'd144 && word < 9'd400 && word[4:0] == 5'd15);
  endfunction

  // code beat of a flush word within the page
  function automatic logic [8:0] word_beat(input logic [8:0] word);
    if (word < 9'd144) begin
      word_beat = 9'd128 + (word >> 1);
    end else if (word < 9'd400) begin
      word_beat = (word - 9'd144) >> 1;
    end else begin
      word_beat = 9'd200 + ((word - 9'd400) >> 1);
    end
  endfunction

  // statistics word holding half of a unit's r and zero points
  function automatic logic [5:0] unit_load_word(input logic [3:0] unit, input logic half);
    logic [2:0] group;
    group = 3'(unit - 4'd2);
    if (unit == 4'd0) begin
      unit_load_word = 6'd56;
    end else if (unit == 4'd1) begin
      unit_load_word = half ? 6'd57 : 6'd58;
    end else if (unit == 4'd10) begin
      unit_load_word = half ? 6'd59 : 6'd58;
    end else begin
      unit_load_word = {2'b10, group, half};
    end
  endfunction

  // first parameter beat of a unit, values and keys counted apart
  function automatic logic [4:0] unit_first_beat(input logic [3:0] unit);
    logic [2:0] group;
    group = 3'(unit - 4'd2);
    if (unit == 4'd0) begin
      unit_first_beat = 5'd0;
    end else if (unit == 4'd1) begin
      unit_first_beat = 5'd2;
    end else if (unit == 4'd10) begin
      unit_first_beat = 5'd6;
    end else begin
      unit_first_beat = {group, 2'b00};
    end
  endfunction

  // group start
  logic        issue_active;
  logic [8:0]  issue_word;
  logic        issue_slot;
  logic        issue_bank;
  logic [SLICE_WIDTH-1:0] issue_spacing;
  logic        issue_take;
  logic        last_issue;
  logic        take;
  logic        start_pending;
  logic [15:0] take_seq;
  logic        take_frame_err;
  logic        take_special;
  logic        take_slot;
  logic        expected_slot;
  logic        group_beats_done;

  assign issue_take = fr_valid & fr_ready;
  assign last_issue = issue_take & (issue_word == 9'd511);
  assign take = cl_valid & cl_v_drained & cl_k_drained & value_low_ready[cl_seq[0]] & pk_page_free
              & ~cl_take & ~start_pending & (~issue_active | last_issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cl_take <= 1'b0;
      expected_slot <= 1'b0;
    end else begin
      cl_take <= take;
      if (take) begin
        expected_slot <= ~expected_slot;
      end
    end
  end

  // taken group's sequence number and flags
  kvq_gated_register #(
    .WIDTH(19)
  ) u_take (
    .clk(clk),
    .scan_en(scan_en),
    .enable(take),
    .d({cl_seq, cl_frame_err, cl_special, cl_seq[0]}),
    .q({take_seq, take_frame_err, take_special, take_slot})
  );

  // window read issue
  logic [1:0] bank_loaded;
  logic [1:0] bank_emitted;
  logic [1:0] bank_fed;
  logic       word_ready;
  logic [7:0] key_index;
  logic [6:0] late_index;

  assign word_ready = bank_loaded[issue_bank] & ~bank_fed[issue_bank]
                    & ((issue_word != 9'd511) | group_beats_done);
  assign key_index = 8'(issue_word - 9'd144);
  assign late_index = 7'(issue_word - 9'd400);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_word <= 9'd0;
      issue_bank <= 1'b0;
      issue_spacing <= '0;
      fr_valid <= 1'b0;
    end else begin
      if (take) begin
        issue_active <= 1'b1;
      end else if (last_issue) begin
        issue_active <= 1'b0;
      end
      if (issue_take) begin
        fr_valid <= 1'b0;
        issue_word <= issue_word + 9'd1;
        issue_spacing <= SLICE_WIDTH'(1);
        if (unit_end(issue_word)) begin
          issue_bank <= ~issue_bank;
        end
      end else begin
        if (issue_spacing != '0) begin
          issue_spacing <= issue_spacing + SLICE_WIDTH'(1);
        end
        if (issue_active && !fr_valid && word_ready
            && (issue_spacing == '0 || issue_spacing == LAST_SLICE)) begin
          fr_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      issue_slot <= cl_seq[0];
    end
    if (!fr_valid) begin
      fr_slot <= issue_slot;
      if (issue_word < 9'd144) begin
        fr_kv <= 1'b1;
        fr_token <= issue_word[7:3];
        fr_word <= issue_word[2:0];
      end else if (issue_word < 9'd400) begin
        fr_kv <= 1'b0;
        fr_token <= key_index[4:0];
        fr_word <= key_index[7:5];
      end else begin
        fr_kv <= 1'b1;
        fr_token <= 5'd18 + {1'b0, late_index[6:3]};
        fr_word <= late_index[2:0];
      end
    end
  end

  // parameter unit loading and beat emission
  // Loads take priority. The request register rests one cycle after each
  // take, so the job state it reads has already moved on.
  logic       load_parity;
  logic [3:0] load_unit;
  logic       load_bank;
  logic       load_half;
  logic       load_available;
  logic       load_want;
  logic [3:0] load_group;

  logic       emit_parity;
  logic [3:0] emit_unit;
  logic       emit_bank;
  logic [1:0] emit_count;
  logic       emit_want;
  logic       emit_last;
  logic [4:0] emit_beat;
  logic       emit_value;

  logic       page_open;
  logic       page_parity;

  logic       request_emit;
  logic       request_bank;
  logic       request_half;
  logic       request_last;
  logic       request_group_end;
  logic [1:0] request_quarter;
  logic [8:0] request_beat;

  logic       read_emit;
  logic       read_bank;
  logic       read_half;
  logic       read_last;
  logic       read_group_end;
  logic [1:0] read_quarter;
  logic [8:0] read_beat;

  always_comb begin
    load_group = load_unit - 4'd2;
    if (load_unit == 4'd0) begin
      load_available = value_low_ready[load_parity];
    end else if (load_unit == 4'd1) begin
      load_available = value_low_ready[load_parity] & value_high_ready[load_parity];
    end else if (load_unit == 4'd10) begin
      load_available = value_high_ready[load_parity];
    end else begin
      load_available = key_groups_ready[4*load_parity +: 4] > load_group;
    end
    load_want = ~bank_loaded[load_bank] & load_available;

    emit_value = (emit_unit == 4'd0) || (emit_unit == 4'd1) || (emit_unit == 4'd10);
    emit_last = (emit_value && emit_unit != 4'd1) ? emit_count == 2'd1 : emit_count == 2'd3;
    emit_beat = unit_first_beat(emit_unit) + {3'b0, emit_count};
    emit_want = bank_loaded[emit_bank] & ~bank_emitted[emit_bank] & page_open & (page_parity == emit_parity);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      param_read_valid <= 1'b0;
    end else if (param_read_valid) begin
      if (param_read_taken) begin
        param_read_valid <= 1'b0;
      end
    end else if (load_want || emit_want) begin
      param_read_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!param_read_valid) begin
      if (load_want) begin
        param_read_set <= load_parity;
        param_read_word <= unit_load_word(load_unit, load_half);
        request_emit <= 1'b0;
        request_bank <= load_bank;
        request_half <= load_half;
        request_last <= load_half | (load_unit == 4'd0);
        request_group_end <= 1'b0;
      end else begin
        param_read_set <= emit_parity;
        param_read_word <= emit_value ? {5'b11110, emit_beat[2]} : {3'b110, emit_beat[4:2]};
        request_emit <= 1'b1;
        request_bank <= emit_bank;
        request_last <= emit_last;
        request_group_end <= emit_last & (emit_unit == 4'd10);
      end
      request_quarter <= emit_beat[1:0];
      request_beat <= emit_value ? 9'd288 + {4'b0, emit_beat} : 9'd256 + {4'b0, emit_beat};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_parity <= 1'b0;
      load_unit <= 4'd0;
      load_bank <= 1'b0;
      load_half <= 1'b0;
      emit_parity <= 1'b0;
      emit_unit <= 4'd0;
      emit_bank <= 1'b0;
      emit_count <= 2'd0;
    end else if (param_read_valid && param_read_taken) begin
      if (!request_emit) begin
        if (request_last) begin
          load_half <= 1'b0;
          load_bank <= ~load_bank;
          if (load_unit == 4'd10) begin
            load_unit <= 4'd0;
            load_parity <= ~load_parity;
          end else begin
            load_unit <= load_unit + 4'd1;
          end
        end else begin
          load_half <= 1'b1;
        end
      end else begin
        if (request_last) begin
          emit_count <= 2'd0;
          emit_bank <= ~emit_bank;
          if (emit_unit == 4'd10) begin
            emit_unit <= 4'd0;
            emit_parity <= ~emit_parity;
          end else begin
            emit_unit <= emit_unit + 4'd1;
          end
        end else begin
          emit_count <= emit_count + 2'd1;
        end
      end
    end
  end

  // parameter clock
  // The banks, the parameter beat and the read stage run on a clock of their
  // own. A request is valid at the earliest in the cycle after the wish that
  // starts it, and its data comes in the cycle after it is taken, so the wish
  // and the request valid, registered, cover both. The gate is also open while
  // rst_n is low, as the lane and divider gates are, because its latch holds
  // the enable of the cycle before the reset edge.
  logic param_clock_on;
  logic param_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      param_clock_on <= 1'b1;
    end else begin
      param_clock_on <= param_read_valid | load_want | emit_want;
    end
  end

  kvq_clock_gate u_gate_param (
    .clk(clk),
    .enable(param_clock_on | !rst_n),
    .scan_en(scan_en),
    .gated_clk(param_clk)
  );

  always_ff @(posedge param_clk) begin
    if (param_read_valid && param_read_taken) begin
      read_emit <= request_emit;
      read_bank <= request_bank;
      read_half <= request_half;
      read_last <= request_last;
      read_group_end <= request_group_end;
      read_quarter <= request_quarter;
      read_beat <= request_beat;
    end
  end

  // two banks of 16 zero points and r magnitudes
  logic [247:0] bank_half_data;
  logic [247:0] bank_half [0:3];
  logic [495:0] bank [0:1];

  for (genvar i = 0; i < 8; i++) begin : g_strip
    assign bank_half_data[31*i +: 31] = {param_data[32*i+16 +: 16], param_data[32*i +: 15]};
  end

  for (genvar h = 0; h < 4; h++) begin : g_bank_half
    kvq_gated_register #(
      .WIDTH(248)
    ) u_half (
      .clk(param_clk),
      .scan_en(scan_en),
      .enable(param_data_valid & ~read_emit & ({read_bank, read_half} == h)),
      .d(bank_half_data),
      .q(bank_half[h])
    );
  end

  assign bank[0] = {bank_half[1], bank_half[0]};
  assign bank[1] = {bank_half[3], bank_half[2]};

  // parameter beat
  logic [127:0] beat_data;

  for (genvar q = 0; q < 4; q++) begin : g_beat
    logic [15:0] zero_point;
    assign zero_point = bank[read_bank][31*(4*read_quarter + q) + 15 +: 16];
    assign beat_data[32*q +: 32] = {zero_point, param_data[64*read_quarter + 16*q +: 16]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pk_param_valid <= 1'b0;
    end else begin
      pk_param_valid <= param_data_valid & read_emit;
    end
  end

  always_ff @(posedge param_clk) begin
    if (param_data_valid && read_emit) begin
      pk_param_beat <= read_beat;
    end
  end

  kvq_gated_register #(
    .WIDTH(128)
  ) u_param_beat (
    .clk(param_clk),
    .scan_en(scan_en),
    .enable(param_data_valid & read_emit),
    .d(beat_data),
    .q(pk_param_data)
  );

  // feed side
  logic [8:0]             feed_word;
  logic [SLICE_WIDTH-1:0] feed_slice;
  logic                   feed_bank;
  logic                   feed_slot;
  logic                   feed_now;
  logic [SLICE_WIDTH-1:0] slice;
  logic                   feed_last_slice;
  logic                   feed_key;
  logic                   feed_param_new;
  logic [3:0]             feed_token;
  logic [REST_WIDTH-1:0]  rest;
  logic [SLICE_WIDTH-1:0] rest_slice;
  logic [REST_SPAN-1:0]   rest_span;

  assign feed_now = fr_data_valid | (feed_slice != '0);
  assign slice = fr_data_valid ? '0 : feed_slice;
  assign feed_last_slice = feed_now & (slice == LAST_SLICE);
  assign feed_key = (feed_word >= 9'd144) && (feed_word < 9'd400);

  // A value token keeps one zero point and r over its eight words, and every
  // unit and bank change falls on a token's first word.
  assign feed_param_new = feed_key || (feed_word[2:0] == 3'd0 && slice == '0);
  assign rest_slice = (feed_slice == '0) ? '0 : feed_slice - SLICE_WIDTH'(1);

  // The rest is widened with zeros to every slice that rest_slice can name,
  // so that the lane select never reads past its end.
  assign rest_span = REST_SPAN'(rest);

  // Tokens 0-17 and 18-31 both keep their low four bits in word bits 6:3.
  assign feed_token = feed_word[6:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_word <= 9'd0;
      feed_slice <= '0;
      feed_bank <= 1'b0;
      feed_slot <= 1'b0;
    end else begin
      if (feed_now) begin
        feed_slice <= slice + SLICE_WIDTH'(1);
      end
      if (feed_last_slice) begin
        feed_word <= feed_word + 9'd1;
        if (unit_end(feed_word)) begin
          feed_bank <= ~feed_bank;
        end
        if (feed_word == 9'd511) begin
          feed_slot <= ~feed_slot;
        end
      end
    end
  end

  // lane clock
  // The lanes and the rest register run on a clock of their own that is on
  // from the cycle a word arrives until its codes have left the last stage.
  // Its enable is loaded a cycle ahead from the window's read pipeline and a
  // trail of the feed that spans the lanes' five stages. The gate is open
  // while rst_n is low: with a one-cycle reset, an enable that was off before
  // the reset edge would leave stale valids in the lane chains.
  logic [4:0] feed_trail;
  logic       lane_clock_on;
  logic       lane_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_trail <= '0;
      lane_clock_on <= 1'b1;
    end else begin
      feed_trail <= {feed_trail[3:0], feed_now};
      lane_clock_on <= fr_data_next | feed_now | (|feed_trail);
    end
  end

  kvq_clock_gate u_gate_lanes (
    .clk(clk),
    .enable(lane_clock_on | !rst_n),
    .scan_en(scan_en),
    .gated_clk(lane_clk)
  );

  kvq_gated_register #(
    .WIDTH(REST_WIDTH)
  ) u_rest (
    .clk(lane_clk),
    .scan_en(scan_en),
    .enable(fr_data_valid),
    .d(fr_data[255:16*LANES]),
    .q(rest)
  );

  // lanes
  logic [495:0]         feed_entries;
  logic [30:0]          token_entry;
  // Every lane's valid chain matches lane 0's; synthesis merges them.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]     lane_code_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  assign feed_entries = bank[feed_bank];
  assign token_entry = feed_entries[31*feed_token +: 31];

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [15:0] value;
    logic [30:0] entry;

    always_comb begin
      if (fr_data_valid) begin
        value = fr_data[16*i +: 16];
      end else begin
        value = rest_span[16*(LANES*32'(rest_slice) + i) +: 16];
      end
      if (feed_key) begin
        entry = feed_entries[31*(LANES*32'(slice) + i) +: 31];
      end else begin
        entry = token_entry;
      end
    end

    kvq_lane u_lane (
      .clk(lane_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(feed_now),
      .in_param_new(feed_param_new),
      .in_value(value),
      .in_zero_point(entry[30:15]),
      .in_reciprocal(entry[14:0]),
      .code_valid(lane_code_valid[i]),
      .code(pk_codes[4*i +: 4])
    );
  end

  assign pk_code_valid = lane_code_valid[0];

  // bank bookkeeping
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        bank_loaded[b] <= 1'b0;
        bank_emitted[b] <= 1'b0;
        bank_fed[b] <= 1'b0;
      end else if (bank_loaded[b] && bank_emitted[b] && bank_fed[b]) begin
        bank_loaded[b] <= 1'b0;
        bank_emitted[b] <= 1'b0;
        bank_fed[b] <= 1'b0;
      end else begin
        if (param_data_valid && !read_emit && read_last && read_bank == b[0]) begin
          bank_loaded[b] <= 1'b1;
        end
        if (param_data_valid && read_emit && read_last && read_bank == b[0]) begin
          bank_emitted[b] <= 1'b1;
        end
        if (feed_last_slice && unit_end(feed_word) && feed_bank == b[0]) begin
          bank_fed[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_beats_done <= 1'b0;
    end else if (param_data_valid && read_emit && read_group_end) begin
      group_beats_done <= 1'b1;
    end else if (last_issue) begin
      group_beats_done <= 1'b0;
    end
  end

  // releases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
    end else begin
      rel_valid <= fr_data_valid & ((feed_word == 9'd399) | (feed_word == 9'd511));
    end
  end

  always_ff @(posedge lane_clk) begin
    if (fr_data_valid) begin
      rel_kv <= feed_word == 9'd511;
      rel_slot <= feed_slot;
    end
  end

  // code output
  logic [8:0]             out_word;
  logic [SLICE_WIDTH-1:0] out_slice;
  logic                   page_end;
  logic                   page_start;
  logic                   page_frame_err;
  logic                   page_special;

  assign page_end = pk_code_valid & (out_word == 9'd511) & (out_slice == LAST_SLICE);
  assign page_start = start_pending & (~page_open | page_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_word <= 9'd0;
      out_slice <= '0;
      pk_code_beat <= 9'd128;
    end else if (pk_code_valid) begin
      out_slice <= out_slice + SLICE_WIDTH'(1);
      if (out_slice == LAST_SLICE) begin
        out_word <= out_word + 9'd1;
        pk_code_beat <= word_beat(out_word + 9'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      page_open <= 1'b0;
      pk_start <= 1'b0;
      pk_end <= 1'b0;
      status_flush_busy <= 1'b0;
    end else begin
      if (take) begin
        start_pending <= 1'b1;
      end else if (page_start) begin
        start_pending <= 1'b0;
      end
      page_open <= page_start | (page_open & ~page_end);
      pk_start <= page_start;
      pk_end <= page_end;
      status_flush_busy <= issue_active | start_pending | page_open;
    end
  end

  // page's sequence number and flags
  kvq_gated_register #(
    .WIDTH(19)
  ) u_page (
    .clk(clk),
    .scan_en(scan_en),
    .enable(page_start),
    .d({take_seq, take_slot, take_frame_err, take_special}),
    .q({pk_seq, page_parity, page_frame_err, page_special})
  );

  always_ff @(posedge clk) begin
    if (page_end) begin
      pk_frame_err <= page_frame_err;
      pk_special <= page_special;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) take |-> cl_seq[0] == expected_slot);
  assert property (@(posedge clk) disable iff (!rst_n) !(fr_data_valid && feed_slice != '0));

endmodule
