// Chunk request registers and round-robin grant beside one slice.
module pb_xbar_arbiter
  import pb_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 rst_n_pin, // assertions only
  input  logic                 scan_en,

  // REQUESTS OF EVERY PORT, ONE LANE PER TAG
  input  logic [1:0]           xq_valid [SLICES],
  input  logic [2*SLICE_W-1:0] xq_slice [SLICES],
  input  logic [2*INDEX_W-1:0] xq_index [SLICES],
  input  logic [1:0]           xq_free [SLICES],
  input  logic [2*SLOT_W-1:0]  xq_slot [SLICES],

  // GRANT TO THIS SLICE
  input  logic [1:0]           xg_ready,
  output logic                 xg_valid,
  output logic [SLICE_W-1:0]   xg_port,
  output logic                 xg_tag,
  output logic [INDEX_W-1:0]   xg_index,
  output logic                 xg_free,
  output logic [SLOT_W-1:0]    xg_slot
);

  // ASSERTION ENABLE
  // From a random start reset can read low before it has acted, and the
  // reset pipeline can pulse it for one or two edges before the pin's reset
  // arrives. The checks wait until it has been high at three edges in a row.
  // Only the assertions read reset_seen, so synthesis leaves no cell.
  logic [1:0] reset_before;   // reset high at the last two edges
  logic       reset_seen;

  initial begin
    reset_before = 2'b00;
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    reset_before <= {reset_before[0], reset};
    if (reset && &reset_before) begin
      reset_seen <= 1'b1;
    end
  end

  localparam int REQUESTS = 2 * SLICES;   // request r is port r/2, tag r%2

  // REQUEST REGISTERS
  logic [REQUESTS-1:0] pending;
  logic [INDEX_W-1:0]  index [REQUESTS];
  logic [REQUESTS-1:0] free;
  logic [SLOT_W-1:0]   slot [REQUESTS];
  logic [REQUESTS-1:0] arrive;
  logic [REQUESTS-1:0] grant;

  for (genvar r = 0; r < REQUESTS; r++) begin : g_request
    localparam int PORT = r / 2;
    localparam int TAG = r % 2;

    assign arrive[r] = xq_valid[PORT][TAG] && (xq_slice[PORT][TAG*SLICE_W +: SLICE_W] == 3'(SLICE));

    always_ff @(posedge clk) begin
      if (reset) begin
        pending[r] <= 1'b0;
      end else begin
        pending[r] <= arrive[r] || (pending[r] && !grant[r]);
      end
    end

    // A gate in place of 13 hold multiplexers also lightens the load on
    // arrive, which ends a wire across the die.
    logic request_clk;

    pb_clock_gate u_gate (
      .clk       (clk),
      .enable    (arrive[r]),
      .scan_en   (scan_en),
      .gated_clk (request_clk)
    );

    logic [INDEX_W-1:0] held_index;
    logic               held_free;
    logic [SLOT_W-1:0]  held_slot;

    always_ff @(posedge request_clk) begin
      held_index <= xq_index[PORT][TAG*INDEX_W +: INDEX_W];
      held_free <= xq_free[PORT][TAG];
      held_slot <= xq_slot[PORT][TAG*SLOT_W +: SLOT_W];
    end

    assign index[r] = held_index;
    assign free[r] = held_free;
    assign slot[r] = held_slot;

    // A walker has one chunk request open per tag.
    assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0 || rst_n_pin !== 1'b1) !(arrive[r] && pending[r] && !grant[r]));
  end

  // ROUND-ROBIN GRANT
  // Ports with p%4 of 0 or 1 are served by lane 0, the others by lane 1.
  logic [REQUESTS-1:0] eligible;
  logic [REQUESTS-1:0] after_last;    // requests after the last one granted
  logic [REQUESTS-1:0] upper;
  logic [REQUESTS-1:0] upper_first;
  logic [REQUESTS-1:0] lower_first;
  logic [3:0]          granted;
  logic [3:0]          last;

  for (genvar r = 0; r < REQUESTS; r++) begin : g_eligible
    localparam int LANE = ((r / 2) % 4 < 2) ? 0 : 1;
    assign eligible[r] = pending[r] && xg_ready[LANE];
  end

  assign after_last = ({REQUESTS{1'b1}} << last) << 1;
  assign upper = eligible & after_last;
  assign upper_first = upper & (~upper + 1'b1);
  assign lower_first = eligible & (~eligible + 1'b1);
  assign grant = (upper != '0) ? upper_first : lower_first;

  always_comb begin
    granted = '0;
    for (int r = 0; r < REQUESTS; r++) begin
      if (grant[r]) begin
        granted = 4'(r);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last <= 4'(REQUESTS - 1);
    end else if (grant != '0) begin
      last <= granted;
    end
  end

  // GRANT FIELDS
  always_comb begin
    xg_index = '0;
    xg_free = 1'b0;
    xg_slot = '0;
    for (int r = 0; r < REQUESTS; r++) begin
      xg_index = xg_index | ({INDEX_W{grant[r]}} & index[r]);
      xg_free = xg_free | (grant[r] & free[r]);
      xg_slot = xg_slot | ({SLOT_W{grant[r]}} & slot[r]);
    end
  end

  assign xg_valid = (grant != '0);
  assign xg_port = granted[3:1];
  assign xg_tag = granted[0];

endmodule
