// Sizes and broadcast field positions shared by the spine and the tiles.
package vcn_pkg;

  localparam int ELEMENTS = 32;                 // element positions per group
  localparam int POS_BITS = 5;
  localparam int STAGES = 9;                    // Benes stages
  localparam int SWITCHES = 16;                 // switches per stage
  localparam int SETTING_BITS = STAGES * SWITCHES;
  localparam int STAGE_DEPTH = 4;               // staging entries per position
  localparam int TAG_FIFO_DEPTH = 32;
  localparam int TILE_CHAINS = 8;               // scan chains per tile and in the spine

  // BROADCAST FIELDS
  // Registered in the spine. The tiles capture BC_FWD_SET, BC_RET_SET and
  // BC_RET_MASK at their spine-facing edge and use every other field in the
  // cycle it arrives.
  localparam int BC_FWD_SET  = 0;               // forward settings, stage-major
  localparam int BC_RET_SET  = BC_FWD_SET + SETTING_BITS;
  localparam int BC_RET_MASK = BC_RET_SET + SETTING_BITS;
  localparam int BC_WRITE    = BC_RET_MASK + ELEMENTS;
  localparam int BC_TAKE     = BC_WRITE + ELEMENTS;
  localparam int BC_HOLD     = BC_TAKE + ELEMENTS;
  localparam int BC_SEL      = BC_HOLD + 1;
  localparam int BC_RET_MOVE = BC_SEL + 1;
  localparam int BC_RST      = BC_RET_MOVE + 1;
  localparam int BC_WIDTH    = BC_RST + 1;

endpackage
