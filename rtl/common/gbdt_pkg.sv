// ==========================================================================
// gbdt_pkg.sv  Scorer sizes and record fields
// ==========================================================================

package gbdt_pkg;

  // Sizing
  localparam int TREES         = 16;
  localparam int TILES         = 8;
  localparam int BEATS         = 32;
  localparam int NODE_ADDR_W   = 10;
  localparam int LEAF_WORD_W   = 8;
  localparam int HOT_ADDR_W    = 6;
  localparam int TAG_W         = 16;
  localparam int SCORE_W       = 32;
  localparam logic [7:0] MISSING = 8'hFF;

  // Miss queue entries a lane, the bound of the occupancy proof
  localparam int MISS_DEPTH    = 2;

  // Node and hot record fields
  localparam int REC_FEATURE_LSB   = 0;
  localparam int REC_THRESHOLD_LSB = 8;
  localparam int REC_FLAG_BIT      = 16;
  localparam int REC_POINTER_LSB   = 17;
  localparam int REC_W             = 27;

  // Model spaces
  localparam logic [1:0] SPACE_NODE = 2'd0;
  localparam logic [1:0] SPACE_LEAF = 2'd1;
  localparam logic [1:0] SPACE_HOT  = 2'd2;

endpackage
