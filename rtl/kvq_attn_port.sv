// Attention read port. Requests wait in a two-entry buffer whose head
// competes at its macro; answers come back through the per-macro read
// registers and a 4:1 select into the output register at the north edge,
// four cycles after acceptance when the head wins at once. A request for a
// slot that is published, or left the window less than four cycles ago, is
// marked protected and holds off that macro's refill until it is read.
module kvq_attn_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         attn_req_valid,
  output logic         attn_req_ready,
  input  logic [9:0]   attn_req_addr,
  output logic         attn_rsp_valid,
  output logic [255:0] attn_rsp_data,

  input  logic [1:0]   slot_protected,
  output logic         head_valid,
  output logic [3:0]   head_macro,
  output logic [7:0]   head_address,
  input  logic [3:0]   grant,
  output logic [3:0]   protect_pending_next,

  input  logic [3:0][255:0] read_data
);

  logic [10:0]  head_payload;
  logic         spare_valid;
  logic [10:0]  spare_payload;
  logic         request_protect;
  logic         request_ready;
  logic         accept;
  logic         head_taken;
  logic         head_free;
  logic         head_valid_next;
  logic         spare_valid_next;

  logic [3:0]   read_macro;
  logic         read_pending;
  logic [3:0]   select_macro;
  logic         select_pending;
  logic         output_clk;
  logic [255:0] selected_data;

  // request buffer
  // The ready register leaves reset set, and rst_n masks it at the port, so
  // that attn_req_ready is low during reset and high in the first cycle after it.
  assign attn_req_ready = request_ready && rst_n;
  assign request_protect = slot_protected[attn_req_addr[8]];
  assign accept = attn_req_valid && attn_req_ready;
  assign head_taken = |grant;
  assign head_free = !head_valid || head_taken;
  assign head_valid_next = head_free ? (spare_valid || accept) : 1'b1;
  assign spare_valid_next = head_free ? (spare_valid && accept) : (spare_valid || accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      request_ready <= 1'b1;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      request_ready <= !(head_valid_next && spare_valid_next);
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && spare_valid) begin
      head_payload <= spare_payload;
    end else if (head_free && accept) begin
      head_payload <= {request_protect, attn_req_addr};
    end
    if (accept && (spare_valid || !head_free)) begin
      spare_payload <= {request_protect, attn_req_addr};
    end
  end

  assign head_address = head_payload[7:0];

  always_comb begin
    head_macro = '0;
    head_macro[head_payload[9:8]] = 1'b1;
  end

  // protected reads left after this cycle
  always_comb begin
    protect_pending_next = '0;
    if (head_valid && !head_taken && head_payload[10]) begin
      protect_pending_next[head_payload[9:8]] = 1'b1;
    end
    if (spare_valid && spare_payload[10]) begin
      protect_pending_next[spare_payload[9:8]] = 1'b1;
    end
    if (accept && request_protect) begin
      protect_pending_next[attn_req_addr[9:8]] = 1'b1;
    end
  end

  // answer pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      select_pending <= 1'b0;
      attn_rsp_valid <= 1'b0;
    end else begin
      read_pending <= |grant;
      select_pending <= read_pending;
      attn_rsp_valid <= select_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_macro <= grant;
    select_macro <= read_macro;
  end

  always_comb begin
    selected_data = '0;
    for (int m = 0; m < 4; m++) begin
      selected_data = selected_data | ({256{select_macro[m]}} & read_data[m]);
    end
  end

  // output register
  kvq_clock_gate u_gate_output (
    .clk(clk),
    .enable(select_pending),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    attn_rsp_data <= selected_data;
  end

endmodule
