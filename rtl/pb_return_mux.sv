// Return multiplexer of one port and tag, with the link entry path beside it.
module pb_return_mux
  import pb_pkg::*;
#(
  parameter int PORT = 0,
  parameter int TAG = 0
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                rst_n_pin, // assertions only

  // BEATS ON EVERY SLICE'S LANE TOWARD THIS PORT
  input  logic [SLICES-1:0]   lane_valid,
  input  logic [SLICE_W-1:0]  lane_port [SLICES],
  input  logic [SLICES-1:0]   lane_tag,
  input  logic [SLOT_W-1:0]   lane_slot [SLICES],
  input  logic [4:0]          lane_bytes [SLICES],
  input  logic [SLICES-1:0]   lane_end,
  input  logic [BEAT_W-1:0]   lane_data [SLICES],

  // LINK ENTRIES OF EVERY SLICE
  input  logic [SLICES-1:0]   xl_valid,
  input  logic [SLICE_W-1:0]  xl_port [SLICES],
  input  logic [SLICES-1:0]   xl_tag,
  input  logic [LINK_W-1:0]   xl_link [SLICES],

  output logic                xr_valid,
  output logic [SLOT_W-1:0]   xr_slot,
  output logic [4:0]          xr_bytes,
  output logic                xr_end,
  output logic [BEAT_W-1:0]   xr_data,
  output logic                xr_link_valid,
  output link_t               xr_link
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

  // BEAT SELECT
  logic [SLICES-1:0] hit;
  logic [SLOT_W-1:0] slot;
  logic [4:0]        bytes;
  logic              last;
  logic [BEAT_W-1:0] data;

  for (genvar s = 0; s < SLICES; s++) begin : g_hit
    assign hit[s] = lane_valid[s] && (lane_port[s] == 3'(PORT)) && (lane_tag[s] == 1'(TAG));
  end

  always_comb begin
    slot = '0;
    bytes = '0;
    last = 1'b0;
    data = '0;
    for (int s = 0; s < SLICES; s++) begin
      slot = slot | ({SLOT_W{hit[s]}} & lane_slot[s]);
      bytes = bytes | ({5{hit[s]}} & lane_bytes[s]);
      last = last | (hit[s] & lane_end[s]);
      data = data | ({BEAT_W{hit[s]}} & lane_data[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      xr_valid <= 1'b0;
    end else begin
      xr_valid <= (hit != '0);
    end
  end

  always_ff @(posedge clk) begin
    xr_slot <= slot;
    xr_bytes <= bytes;
    xr_end <= last;
    xr_data <= data;
  end

  // LINK SELECT
  logic [SLICES-1:0] link_hit;

  for (genvar s = 0; s < SLICES; s++) begin : g_link_hit
    assign link_hit[s] = xl_valid[s] && (xl_port[s] == 3'(PORT)) && (xl_tag[s] == 1'(TAG));
  end

  always_comb begin
    xr_link = '0;
    for (int s = 0; s < SLICES; s++) begin
      xr_link = xr_link | ({LINK_W{link_hit[s]}} & xl_link[s]);
    end
  end

  assign xr_link_valid = (link_hit != '0);

  // ONE BEAT AND ONE LINK ENTRY PER PORT AND TAG
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0 || rst_n_pin !== 1'b1) $onehot0(hit));
  assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0 || rst_n_pin !== 1'b1) $onehot0(link_hit));

endmodule
