// Flush read port of the window: a two-entry request buffer whose head
// competes at its macro, and the data register that returns the words in
// request order
module kvq_flush_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fr_valid,
  input  logic         fr_kv,
  input  logic         fr_slot,
  input  logic [4:0]   fr_token,
  input  logic [2:0]   fr_word,
  output logic         fr_ready,
  output logic         fr_data_valid,
  output logic [255:0] fr_data,
  output logic         fr_data_next,

  output logic         head_valid,
  output logic [3:0]   head_macro,
  output logic [7:0]   head_address,
  input  logic [3:0]   grant,

  input  logic [3:0][255:0] read_data
);

  logic [9:0]   head_payload;
  logic         spare_valid;
  logic [9:0]   spare_payload;
  logic         accept;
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
  assign accept = fr_valid && fr_ready;
  assign head_free = !head_valid || (|grant);
  assign head_valid_next = head_free ? (spare_valid || accept) : 1'b1;
  assign spare_valid_next = head_free ? (spare_valid && accept) : (spare_valid || accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      fr_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      fr_ready <= !(head_valid_next && spare_valid_next);
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && spare_valid) begin
      head_payload <= spare_payload;
    end else if (head_free && accept) begin
      head_payload <= {fr_kv, fr_slot, fr_token, fr_word};
    end
    if (accept && (spare_valid || !head_free)) begin
      spare_payload <= {fr_kv, fr_slot, fr_token, fr_word};
    end
  end

  assign head_address = head_payload[7:0];

  always_comb begin
    head_macro = '0;
    head_macro[head_payload[9:8]] = 1'b1;
  end

  // answer pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      select_pending <= 1'b0;
      fr_data_valid <= 1'b0;
    end else begin
      read_pending <= |grant;
      select_pending <= read_pending;
      fr_data_valid <= select_pending;
    end
  end

  assign fr_data_next = select_pending;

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

  // data register
  kvq_clock_gate u_gate_data (
    .clk(clk),
    .enable(select_pending),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    fr_data <= selected_data;
  end

endmodule
