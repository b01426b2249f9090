// AXI4-Lite slave on cfg_clk with the request and response registers.
// One access at a time is taken into the request register and handed to the
// clk side by flipping request_toggle; the answer comes back when the clk side
// flips response_toggle. We sample the clk side's reset flag at every edge:
// while it is set the toggles return to zero, the readies stay low, and an
// access in flight, held in part or taken at that edge is answered SLVERR
// without crossing.
module kvq_axil_port (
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

  // clk side
  input  logic        reset_flag,
  input  logic        response_toggle,
  input  logic [31:0] response_data,
  input  logic        response_error,
  output logic        request_toggle,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  output logic        flag_copy
);

  typedef enum logic [1:0] {
    ACCEPT,
    WAIT,
    ANSWER
  } state_t;

  state_t state;
  logic   have_address;
  logic   have_data;
  logic   doomed;
  logic   read_turn;
  logic   response_copy;

  // handshakes at this edge
  logic aw_fire;
  logic w_fire;
  logic ar_fire;
  logic write_accepted;
  logic accepted;
  logic hand_over;
  logic refuse;
  logic capture;
  logic answered;
  logic write_waiting;

  assign aw_fire = s_axil_awvalid && s_axil_awready;
  assign w_fire = s_axil_wvalid && s_axil_wready;
  assign ar_fire = s_axil_arvalid && s_axil_arready;
  assign write_accepted = (have_address || aw_fire) && (have_data || w_fire);
  assign accepted = write_accepted || ar_fire;
  assign hand_over = accepted && !doomed && !reset_flag;
  assign refuse = (accepted && (doomed || reset_flag)) || ((state == WAIT) && reset_flag);
  assign capture = (state == WAIT) && !reset_flag && (response_toggle != response_copy);
  assign answered = (s_axil_bvalid && s_axil_bready) || (s_axil_rvalid && s_axil_rready);
  assign write_waiting = s_axil_awvalid || s_axil_wvalid;

  // next state
  state_t state_next;
  logic   have_address_next;
  logic   have_data_next;
  logic   read_turn_next;
  logic   offer;

  always_comb begin
    state_next = state;
    case (state)
      ACCEPT: begin
        if (hand_over) begin
          state_next = WAIT;
        end else if (refuse) begin
          state_next = ANSWER;
        end
      end
      WAIT: begin
        if (refuse || capture) begin
          state_next = ANSWER;
        end
      end
      default: begin
        if (answered) begin
          state_next = ACCEPT;
        end
      end
    endcase

    have_address_next = (have_address || aw_fire) && !write_accepted;
    have_data_next = (have_data || w_fire) && !write_accepted;

    // the write side is offered by default; the read side gets the turn while a
    // read waits and no write part is held, and gives it back after one read
    if (have_address_next || have_data_next || ar_fire) begin
      read_turn_next = 1'b0;
    end else if (write_accepted || read_turn) begin
      read_turn_next = s_axil_arvalid;
    end else begin
      read_turn_next = s_axil_arvalid && !write_waiting;
    end

    offer = (state_next == ACCEPT) && !reset_flag;
  end

  // control
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      state <= ACCEPT;
      have_address <= 1'b0;
      have_data <= 1'b0;
      doomed <= 1'b0;
      read_turn <= 1'b0;
      request_toggle <= 1'b0;
      response_copy <= 1'b0;
      request_write <= 1'b0;
      flag_copy <= 1'b1;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      state <= state_next;
      have_address <= have_address_next;
      have_data <= have_data_next;
      read_turn <= read_turn_next;
      flag_copy <= reset_flag;
      s_axil_awready <= offer && !read_turn_next && !have_address_next;
      s_axil_wready <= offer && !read_turn_next && !have_data_next;
      s_axil_arready <= offer && read_turn_next;

      // A write part held or taken while the flag is seen dooms the whole
      // write. A part taken at the edge where the flag rose is held here
      // when the flag is first seen.
      if (accepted) begin
        doomed <= 1'b0;
      end else if (reset_flag && (aw_fire || w_fire || have_address || have_data)) begin
        doomed <= 1'b1;
      end

      if (accepted) begin
        request_write <= write_accepted;
      end

      if (reset_flag) begin
        request_toggle <= 1'b0;
        response_copy <= 1'b0;
      end else begin
        if (hand_over) begin
          request_toggle <= !request_toggle;
        end
        if (capture) begin
          response_copy <= response_toggle;
        end
      end

      if (state_next == ANSWER && state != ANSWER) begin
        s_axil_bvalid <= (state == WAIT) ? request_write : write_accepted;
        s_axil_rvalid <= (state == WAIT) ? !request_write : !write_accepted;
      end else if (answered) begin
        s_axil_bvalid <= 1'b0;
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  // request register
  logic address_clk;
  logic data_clk;

  kvq_clock_gate u_address_gate (
    .clk(cfg_clk),
    .enable(aw_fire || ar_fire),
    .scan_en(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    request_address <= ar_fire ? s_axil_araddr : s_axil_awaddr;
  end

  kvq_clock_gate u_data_gate (
    .clk(cfg_clk),
    .enable(w_fire),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    request_data <= s_axil_wdata;
  end

  // response register
  logic        answer_clk;
  logic [31:0] answer_data;
  logic [1:0]  answer_code;

  kvq_clock_gate u_answer_gate (
    .clk(cfg_clk),
    .enable(capture || refuse),
    .scan_en(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (capture) begin
      answer_data <= response_data;
    end else begin
      answer_data <= 32'd0;
    end
  end

  // response code reset, so that bresp and rresp are never unknown
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      answer_code <= 2'b00;
    end else if (capture) begin
      answer_code <= {response_error, 1'b0};
    end else if (refuse) begin
      answer_code <= 2'b10;
    end
  end

  assign s_axil_bresp = answer_code;
  assign s_axil_rresp = answer_code;
  assign s_axil_rdata = answer_data;

endmodule
