// ============================================================================
// pdec_pkg.sv : pdec parameters and field widths
// ============================================================================

package pdec_pkg;

  // Sizing
  parameter int NUM_ENGINES = 3;
  parameter int SLOTS       = 8;
  parameter int LLR_W       = 8;
  parameter int METRIC_W    = 12;

  // Memories
  parameter int INT_MEMS    = 5;
  parameter int INT_ROW_W   = 256;
  parameter int INT_ADDR_W  = 6;
  parameter int NARROW_W    = 64;
  parameter int NARROW_A_W  = 8;

  // Pages
  parameter int CHAN_PAGES  = 16;
  parameter int INT_PAGES   = 40;
  parameter int DEC_PAGES   = 16;
  parameter int INT_PT_SIZE = 37;
  parameter int DEC_PT_SIZE = 17;

  // Job table
  parameter int JOBS        = 16;
  parameter int DEADLINE_W  = 24;

  // Descriptor fields
  parameter int DESC_TAG_LSB   = 0;
  parameter int DESC_N_LSB     = 8;
  parameter int DESC_K_LSB     = 12;
  parameter int DESC_CRC11_BIT = 22;
  parameter int DESC_E_LSB     = 24;
  parameter int DESC_DLINE_LSB = 40;

  // Mask codes
  parameter logic [1:0] MASK_FROZEN = 2'd0;
  parameter logic [1:0] MASK_INFO   = 2'd1;
  parameter logic [1:0] MASK_PARITY = 2'd2;

endpackage
