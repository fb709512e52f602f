// ==========================================================================
// ren_pkg.sv  Rename widths, bundle fields and checkpoint record
// ==========================================================================

package ren_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int SLOTS            = 6;
  localparam int REG_WIDTH        = 5;
  localparam int LOGICAL_REGS     = 32;
  localparam int TAG_WIDTH        = 9;
  localparam int TAGS             = 384;
  localparam int CHECKPOINTS      = 64;
  localparam int CHECKPOINT_WIDTH = 6;
  localparam int HISTORY_ROWS     = 128;
  localparam int HISTORY_POINTER  = 8;
  localparam int FREE_ROWS        = 64;
  localparam int FREE_ROW_WIDTH   = 6;
  localparam int MAP_BITS         = LOGICAL_REGS * TAG_WIDTH;

  // --------------------------------------------------------------------------
  // Decode slot fields
  // --------------------------------------------------------------------------
  localparam int DEC_SLOT_WIDTH = 32;
  localparam int DEC_DST        = 0;
  localparam int DEC_DST_VALID  = 5;
  localparam int DEC_SRC0       = 6;
  localparam int DEC_SRC0_VALID = 11;
  localparam int DEC_SRC1       = 12;
  localparam int DEC_SRC1_VALID = 17;
  localparam int DEC_SRC2       = 18;
  localparam int DEC_SRC2_VALID = 23;
  localparam int DEC_CLASS      = 24;
  localparam int DEC_BRANCH     = 25;
  localparam int DEC_SLOT_VALID = 26;
  localparam int DEC_INFO       = 27;
  localparam int INFO_WIDTH     = 5;

  // --------------------------------------------------------------------------
  // Dispatch slot fields
  // --------------------------------------------------------------------------
  localparam int DSP_SLOT_WIDTH = 57;
  localparam int DSP_DST_TAG    = 0;
  localparam int DSP_DST_VALID  = 9;
  localparam int DSP_OLD_TAG    = 10;
  localparam int DSP_SRC0_TAG   = 19;
  localparam int DSP_SRC0_VALID = 28;
  localparam int DSP_SRC1_TAG   = 29;
  localparam int DSP_SRC1_VALID = 38;
  localparam int DSP_SRC2_TAG   = 39;
  localparam int DSP_SRC2_VALID = 48;
  localparam int DSP_CLASS      = 49;
  localparam int DSP_BRANCH     = 50;
  localparam int DSP_SLOT_VALID = 51;
  localparam int DSP_INFO       = 52;
  localparam int DSP_CHECKPOINT = 342;
  localparam int DSP_WIDTH      = 348;

  // --------------------------------------------------------------------------
  // History row, two slots per 64-bit macro
  // --------------------------------------------------------------------------
  localparam int HISTORY_SLOT_WIDTH = 25;
  localparam int HISTORY_NEW_TAG    = 0;
  localparam int HISTORY_OLD_TAG    = 9;
  localparam int HISTORY_REG        = 18;
  localparam int HISTORY_CLASS      = 23;
  localparam int HISTORY_VALID      = 24;

  // --------------------------------------------------------------------------
  // Checkpoint record, one class part each
  // --------------------------------------------------------------------------
  localparam int PART_HEAD_COLUMN = 288;
  localparam int PART_HEAD_ROW    = 291;
  localparam int PART_TAGS        = 297;
  localparam int PART_COUNT       = 351;
  localparam int PART_WIDTH       = 354;
  localparam int PART_EXTRA       = PART_WIDTH - MAP_BITS;

  localparam int RECORD_INT         = 0;
  localparam int RECORD_VEC         = 354;
  localparam int RECORD_HISTORY     = 708;
  localparam int RECORD_BRANCH_SLOT = 716;
  localparam int RECORD_WIDTH       = 719;
  localparam int STORE_WIDTH        = 768;

  // The integer map carries the history position in its shadows
  localparam int INT_EXTRA = PART_EXTRA + HISTORY_POINTER + 3;
  localparam int VEC_EXTRA = PART_EXTRA;

endpackage
