// Chinquapin-KVQ shared parameters and helpers
package kvq_pkg;

  // quantizer lanes, 4 or 8; the four-lane part sets KVQ_LANES
`ifdef KVQ_LANES
  localparam int LANES = `KVQ_LANES;
`else
  localparam int LANES = 8;
`endif

  // window geometry
  localparam int TOKENS = 32;
  localparam int WORDS_PER_TOKEN = 8;
  localparam int BEATS_PER_TOKEN = 32;

  // page geometry, in 16-byte beats
  localparam int PAGE_BEATS = 296;
  localparam int KCODE_BASE = 0;
  localparam int VCODE_BASE = 128;
  localparam int KPARAM_BASE = 256;
  localparam int VPARAM_BASE = 288;

  // free list and completion queue
  localparam int FREE_DEPTH = 32;
  localparam int CPL_DEPTH = 4;

  // register map (byte offsets)
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h08;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h0C;
  localparam logic [7:0] REG_FREE_LO = 8'h10;
  localparam logic [7:0] REG_FREE_HI = 8'h14;
  localparam logic [7:0] REG_FREE_COUNT = 8'h18;
  localparam logic [7:0] REG_GROUP_SEQ = 8'h1C;
  localparam logic [7:0] REG_PAGES = 8'h20;
  localparam logic [7:0] REG_ERRORS = 8'h24;
  localparam logic [7:0] REG_ID = 8'h28;
  localparam logic [7:0] REG_FREE_LOW = 8'h2C;

  localparam logic [31:0] BLOCK_ID = 32'h4B56_5103;

  // BF16 input cleaning for statistics and codes
  // NaN, subnormals and both zeros read as +0; infinities saturate
  function automatic logic [15:0] bf16_clean(input logic [15:0] value);
    logic [7:0] exponent;
    logic [6:0] fraction;
    exponent = value[14:7];
    fraction = value[6:0];
    if (exponent == 8'h00) begin
      bf16_clean = 16'h0000;
    end else if (exponent == 8'hFF && fraction != 7'h00) begin
      bf16_clean = 16'h0000;
    end else if (exponent == 8'hFF) begin
      bf16_clean = {value[15], 15'h7F7F};
    end else begin
      bf16_clean = value;
    end
  endfunction

  // true when bf16_clean changes the value's meaning
  function automatic logic bf16_special(input logic [15:0] value);
    logic [7:0] exponent;
    logic [6:0] fraction;
    exponent = value[14:7];
    fraction = value[6:0];
    bf16_special = (exponent == 8'hFF) || (exponent == 8'h00 && fraction != 7'h00);
  endfunction

endpackage
