// Staging ring of three 256x128 macros holding two page slots.
// Slot s keeps its 256 code beats in macro s and its 40 parameter beats in
// rows 128s to 128s+39 of macro 2. The packer's code and parameter writes
// therefore never meet, and the writer meets the packer only on macro 2, where
// the write wins and the read waits.
module kvq_staging_ring (
  input  logic         clk,
  input  logic         rst_n,

  // packer writes
  input  logic         code_write,
  input  logic         code_slot,
  input  logic [7:0]   code_row,
  input  logic [127:0] code_data,
  input  logic         param_write,
  input  logic [7:0]   param_row,
  input  logic [127:0] param_data,

  // writer reads
  input  logic         read_request,
  input  logic         read_slot,
  input  logic [8:0]   read_beat,
  output logic         read_grant,
  output logic         read_done,
  output logic [127:0] read_data
);

  // read target
  logic [1:0] read_macro;
  logic [7:0] read_row;

  always_comb begin
    if (read_beat[8]) begin
      read_macro = 2'd2;
      read_row = {read_slot, read_beat[6:0]};
    end else begin
      read_macro = {1'b0, read_slot};
      read_row = read_beat[7:0];
    end
  end

  // port priority
  logic [2:0] macro_write;

  assign macro_write[0] = code_write && !code_slot;
  assign macro_write[1] = code_write && code_slot;
  assign macro_write[2] = param_write;

  assign read_grant = read_request && !(read_beat[8] ? param_write : (code_write && code_slot == read_slot));

  // macros
  logic [127:0] macro_data [3];

  for (genvar m = 0; m < 3; m++) begin : g_macro
    logic       macro_read;
    logic [7:0] macro_address;

    assign macro_read = read_grant && (read_macro == 2'(m));
    assign macro_address = macro_write[m] ? (m == 2 ? param_row : code_row) : read_row;

    kvq_sram_256x128 u_sram (
      .clk(clk),
      .enable(macro_write[m] || macro_read),
      .write(macro_write[m]),
      .address(macro_address),
      .write_data(m == 2 ? param_data : code_data),
      .read_data(macro_data[m])
    );
  end

  // read data select
  logic [1:0] done_macro;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      done_macro <= 2'd0;
    end else begin
      read_done <= read_grant;
      done_macro <= read_macro;
    end
  end

  always_comb begin
    case (done_macro)
      2'd0: read_data = macro_data[0];
      2'd1: read_data = macro_data[1];
      default: read_data = macro_data[2];
    endcase
  end

  // macro 0 and 1 hold codes only
  a_no_code_clash: assert property (@(posedge clk) disable iff (!rst_n)
    read_request && !read_beat[8] |-> !(code_write && code_slot == read_slot));

endmodule
