// Bench constants shared by the partner models and the test sequences
package kvq_tb_pkg;

  // attention engine modes
  localparam int ATTN_OFF = 0;
  localparam int ATTN_FILL_3OF4 = 1;
  localparam int ATTN_FLUSH_HALF = 2;
  localparam int ATTN_FILL_EVERY = 3;
  localparam int ATTN_SLOT_HEAD = 4;
  localparam int ATTN_SINGLE = 5;
  localparam int ATTN_ANY_3OF4 = 6;
  localparam int ATTN_KEY_BURST = 7;
  localparam int ATTN_SLOT_VALUES = 8;

  // stream and page geometry
  localparam int GROUP_BEATS = 1024;
  localparam int MAX_BEATS = 32768;
  localparam int PAGE_BYTES = 4736;
  localparam int PAGE_STRIDE = 4864;
  localparam int BURSTS_PER_PAGE = 19;
  localparam int PAGE_SLOTS = 64;
  localparam logic [39:0] PAGE_BASE = 40'h3F_FFFF_8000;

endpackage
