// batfish-pra shared constants
package pra_pkg;

  // stream and level sizes
  localparam int BEAT_W = 256;
  localparam int MD_W = 512;
  localparam int RECORDS = 8;
  localparam int MAX_ORDERS = 256;
  localparam int ROWS_PER_LEVEL = MAX_ORDERS / RECORDS;
  localparam int LEVEL_SLOTS = 8;
  localparam int CLASSES = 16;
  localparam int SCAN_CHAINS = 16;

  // field widths
  localparam int QTY_W = 16;
  localparam int SLOT_W = 16;
  localparam int AGG_W = 24;
  localparam int COUNT_W = 9;
  localparam int FRAC_W = 8;
  localparam int TAG_W = 32;

  // lane arithmetic
  localparam int RATIO_FRAC = 20;
  localparam int RATIO_W = 20;
  localparam int LANE_DEPTH = 9;
  localparam int RESIDUE_DEPTH = 5;

  // header kinds and status codes
  localparam logic [1:0] KIND_LEVEL = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_REJECTED = 2'd1;
  localparam logic [1:0] STATUS_UNKNOWN = 2'd2;
  localparam logic [1:0] STATUS_ZERO_AGGRESSOR = 2'd3;

endpackage
