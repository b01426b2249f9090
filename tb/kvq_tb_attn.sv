// Attention engine stand-in: issues window reads and checks every answer
module kvq_tb_attn
  import kvq_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         checks_on,
  input  longint       cycle,
  input  int           mode,
  input  logic         early,
  input  logic         target_slot,
  output logic         attn_req_valid,
  output logic [9:0]   attn_req_addr,
  input  logic         attn_req_ready,
  input  logic         attn_rsp_valid,
  input  logic [255:0] attn_rsp_data,
  input  logic [1:0]   attn_win_valid,
  input  logic [1:0]   attn_win_closed,
  input  logic [11:0]  attn_win_tokens,
  input  logic [31:0]  attn_win_seq,
  input  logic         kv_tvalid,
  input  logic         kv_tready,
  input  logic [127:0] kv_tdata,
  output int           errors,
  output int           accepted,
  output int           answered,
  output int           checked,
  output int           outstanding,
  output int           grace_checked,
  output int           max_single_latency
);

  // beats accepted by the block since reset
  logic [127:0] seen [MAX_BEATS];
  int           seen_count;

  // requests in flight, oldest first
  logic [9:0]   pending_address [$];
  longint       pending_cycle [$];
  logic         pending_check [$];
  int           pending_group [$];
  logic         pending_single [$];

  // window as last seen while published
  logic         previous_valid [2];
  logic         previous_closed [2];
  int           previous_seq [2];
  int           previous_tokens [2];
  int           fall_age [2];
  int           next_seq [2];

  int           accepted_count;
  int           answered_count;
  int           checked_count;
  int           grace_count;
  int           worst_single;

  logic         win_valid;
  logic         win_closed;
  int           win_tokens;
  int           win_seq;
  int           age_now [2];
  logic [9:0]   address;
  logic         check;
  int           group;
  int           latency;
  logic         want;
  int           slot;

  initial errors = 0;

  task automatic fail(input string text);
    $display("BENCH FAIL cycle %0d: attention: %s", cycle, text);
    errors++;
  endtask

  function automatic logic [255:0] expected_word(input int group_index, input logic [9:0] word_address);
    int base;
    base = group_index * GROUP_BEATS + int'(word_address[7:3]) * 32 + int'(word_address[9]) * 16
           + int'(word_address[2:0]) * 2;
    if (base + 1 >= seen_count || base < 0) begin
      return 'x;
    end
    return {seen[base + 1], seen[base]};
  endfunction

  // Reads lean towards the newest published token, which is the one whose
  // words were written last.
  function automatic logic [9:0] pick(input int slot_index, input logic head_only);
    int tokens;
    int token;
    int word;
    logic kv;
    kv = 1'($urandom_range(1));
    tokens = attn_win_valid[slot_index] ? int'(attn_win_tokens[6 * slot_index +: 6]) : 0;
    // The refill of a slot writes key word 0 of token 0 first, so a probe
    // of the removal reads that word alone, whatever the seed.
    if (head_only) begin
      kv = 1'b0;
      token = 0;
      word = 0;
    end else begin
      word = $urandom_range(7);
      if (tokens > 32) begin
        token = $urandom_range(31);
      end else if (tokens > 0 && $urandom_range(1) == 1) begin
        token = tokens - 1;
      end else if (tokens > 0) begin
        token = $urandom_range(tokens - 1);
      end else begin
        token = $urandom_range(31);
      end
    end
    return {kv, 1'(slot_index), 5'(token), 3'(word)};
  endfunction

  function automatic int published_slot();
    if (attn_win_valid == 2'b01) begin
      return 0;
    end
    if (attn_win_valid == 2'b10) begin
      return 1;
    end
    return $urandom_range(1);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      seen_count = 0;
      pending_address.delete();
      pending_cycle.delete();
      pending_check.delete();
      pending_group.delete();
      pending_single.delete();
      for (int s = 0; s < 2; s++) begin
        previous_valid[s] = 1'b0;
        previous_closed[s] = 1'b0;
        previous_seq[s] = 0;
        previous_tokens[s] = 0;
        fall_age[s] = 1000;
        next_seq[s] = s;
      end
      attn_req_valid <= early && mode != ATTN_OFF;
      attn_req_addr <= 10'($urandom_range(1023));
    end else begin

      // window sanity and grace after removal
      for (int s = 0; s < 2; s++) begin
        win_valid = attn_win_valid[s];
        win_closed = attn_win_closed[s];
        win_tokens = int'(attn_win_tokens[6 * s +: 6]);
        win_seq = int'(attn_win_seq[16 * s +: 16]);
        age_now[s] = win_valid ? 0 : (previous_valid[s] ? 1 : (fall_age[s] < 1000 ? fall_age[s] + 1 : 1000));

        if (checks_on) begin
          if ($isunknown({win_valid, win_closed})) begin
            fail($sformatf("slot %0d window flags unknown", s));
          end else if (win_valid) begin
            if ($isunknown(attn_win_tokens[6 * s +: 6]) || $isunknown(attn_win_seq[16 * s +: 16])) begin
              fail($sformatf("slot %0d window count or sequence unknown", s));
            end else begin
              if (win_tokens > 32) begin
                fail($sformatf("slot %0d publishes %0d tokens", s, win_tokens));
              end
              if (win_seq % 2 != s) begin
                fail($sformatf("slot %0d holds group %0d", s, win_seq));
              end
              if (!previous_valid[s]) begin
                if (win_seq != next_seq[s]) begin
                  fail($sformatf("slot %0d published group %0d, expected %0d", s, win_seq, next_seq[s]));
                end
              end else begin
                if (win_seq != previous_seq[s]) begin
                  fail($sformatf("slot %0d group changed from %0d to %0d while published", s, previous_seq[s],
                                 win_seq));
                end
                if (win_tokens < previous_tokens[s]) begin
                  fail($sformatf("slot %0d token count fell from %0d to %0d", s, previous_tokens[s], win_tokens));
                end
                if (previous_closed[s] && !win_closed) begin
                  fail($sformatf("slot %0d closed flag fell while published", s));
                end
              end
              if (win_seq * GROUP_BEATS + win_tokens * 32 > seen_count) begin
                fail($sformatf("slot %0d publishes %0d tokens of group %0d, only %0d beats received", s, win_tokens,
                               win_seq, seen_count));
              end
              if (win_closed && seen_count < (win_seq + 1) * GROUP_BEATS) begin
                fail($sformatf("slot %0d group %0d closed before its last beat", s, win_seq));
              end
            end
          end else if (win_closed) begin
            fail($sformatf("slot %0d closed without a published group", s));
          end
        end
      end

      // answers, oldest request first
      if (checks_on && $isunknown(attn_rsp_valid)) begin
        fail("attn_rsp_valid unknown");
      end else if (checks_on && attn_rsp_valid) begin
        if (pending_address.size() == 0) begin
          fail("answer without a request");
        end else begin
          address = pending_address.pop_front();
          latency = int'(cycle - pending_cycle.pop_front());
          check = pending_check.pop_front();
          group = pending_group.pop_front();
          if (pending_single.pop_front() && latency > worst_single) begin
            worst_single = latency;
          end
          answered_count++;
          if (check) begin
            checked_count++;
            if (attn_rsp_data !== expected_word(group, address)) begin
              fail($sformatf("read %03h (kv %0d slot %0d token %0d word %0d) of group %0d returned %h, expected %h",
                             address, address[9], address[8], address[7:3], address[2:0], group, attn_rsp_data,
                             expected_word(group, address)));
            end
          end
        end
      end

      // accepted request
      if (attn_req_valid && attn_req_ready) begin
        slot = int'(attn_req_addr[8]);
        if (attn_win_valid[slot]) begin
          check = int'(attn_req_addr[7:3]) < int'(attn_win_tokens[6 * slot +: 6]);
          group = int'(attn_win_seq[16 * slot +: 16]);
        end else if (age_now[slot] >= 1 && age_now[slot] <= 3) begin
          check = int'(attn_req_addr[7:3]) < previous_tokens[slot];
          group = previous_seq[slot];
          grace_count += int'(check);
        end else begin
          check = 1'b0;
          group = 0;
        end
        pending_address.push_back(attn_req_addr);
        pending_cycle.push_back(cycle);
        pending_check.push_back(check);
        pending_group.push_back(group);
        pending_single.push_back(mode == ATTN_SINGLE || mode == ATTN_KEY_BURST);
        accepted_count++;
      end

      // window as published at this edge
      for (int s = 0; s < 2; s++) begin
        fall_age[s] = age_now[s];
        if (attn_win_valid[s] === 1'b1) begin
          if (!previous_valid[s]) begin
            next_seq[s] = int'(attn_win_seq[16 * s +: 16]) + 2;
          end
          previous_seq[s] = int'(attn_win_seq[16 * s +: 16]);
          previous_tokens[s] = int'(attn_win_tokens[6 * s +: 6]);
          previous_closed[s] = attn_win_closed[s];
        end
        previous_valid[s] = attn_win_valid[s] === 1'b1;
      end

      // beats accepted by the block
      if (kv_tvalid && kv_tready) begin
        if (seen_count < MAX_BEATS) begin
          seen[seen_count] = kv_tdata;
        end
        seen_count++;
      end

      // next request
      if (attn_req_valid && !attn_req_ready) begin
        attn_req_valid <= 1'b1;
      end else begin
        slot = (seen_count / GROUP_BEATS) % 2;
        case (mode)
          ATTN_FILL_3OF4: begin
            want = cycle % 4 != 3;
            address = pick(slot, 1'b0);
          end
          ATTN_FLUSH_HALF: begin
            want = cycle % 2 == 0;
            address = pick(1 - slot, 1'b0);
          end
          ATTN_FILL_EVERY: begin
            want = 1'b1;
            address = pick(slot, 1'b0);
          end
          ATTN_SLOT_HEAD: begin
            want = 1'b1;
            address = pick(int'(target_slot), 1'b1);
          end
          ATTN_SLOT_VALUES: begin
            want = 1'b1;
            address = pick(int'(target_slot), 1'b0);
            address[9] = 1'b1;
          end
          ATTN_SINGLE: begin
            want = pending_address.size() == 0 && !attn_req_valid;
            address = pick(published_slot(), 1'b0);
          end
          ATTN_ANY_3OF4: begin
            want = cycle % 4 != 3;
            address = pick(published_slot(), 1'b0);
          end
          ATTN_KEY_BURST: begin
            want = 1'b1;
            address = {1'b0, target_slot, 5'($urandom_range(31)), 3'($urandom_range(7))};
          end
          default: begin
            want = 1'b0;
            address = '0;
          end
        endcase
        attn_req_valid <= want;
        attn_req_addr <= address;
      end
    end

    accepted <= accepted_count;
    answered <= answered_count;
    checked <= checked_count;
    grace_checked <= grace_count;
    outstanding <= pending_address.size();
    max_single_latency <= worst_single;
  end

  initial begin
    accepted_count = 0;
    answered_count = 0;
    checked_count = 0;
    grace_count = 0;
    worst_single = 0;
  end

endmodule
