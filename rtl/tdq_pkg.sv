// ------------------------------------------------------------------
// tdq_pkg.sv
// Shared sizes of sumbing-tdq
// ------------------------------------------------------------------

package tdq_pkg;

  // lanes and slices
  localparam int SLICES            = 8;
  localparam int LANES             = 64;
  localparam int SLICE_LANES       = LANES / SLICES;

  // packet store
  localparam int SLOTS             = 512;
  localparam int SLOT_BITS         = 9;
  localparam int ROW_BITS          = 8;
  localparam int SCALE_ROW_BITS    = 6;
  localparam int TOKEN_TAG_BITS    = 7;
  localparam int BLOCK_INDEX_BITS  = 6;
  localparam int TAG_BITS          = TOKEN_TAG_BITS + BLOCK_INDEX_BITS;
  localparam int ENTRY_BITS        = TAG_BITS + 8;
  localparam int STORE_HIGH_SLOTS  = 384;
  localparam int MAX_STORED_TOKENS = 128;

  // queues
  localparam int EGR_FIFO_DEPTH    = 8;
  localparam int CMD_QUEUE_DEPTH   = 8;
  localparam int WQ_DEPTH          = 4;
  localparam int HOLD_LEVEL        = 1;
  localparam int PENDING_TOKENS    = 16;
  localparam int PENDING_BITS      = $clog2(PENDING_TOKENS + 1);

  // combine
  localparam int COMBINE_ADDERS    = 8;
  localparam int COMBINE_OUT_BEATS = 4;

endpackage
