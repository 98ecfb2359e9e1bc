// Sizes and field layouts shared by the packet buffer's units.
package pb_pkg;

  // SIZES
  localparam int SLICES = 8;
  localparam int CHUNKS = 256;
  localparam int RETURN_DEPTH = 12;          // gather return queue, beats
  localparam int POINTER_QUEUE_DEPTH = 16;   // per slice, in the distributor
  localparam int DESC_QUEUE_DEPTH = 8;
  localparam int CREDIT_MAX = 63;
  localparam int SLICE_CHAINS = 2;
  localparam int TOP_CHAINS = 3;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + TOP_CHAINS;

  // WIDTHS
  localparam int SLICE_W = 3;
  localparam int INDEX_W = 8;
  localparam int POINTER_W = SLICE_W + INDEX_W;
  localparam int SLOT_W = 4;
  localparam int LINK_W = 19;
  localparam int CHUNK_W = 512;
  localparam int BEAT_W = 128;
  localparam int LENGTH_W = 14;

  // LINK ENTRY
  typedef struct packed {
    logic [SLICE_W-1:0] next_slice;
    logic [INDEX_W-1:0] next_index;
    logic [6:0]         bytes;       // 1 to 64
    logic               last;        // end chunk of the packet
  } link_t;

endpackage
