// Sizes and field layouts shared by the packet buffer's units.
package pb_pkg;

  // SIZES
  localparam int SLICES = 8;
  localparam int CHUNKS = 256;
  localparam int RETURN_DEPTH = 15;          // gather return queue, beats
  localparam int POINTER_QUEUE_DEPTH = 16;   // per slice, in the distributor
  localparam int DESC_QUEUE_DEPTH = 8;
  localparam int DESC_CREDITS = 2 * DESC_QUEUE_DEPTH;   // the queue and its 12-cycle credit loop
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

  // FIND-FIRST NETWORK
  localparam int PREFIX_KOGGE_STONE = 0;
  localparam int PREFIX_BRENT_KUNG = 1;
  localparam int FREEMAP_PREFIX = PREFIX_KOGGE_STONE;

  // COUNTER WIDTHS
  localparam int CREDIT_W = 6;               // holds CREDIT_MAX
  localparam int POINTER_CREDIT_W = 5;       // holds POINTER_QUEUE_DEPTH

  // Beats of a chunk, ceil(bytes / 16). Byte counts outside 1 to 64 only come
  // from a chunk that holds no packet, and are clamped to 1 to 4 beats so that
  // the read-out lanes and return slots stay consistent.
  function automatic logic [2:0] beats_of(input logic [6:0] bytes);
    logic [7:0] rounded;
    rounded = ({1'b0, bytes} + 8'd15) >> 4;
    if (rounded == 8'd0) begin
      return 3'd1;
    end
    if (rounded > 8'd4) begin
      return 3'd4;
    end
    return rounded[2:0];
  endfunction

  // Return slot arithmetic, modulo RETURN_DEPTH
  function automatic logic [SLOT_W-1:0] slot_add(input logic [SLOT_W-1:0] slot,
                                                 input logic [SLOT_W-1:0] amount);
    logic [SLOT_W:0] sum;
    sum = {1'b0, slot} + {1'b0, amount};
    if (sum >= (SLOT_W+1)'(RETURN_DEPTH)) begin
      sum = sum - (SLOT_W+1)'(RETURN_DEPTH);
    end
    return sum[SLOT_W-1:0];
  endfunction

  // INGRESS BEAT KINDS
  typedef enum logic [1:0] {
    BEAT_DISCARD,    // outside a packet, or inside a dropped one
    BEAT_HEAD,       // SOP with no packet open
    BEAT_TAIL,       // later beat of the open packet
    BEAT_INSERT      // SOP inside the open packet, closes it first
  } beat_kind_t;

endpackage
