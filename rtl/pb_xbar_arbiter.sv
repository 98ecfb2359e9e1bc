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
  // Each lane keeps its own pointer, and the lanes take turns when both are
  // ready. A lane shows xg_ready about once per chunk, so with one pointer
  // over both lanes the grants would alternate between the lanes and the
  // first port of each pair would always be found first. Entry k of a lane
  // is port {k[2], lane, k[1]} with tag k[0]. The pick in each lane does not
  // wait for xg_ready, which only chooses the lane.
  localparam int LANE_REQUESTS = REQUESTS / 2;

  logic [1:0]               lane_pending;
  logic [1:0]               lane_ready;
  logic [2:0]               lane_pick [2];
  logic [LANE_REQUESTS-1:0] lane_grant [2];
  logic [INDEX_W-1:0]       lane_index [2];
  logic [1:0]               lane_free;
  logic [SLOT_W-1:0]        lane_slot [2];
  logic [1:0]               use_lane;
  logic                     last_lane;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [LANE_REQUESTS-1:0] request;
    logic [LANE_REQUESTS-1:0] after_last;    // entries after the last one granted
    logic [LANE_REQUESTS-1:0] upper;
    logic [LANE_REQUESTS-1:0] upper_first;
    logic [LANE_REQUESTS-1:0] lower_first;
    logic [LANE_REQUESTS-1:0] pick;
    logic [2:0]               last;

    for (genvar k = 0; k < LANE_REQUESTS; k++) begin : g_entry
      assign request[k] = pending[(k / 4) * 8 + lane * 4 + k % 4];
    end

    assign after_last = ({LANE_REQUESTS{1'b1}} << last) << 1;
    assign upper = request & after_last;
    assign upper_first = upper & (~upper + 1'b1);
    assign lower_first = request & (~request + 1'b1);
    assign pick = (upper != '0) ? upper_first : lower_first;

    always_comb begin
      lane_pick[lane] = '0;
      lane_index[lane] = '0;
      lane_free[lane] = 1'b0;
      lane_slot[lane] = '0;
      for (int k = 0; k < LANE_REQUESTS; k++) begin
        if (pick[k]) begin
          lane_pick[lane] = 3'(k);
        end
        lane_index[lane] = lane_index[lane] | ({INDEX_W{pick[k]}} & index[(k / 4) * 8 + lane * 4 + k % 4]);
        lane_free[lane] = lane_free[lane] | (pick[k] & free[(k / 4) * 8 + lane * 4 + k % 4]);
        lane_slot[lane] = lane_slot[lane] | ({SLOT_W{pick[k]}} & slot[(k / 4) * 8 + lane * 4 + k % 4]);
      end
    end

    assign lane_pending[lane] = (request != '0);
    assign lane_ready[lane] = lane_pending[lane] && xg_ready[lane];
    assign lane_grant[lane] = use_lane[lane] ? pick : '0;

    always_ff @(posedge clk) begin
      if (reset) begin
        last <= 3'(LANE_REQUESTS - 1);
      end else if (use_lane[lane]) begin
        last <= lane_pick[lane];
      end
    end

    for (genvar k = 0; k < LANE_REQUESTS; k++) begin : g_grant
      assign grant[(k / 4) * 8 + lane * 4 + k % 4] = lane_grant[lane][k];
    end
  end

  assign use_lane[0] = lane_ready[0] && (!lane_ready[1] || last_lane);
  assign use_lane[1] = lane_ready[1] && (!lane_ready[0] || !last_lane);

  always_ff @(posedge clk) begin
    if (reset) begin
      last_lane <= 1'b1;
    end else if (use_lane != '0) begin
      last_lane <= use_lane[1];
    end
  end

  // GRANT FIELDS
  assign xg_valid = (use_lane != '0);
  assign xg_port = use_lane[1] ? {lane_pick[1][2], 1'b1, lane_pick[1][1]} : {lane_pick[0][2], 1'b0, lane_pick[0][1]};
  assign xg_tag = use_lane[1] ? lane_pick[1][0] : lane_pick[0][0];
  assign xg_index = use_lane[1] ? lane_index[1] : lane_index[0];
  assign xg_free = use_lane[1] ? lane_free[1] : lane_free[0];
  assign xg_slot = use_lane[1] ? lane_slot[1] : lane_slot[0];

endmodule
