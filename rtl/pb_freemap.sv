// Free bitmap of the slice's chunks, allocating the lowest free index against pointer credits.
module pb_freemap
  import pb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               ptr_take,       // slice port, registered here
  input  logic               free_valid,
  input  logic [INDEX_W-1:0] free_index,

  output logic               ptr_valid,
  output logic [INDEX_W-1:0] ptr_index,
  output logic               ptr_freed,
  output logic               ptr_double_free
);

  logic [CHUNKS-1:0]           free_map;     // 1 = free
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CHUNKS-1:0]           free_below;   // the top bit, any chunk free, comes from the index tree
  /* verilator lint_on UNUSEDSIGNAL */
  logic [CHUNKS-1:0]           first_free;
  logic [CHUNKS-1:0]           taken;
  logic [CHUNKS-1:0]           returned;
  logic [INDEX_W-1:0]          first_index;
  logic [POINTER_CREDIT_W-1:0] credits;
  logic                        has_credit;
  logic                        take_q;
  logic                        allocate;
  logic                        double_free;

  // FIND FIRST FREE
  pb_prefix_or #(
    .LEVELS (INDEX_W),
    .KIND   (FREEMAP_PREFIX)
  ) u_prefix (
    .in  (free_map),
    .out (free_below)
  );

  assign has_credit = credits != '0;
  assign first_free = free_map & ~{free_below[CHUNKS-2:0], 1'b0};
  assign taken = has_credit ? first_free : '0;

  // INDEX OF THE FIRST FREE CHUNK
  // A binary tree of priority multiplexers beside the bitmap loop. Level l
  // holds one node per 2^(l+1) chunks, with the lower l+1 bits of the index.
  for (genvar level = 0; level < INDEX_W; level++) begin : g_level
    localparam int COUNT = CHUNKS >> (level + 1);
    logic [COUNT-1:0]          valid;
    logic [COUNT-1:0][level:0] index;
    for (genvar n = 0; n < COUNT; n++) begin : g_node
      if (level == 0) begin : g_leaf
        assign valid[n] = free_map[2*n] || free_map[2*n+1];
        assign index[n] = !free_map[2*n];
      end else begin : g_inner
        logic left;
        assign left = g_level[level-1].valid[2*n];
        assign valid[n] = left || g_level[level-1].valid[2*n+1];
        assign index[n] = left ? {1'b0, g_level[level-1].index[2*n]}
                               : {1'b1, g_level[level-1].index[2*n+1]};
      end
    end
  end

  assign first_index = g_level[INDEX_W-1].index[0];
  assign allocate = has_credit && g_level[INDEX_W-1].valid[0];

  // POINTERS IN THE DISTRIBUTOR'S QUEUE
  // A chunk leaves the bitmap when its pointer is handed out, long before a
  // packet takes it. Its index is kept here until the take returns, in the
  // queue's own order, so that a free of a chunk still waiting in the queue
  // is found and ignored as a double free.
  logic [INDEX_W-1:0]             handed [POINTER_QUEUE_DEPTH];
  logic [POINTER_QUEUE_DEPTH-1:0] handed_valid;
  logic [3:0]                     handed_write;
  logic [3:0]                     handed_read;
  logic [POINTER_QUEUE_DEPTH-1:0] handed_match;
  logic                           queued;

  for (genvar e = 0; e < POINTER_QUEUE_DEPTH; e++) begin : g_handed
    assign handed_match[e] = handed_valid[e] && (handed[e] == free_index);

    always_ff @(posedge clk) begin
      if (allocate && handed_write == 4'(e)) begin
        handed[e] <= first_index;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        handed_valid[e] <= 1'b0;
      end else if (allocate && handed_write == 4'(e)) begin
        handed_valid[e] <= 1'b1;
      end else if (take_q && handed_read == 4'(e)) begin
        handed_valid[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handed_write <= '0;
      handed_read <= '0;
    end else begin
      handed_write <= handed_write + 4'(allocate);
      handed_read <= handed_read + 4'(take_q);
    end
  end

  assign queued = (handed_match != '0);

  // FREE
  // A free sets its bit whether or not it was already set, so the update
  // needs no read of the bitmap. A free of a queued chunk sets nothing.
  assign double_free = free_valid && (free_map[free_index] || queued);

  always_comb begin
    returned = '0;
    returned[free_index] = free_valid && !queued;
  end

  // BITMAP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      free_map <= (free_map & ~taken) | (returned & ~free_map);
    end
  end

  // POINTER CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q <= 1'b0;
      credits <= POINTER_CREDIT_W'(POINTER_QUEUE_DEPTH);
    end else begin
      take_q <= ptr_take;
      credits <= credits - POINTER_CREDIT_W'(allocate) + POINTER_CREDIT_W'(take_q);
    end
  end

  // OUTPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ptr_valid <= 1'b0;
      ptr_freed <= 1'b0;
      ptr_double_free <= 1'b0;
    end else begin
      ptr_valid <= allocate;
      ptr_freed <= free_valid && !double_free;
      ptr_double_free <= double_free;
    end
  end

  always_ff @(posedge clk) begin
    ptr_index <= first_index;
  end

endmodule
