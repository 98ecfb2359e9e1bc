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
  logic [CHUNKS-1:0]           free_below;
  logic [CHUNKS-1:0]           first_free;
  logic [CHUNKS-1:0]           freed;
  logic [INDEX_W-1:0]          first_index;
  logic [POINTER_CREDIT_W-1:0] credits;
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

  assign first_free = free_map & ~{free_below[CHUNKS-2:0], 1'b0};
  assign allocate = free_below[CHUNKS-1] && credits != '0;

  always_comb begin
    first_index = '0;
    for (int i = 0; i < CHUNKS; i++) begin
      if (first_free[i]) begin
        first_index = first_index | INDEX_W'(i);
      end
    end
  end

  // FREE
  assign double_free = free_valid && free_map[free_index];

  always_comb begin
    freed = '0;
    freed[free_index] = free_valid && !double_free;
  end

  // BITMAP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      free_map <= (free_map & ~(allocate ? first_free : '0)) | freed;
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
