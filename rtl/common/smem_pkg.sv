// -----------------------------------------------------------------------------
// smem_pkg.sv : shared widths and record formats
// -----------------------------------------------------------------------------
package smem_pkg;

  // Lane sizing
  localparam int CONTEXTS       = 12;
  localparam int READ_SLOTS     = 16;
  localparam int MISS_ENTRIES   = 8;
  localparam int READ_MAX_BASES = 256;

  // Widths
  localparam int ADDR_W     = 40;
  localparam int SLOT_W     = 5;
  localparam int TAG_W      = 8;
  localparam int LANE_W     = 3;
  localparam int RANK_W     = 24;
  localparam int POS_W      = 32;
  localparam int LEN_W      = 9;
  localparam int LCP_W      = 16;
  localparam int BEAT_W     = 128;
  localparam int WORD_W     = 64;
  localparam int READ_ID_W  = 16;
  localparam int STEP_CNT_W = 16;

  // Result record fields
  localparam int RES_POS_LSB      = 0;
  localparam int RES_LEN_LSB      = 32;
  localparam int RES_QPOS_LSB     = 48;
  localparam int RES_READ_ID_LSB  = 64;
  localparam int RES_STEPS_LSB    = 80;
  localparam int RES_LANE_LSB     = 96;
  localparam int RES_RESEED_BIT   = 126;
  localparam int RES_END_BIT      = 127;

  // Read header fields
  localparam int HDR_READ_ID_LSB = 0;
  localparam int HDR_LEN_LSB     = 16;

endpackage
