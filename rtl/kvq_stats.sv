// Channel statistics keep the running key minimum and maximum, the value token
// minimum and maximum, and the parameter words. A key beat of token t reads its running word
// from S[t mod 2] and two cycles later writes the update to S[(t+1) mod 2], while
// value beats leave both macros free. In the free cycles we fetch the closed
// group's key statistics for the divider, write parameter words and serve the
// flush's parameter reads. The divider holds while the buffer of its next result
// still waits for its write.
module kvq_stats (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         sb_valid,
  input  logic         sb_parity,
  input  logic [4:0]   sb_token,
  input  logic [4:0]   sb_beat,
  input  logic [127:0] sb_data,
  input  logic         rel_valid,
  input  logic         rel_kv,
  input  logic         rel_slot,
  input  logic         param_read_valid,
  input  logic         param_read_set,
  input  logic [5:0]   param_read_word,
  output logic         param_read_taken,
  output logic         param_data_valid,
  output logic [255:0] param_data,
  output logic [1:0]   value_low_ready,
  output logic [1:0]   value_high_ready,
  output logic [7:0]   key_groups_ready
);

  // order on cleaned BF16 values as unsigned keys
  function automatic logic [15:0] order_key(input logic [15:0] value);
    order_key = value[15] ? ~value : {1'b1, value[14:0]};
  endfunction

  function automatic logic [15:0] order_value(input logic [15:0] key);
    order_value = key[15] ? {1'b0, key[14:0]} : ~key;
  endfunction

  // key beat read
  logic       key_read;
  logic       key_read_macro;
  logic [5:0] key_read_address;

  assign key_read = sb_valid & ~sb_beat[4] & (sb_token != 5'd0);
  assign key_read_macro = sb_token[0];
  assign key_read_address = {1'b0, sb_parity, sb_beat[3:0]};

  // beat register
  logic         beat_key;
  logic         beat_value;
  logic         beat_first_token;
  logic         beat_macro;
  logic [5:0]   beat_address;
  logic         beat_parity;
  logic [4:0]   beat_token;
  logic         beat_first_value;
  logic         beat_last_value;
  logic [127:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_key <= 1'b0;
      beat_value <= 1'b0;
    end else begin
      beat_key <= sb_valid & ~sb_beat[4];
      beat_value <= sb_valid & sb_beat[4];
    end
  end

  always_ff @(posedge clk) begin
    if (sb_valid) begin
      beat_first_token <= sb_token == 5'd0;
      beat_macro <= sb_token[0];
      beat_address <= {1'b0, sb_parity, sb_beat[3:0]};
      beat_parity <= sb_parity;
      beat_token <= sb_token;
      beat_first_value <= sb_beat == 5'd16;
      beat_last_value <= sb_beat == 5'd31;
    end
  end

  kvq_gated_register #(
    .WIDTH(128)
  ) u_beat_data (
    .clk(clk),
    .scan_en(scan_en),
    .enable(sb_valid),
    .d(sb_data),
    .q(beat_data)
  );

  // running key word update
  logic [255:0] read_data [0:1];
  logic [255:0] running_word;
  logic [255:0] updated_word;

  assign running_word = read_data[beat_macro];

  for (genvar i = 0; i < 8; i++) begin : g_channel
    logic [15:0] value;
    logic [15:0] old_minimum;
    logic [15:0] old_maximum;

    always_comb begin
      value = beat_data[16*i +: 16];
      old_minimum = running_word[32*i +: 16];
      old_maximum = running_word[32*i+16 +: 16];
      if (beat_first_token) begin
        updated_word[32*i +: 32] = {value, value};
      end else begin
        updated_word[32*i +: 16] = order_key(value) < order_key(old_minimum) ? value : old_minimum;
        updated_word[32*i+16 +: 16] = order_key(value) > order_key(old_maximum) ? value : old_maximum;
      end
    end
  end

  // key word write register
  logic         write_valid;
  logic         write_macro;
  logic [5:0]   write_address;
  logic [255:0] write_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= beat_key;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_key) begin
      write_macro <= ~beat_macro;
      write_address <= beat_address;
    end
  end

  kvq_gated_register #(
    .WIDTH(256)
  ) u_write_word (
    .clk(clk),
    .scan_en(scan_en),
    .enable(beat_key),
    .d(updated_word),
    .q(write_word)
  );

  // value beat reduction, eight values to two pairs
  logic [15:0] level_low [0:3];
  logic [15:0] level_high [0:3];
  logic [63:0] reduced;

  for (genvar i = 0; i < 4; i++) begin : g_pair
    logic [15:0] first;
    logic [15:0] second;

    always_comb begin
      first = order_key(beat_data[32*i +: 16]);
      second = order_key(beat_data[32*i+16 +: 16]);
      level_low[i] = first < second ? first : second;
      level_high[i] = first < second ? second : first;
    end
  end

  always_comb begin
    reduced[15:0] = level_low[0] < level_low[1] ? level_low[0] : level_low[1];
    reduced[31:16] = level_low[2] < level_low[3] ? level_low[2] : level_low[3];
    reduced[47:32] = level_high[0] > level_high[1] ? level_high[0] : level_high[1];
    reduced[63:48] = level_high[2] > level_high[3] ? level_high[2] : level_high[3];
  end

  logic        pair_valid;
  logic        pair_first;
  logic        pair_last;
  logic        pair_close;
  logic [4:0]  pair_token;
  logic        pair_parity;
  logic [63:0] pair_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= beat_value;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_value) begin
      pair_first <= beat_first_value;
      pair_last <= beat_last_value;
      pair_close <= beat_last_value & (beat_token == 5'd31);
      pair_token <= beat_token;
      pair_parity <= beat_parity;
    end
  end

  kvq_gated_register #(
    .WIDTH(64)
  ) u_pair_data (
    .clk(clk),
    .scan_en(scan_en),
    .enable(beat_value),
    .d(reduced),
    .q(pair_data)
  );

  // running value minimum and maximum
  logic [15:0] pair_minimum;
  logic [15:0] pair_maximum;
  logic [15:0] running_minimum;
  logic [15:0] running_maximum;
  logic [15:0] next_minimum;
  logic [15:0] next_maximum;

  always_comb begin
    pair_minimum = pair_data[15:0] < pair_data[31:16] ? pair_data[15:0] : pair_data[31:16];
    pair_maximum = pair_data[47:32] > pair_data[63:48] ? pair_data[47:32] : pair_data[63:48];
    if (pair_first || pair_minimum < running_minimum) begin
      next_minimum = pair_minimum;
    end else begin
      next_minimum = running_minimum;
    end
    if (pair_first || pair_maximum > running_maximum) begin
      next_maximum = pair_maximum;
    end else begin
      next_maximum = running_maximum;
    end
  end

  kvq_gated_register #(
    .WIDTH(32)
  ) u_running (
    .clk(clk),
    .scan_en(scan_en),
    .enable(pair_valid),
    .d({next_maximum, next_minimum}),
    .q({running_maximum, running_minimum})
  );

  // value operands
  // A token's two operations issue ahead of key work, well within the 32
  // cycles before the next token's range is complete.
  logic        token_done;
  logic        operand_pending;
  logic        operand_scale;
  logic [4:0]  operand_token;
  logic        operand_set;
  logic [15:0] operand_minimum;
  logic [15:0] operand_maximum;

  assign token_done = pair_valid & pair_last;

  kvq_gated_register #(
    .WIDTH(38)
  ) u_operand (
    .clk(clk),
    .scan_en(scan_en),
    .enable(token_done),
    .d({pair_token, pair_parity, order_value(next_maximum), order_value(next_minimum)}),
    .q({operand_token, operand_set, operand_maximum, operand_minimum})
  );

  // divider
  logic         hold;
  logic         issue_value;
  logic         issue_key;
  logic         divider_valid;
  logic         divider_scale;
  logic [15:0]  divider_minimum;
  logic [15:0]  divider_maximum;
  logic [8:0]   divider_tag;
  logic         result_valid;
  logic         result_scale;
  logic [15:0]  result;
  logic [15:0]  result_minimum;
  logic [8:0]   result_tag;

  logic         key_operand_valid;
  logic         key_fetch_valid;
  logic [3:0]   key_count;
  logic [3:0]   key_word;
  logic         key_set;
  logic [255:0] key_operand;

  assign issue_value = operand_pending & ~hold;
  assign issue_key = ~operand_pending & key_operand_valid & ~hold;
  assign divider_valid = issue_value | issue_key;

  always_comb begin
    if (operand_pending) begin
      divider_scale = operand_scale;
      divider_minimum = operand_minimum;
      divider_maximum = operand_maximum;
      divider_tag = {1'b1, operand_set, 2'b00, operand_token};
    end else begin
      divider_scale = key_count[3];
      divider_minimum = key_operand[32*key_count[2:0] +: 16];
      divider_maximum = key_operand[32*key_count[2:0]+16 +: 16];
      divider_tag = {1'b0, key_set, key_word, key_count[2:0]};
    end
  end

  // divider clock
  // The divider and its result buffers run on a clock of their own. An
  // operation can enter only while a value operand is pending or a key word
  // is held, and both are known a cycle ahead, as is every stage that still
  // holds one. The gate is open while rst_n is low: with a one-cycle reset,
  // an enable that was off before the reset edge would leave stale stage
  // valids in the divider.
  logic divider_busy;
  logic divider_clock_on;
  logic divider_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divider_clock_on <= 1'b1;
    end else begin
      divider_clock_on <= token_done | operand_pending | key_fetch_valid | key_operand_valid | divider_busy;
    end
  end

  kvq_clock_gate u_gate_divider (
    .clk(clk),
    .enable(divider_clock_on | !rst_n),
    .scan_en(scan_en),
    .gated_clk(divider_clk)
  );

  kvq_divider #(
    .TAG_WIDTH(9)
  ) u_divider (
    .clk(divider_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .hold(hold),
    .in_valid(divider_valid),
    .in_scale(divider_scale),
    .in_minimum(divider_minimum),
    .in_maximum(divider_maximum),
    .in_tag(divider_tag),
    .out_valid(result_valid),
    .out_scale(result_scale),
    .out_result(result),
    .out_minimum(result_minimum),
    .out_tag(result_tag),
    .busy(divider_busy)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_pending <= 1'b0;
      operand_scale <= 1'b0;
    end else if (token_done) begin
      operand_pending <= 1'b1;
      operand_scale <= 1'b0;
    end else if (issue_value) begin
      operand_pending <= ~operand_scale;
      operand_scale <= ~operand_scale;
    end
  end

  // key parameter fetch and issue
  // The closed group's statistics sit in S0 words 16p to 16p+15. We fetch a
  // word once all sixteen operations of the previous one have issued.
  logic key_active;
  logic key_fetch_request;
  logic key_fetch_pending;
  logic key_fetch_grant;

  assign key_fetch_request = key_active & ~key_operand_valid & ~key_fetch_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_active <= 1'b0;
      key_operand_valid <= 1'b0;
      key_fetch_pending <= 1'b0;
      key_fetch_valid <= 1'b0;
    end else begin
      key_fetch_valid <= key_fetch_grant;
      if (key_fetch_grant) begin
        key_fetch_pending <= 1'b1;
      end else if (key_fetch_valid) begin
        key_fetch_pending <= 1'b0;
      end
      if (key_fetch_valid) begin
        key_operand_valid <= 1'b1;
      end else if (issue_key && key_count == 4'd15) begin
        key_operand_valid <= 1'b0;
      end
      if (pair_valid && pair_close) begin
        key_active <= 1'b1;
      end else if (issue_key && key_count == 4'd15 && key_word == 4'd15) begin
        key_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid && pair_close) begin
      key_set <= pair_parity;
      key_word <= 4'd0;
    end else if (issue_key && key_count == 4'd15) begin
      key_word <= key_word + 4'd1;
    end
    if (key_fetch_valid) begin
      key_count <= 4'd0;
    end else if (issue_key) begin
      key_count <= key_count + 4'd1;
    end
  end

  kvq_gated_register #(
    .WIDTH(256)
  ) u_key_operand (
    .clk(clk),
    .scan_en(scan_en),
    .enable(key_fetch_valid),
    .d(read_data[0]),
    .q(key_operand)
  );

  // result buffers
  // Key r and zero point of word w go to word 32+w, key scales of words 2c
  // and 2c+1 to word 48+c, value r and zero point of tokens 8k..8k+7 to word
  // 56+k and value scales of tokens 16k..16k+15 to word 60+k.
  logic       to_key_pair;
  logic       to_key_scale;
  logic       to_value_pair;
  logic       to_value_scale;
  logic       accept;

  logic         key_pair_full;
  logic         key_pair_set;
  logic [5:0]   key_pair_address;
  logic [255:0] key_pair_word;
  logic         key_scale_full;
  logic         key_scale_set;
  logic [5:0]   key_scale_address;
  logic [255:0] key_scale_word;
  logic         value_pair_full;
  logic         value_pair_set;
  logic [5:0]   value_pair_address;
  logic [255:0] value_pair_word;
  logic         value_scale_full;
  logic         value_scale_set;
  logic [5:0]   value_scale_address;
  logic [255:0] value_scale_word;

  logic [1:0] grant_key_pair;
  logic [1:0] grant_key_scale;
  logic [1:0] grant_value_pair;
  logic [1:0] grant_value_scale;

  always_comb begin
    to_key_pair = result_valid & ~result_tag[8] & ~result_scale;
    to_key_scale = result_valid & ~result_tag[8] & result_scale;
    to_value_pair = result_valid & result_tag[8] & ~result_scale;
    to_value_scale = result_valid & result_tag[8] & result_scale;
    hold = (to_key_pair & key_pair_full) | (to_key_scale & key_scale_full)
         | (to_value_pair & value_pair_full) | (to_value_scale & value_scale_full);
    accept = result_valid & ~hold;
  end

  for (genvar i = 0; i < 8; i++) begin : g_pair_entry
    kvq_gated_register #(
      .WIDTH(32)
    ) u_key (
      .clk(divider_clk),
      .scan_en(scan_en),
      .enable(accept & to_key_pair & (result_tag[2:0] == i)),
      .d({result_minimum, result}),
      .q(key_pair_word[32*i +: 32])
    );

    kvq_gated_register #(
      .WIDTH(32)
    ) u_value (
      .clk(divider_clk),
      .scan_en(scan_en),
      .enable(accept & to_value_pair & (result_tag[2:0] == i)),
      .d({result_minimum, result}),
      .q(value_pair_word[32*i +: 32])
    );
  end

  for (genvar i = 0; i < 16; i++) begin : g_scale_entry
    kvq_gated_register #(
      .WIDTH(16)
    ) u_key (
      .clk(divider_clk),
      .scan_en(scan_en),
      .enable(accept & to_key_scale & (result_tag[3:0] == i)),
      .d(result),
      .q(key_scale_word[16*i +: 16])
    );

    kvq_gated_register #(
      .WIDTH(16)
    ) u_value (
      .clk(divider_clk),
      .scan_en(scan_en),
      .enable(accept & to_value_scale & (result_tag[3:0] == i)),
      .d(result),
      .q(value_scale_word[16*i +: 16])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_pair_full <= 1'b0;
      key_scale_full <= 1'b0;
      value_pair_full <= 1'b0;
      value_scale_full <= 1'b0;
    end else begin
      if (accept && to_key_pair && result_tag[2:0] == 3'd7) begin
        key_pair_full <= 1'b1;
      end else if (|grant_key_pair) begin
        key_pair_full <= 1'b0;
      end
      if (accept && to_key_scale && result_tag[3:0] == 4'd15) begin
        key_scale_full <= 1'b1;
      end else if (|grant_key_scale) begin
        key_scale_full <= 1'b0;
      end
      if (accept && to_value_pair && result_tag[2:0] == 3'd7) begin
        value_pair_full <= 1'b1;
      end else if (|grant_value_pair) begin
        value_pair_full <= 1'b0;
      end
      if (accept && to_value_scale && result_tag[3:0] == 4'd15) begin
        value_scale_full <= 1'b1;
      end else if (|grant_value_scale) begin
        value_scale_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge divider_clk) begin
    if (accept && to_key_pair && result_tag[2:0] == 3'd7) begin
      key_pair_set <= result_tag[7];
      key_pair_address <= {2'b10, result_tag[6:3]};
    end
    if (accept && to_key_scale && result_tag[3:0] == 4'd15) begin
      key_scale_set <= result_tag[7];
      key_scale_address <= {3'b110, result_tag[6:4]};
    end
    if (accept && to_value_pair && result_tag[2:0] == 3'd7) begin
      value_pair_set <= result_tag[7];
      value_pair_address <= {4'b1110, result_tag[4:3]};
    end
    if (accept && to_value_scale && result_tag[3:0] == 4'd15) begin
      value_scale_set <= result_tag[7];
      value_scale_address <= {5'b11110, result_tag[4]};
    end
  end

  // macro ports
  // Key beats own a macro outright. A free cycle goes to a parameter write
  // first, then to a flush parameter read, then to a key statistics fetch
  // from S0.
  logic [1:0]   flush_grant;
  logic [1:0]   macro_enable;
  logic [1:0]   macro_write;
  logic [5:0]   macro_address [0:1];
  logic [255:0] macro_write_data [0:1];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic busy;
    logic key_beat_read;
    logic key_beat_write;

    always_comb begin
      key_beat_read = key_read & (key_read_macro == m);
      key_beat_write = write_valid & (write_macro == m);
      busy = key_beat_read | key_beat_write;
      grant_key_pair[m] = ~busy & key_pair_full & (key_pair_set == m);
      grant_key_scale[m] = ~busy & ~grant_key_pair[m] & key_scale_full & (key_scale_set == m);
      grant_value_pair[m] = ~busy & ~grant_key_pair[m] & ~grant_key_scale[m] & value_pair_full
                          & (value_pair_set == m);
      grant_value_scale[m] = ~busy & ~grant_key_pair[m] & ~grant_key_scale[m] & ~grant_value_pair[m]
                           & value_scale_full & (value_scale_set == m);
      flush_grant[m] = ~busy & ~grant_key_pair[m] & ~grant_key_scale[m] & ~grant_value_pair[m]
                     & ~grant_value_scale[m] & param_read_valid & (param_read_set == m);

      macro_enable[m] = busy | grant_key_pair[m] | grant_key_scale[m] | grant_value_pair[m]
                      | grant_value_scale[m] | flush_grant[m];
      macro_write[m] = key_beat_write | grant_key_pair[m] | grant_key_scale[m] | grant_value_pair[m]
                     | grant_value_scale[m];

      if (key_beat_read) begin
        macro_address[m] = key_read_address;
      end else if (key_beat_write) begin
        macro_address[m] = write_address;
      end else if (grant_key_pair[m]) begin
        macro_address[m] = key_pair_address;
      end else if (grant_key_scale[m]) begin
        macro_address[m] = key_scale_address;
      end else if (grant_value_pair[m]) begin
        macro_address[m] = value_pair_address;
      end else if (grant_value_scale[m]) begin
        macro_address[m] = value_scale_address;
      end else if (flush_grant[m]) begin
        macro_address[m] = param_read_word;
      end else begin
        macro_address[m] = {1'b0, key_set, key_word};
      end

      if (key_beat_write) begin
        macro_write_data[m] = write_word;
      end else if (grant_key_pair[m]) begin
        macro_write_data[m] = key_pair_word;
      end else if (grant_key_scale[m]) begin
        macro_write_data[m] = key_scale_word;
      end else if (grant_value_pair[m]) begin
        macro_write_data[m] = value_pair_word;
      end else begin
        macro_write_data[m] = value_scale_word;
      end
    end
  end

  assign key_fetch_grant = key_fetch_request & ~macro_enable[0];

  kvq_sram_64x256 u_s0 (
    .clk(clk),
    .enable(macro_enable[0] | key_fetch_grant),
    .write(macro_write[0]),
    .address(macro_address[0]),
    .write_data(macro_write_data[0]),
    .read_data(read_data[0])
  );

  kvq_sram_64x256 u_s1 (
    .clk(clk),
    .enable(macro_enable[1]),
    .write(macro_write[1]),
    .address(macro_address[1]),
    .write_data(macro_write_data[1]),
    .read_data(read_data[1])
  );

  // flush parameter reads
  logic param_data_macro;

  // The macros' read data changes on most cycles, and the flush takes the
  // bus into its parameter banks only with param_data_valid. We hold the bus at
  // zero in between, so that the banks' thousand flop inputs stay quiet.
  assign param_read_taken = |flush_grant;
  assign param_data = param_data_valid ? read_data[param_data_macro] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      param_data_valid <= 1'b0;
    end else begin
      param_data_valid <= |flush_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (|flush_grant) begin
      param_data_macro <= flush_grant[1];
    end
  end

  // parameter progress per set
  // The flush clears a set's progress when it releases that slot's macro. The
  // next group of the slot writes its words only after the release.
  for (genvar s = 0; s < 2; s++) begin : g_set
    logic [2:0] value_words;
    logic [3:0] key_groups;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        value_words <= 3'd0;
        key_groups <= 4'd0;
      end else begin
        if (rel_valid && rel_kv && rel_slot == s[0]) begin
          value_words <= 3'd0;
        end else if (grant_value_pair[s] || grant_value_scale[s]) begin
          value_words <= value_words + 3'd1;
        end
        if (rel_valid && !rel_kv && rel_slot == s[0]) begin
          key_groups <= 4'd0;
        end else if (grant_key_scale[s]) begin
          key_groups <= key_groups + 4'd1;
        end
      end
    end

    assign value_low_ready[s] = value_words >= 3'd3;
    assign value_high_ready[s] = value_words == 3'd6;
    assign key_groups_ready[4*s +: 4] = key_groups;
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) !(key_read && write_valid && key_read_macro == write_macro));
  assert property (@(posedge clk) disable iff (!rst_n) !(token_done && operand_pending));
  assert property (@(posedge clk) disable iff (!rst_n) !(pair_valid && pair_close && key_active));

endmodule
