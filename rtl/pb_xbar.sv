// Gather crossbar: an arbiter beside each slice and the return paths of each port.
module pb_xbar
  import pb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n_pin,     // assertions only
  input  logic [SLICES-1:0]    reset_region,
  input  logic                 scan_en,

  // CHUNK REQUESTS
  input  logic [1:0]           xq_valid [SLICES],
  input  logic [2*SLICE_W-1:0] xq_slice [SLICES],
  input  logic [2*INDEX_W-1:0] xq_index [SLICES],
  input  logic [1:0]           xq_free [SLICES],
  input  logic [2*SLOT_W-1:0]  xq_slot [SLICES],

  // GRANTS
  input  logic [1:0]           xg_ready [SLICES],
  output logic [SLICES-1:0]    xg_valid,
  output logic [SLICE_W-1:0]   xg_port [SLICES],
  output logic [SLICES-1:0]    xg_tag,
  output logic [INDEX_W-1:0]   xg_index [SLICES],
  output logic [SLICES-1:0]    xg_free,
  output logic [SLOT_W-1:0]    xg_slot [SLICES],

  // READ BEATS AND LINK ENTRIES
  input  logic [1:0]           xd_valid [SLICES],
  input  logic [2*SLICE_W-1:0] xd_port [SLICES],
  input  logic [1:0]           xd_tag [SLICES],
  input  logic [2*SLOT_W-1:0]  xd_slot [SLICES],
  input  logic [9:0]           xd_bytes [SLICES],
  input  logic [1:0]           xd_end [SLICES],
  input  logic [2*BEAT_W-1:0]  xd_data [SLICES],
  input  logic [SLICES-1:0]    xl_valid,
  input  logic [SLICE_W-1:0]   xl_port [SLICES],
  input  logic [SLICES-1:0]    xl_tag,
  input  logic [LINK_W-1:0]    xl_link [SLICES],

  // RETURNS, ONE INPUT PER TAG
  output logic [1:0]           xr_valid [SLICES],
  output logic [2*SLOT_W-1:0]  xr_slot [SLICES],
  output logic [9:0]           xr_bytes [SLICES],
  output logic [1:0]           xr_end [SLICES],
  output logic [2*BEAT_W-1:0]  xr_data [SLICES],
  output logic [1:0]           xr_link_valid [SLICES],
  output logic [2*LINK_W-1:0]  xr_link [SLICES]
);

  // ARBITERS
  for (genvar s = 0; s < SLICES; s++) begin : g_arbiter
    pb_xbar_arbiter #(
      .SLICE (s)
    ) u_arbiter (
      .clk      (clk),
      .reset    (reset_region[s]),
      .rst_n_pin (rst_n_pin),
      .scan_en  (scan_en),
      .xq_valid (xq_valid),
      .xq_slice (xq_slice),
      .xq_index (xq_index),
      .xq_free  (xq_free),
      .xq_slot  (xq_slot),
      .xg_ready (xg_ready[s]),
      .xg_valid (xg_valid[s]),
      .xg_port  (xg_port[s]),
      .xg_tag   (xg_tag[s]),
      .xg_index (xg_index[s]),
      .xg_free  (xg_free[s]),
      .xg_slot  (xg_slot[s])
    );
  end

  // LANES
  // Lane 0 of every slice runs toward ports 0, 1, 4 and 5, lane 1 toward
  // ports 2, 3, 6 and 7.
  logic [SLICES-1:0]  lane_valid [2];
  logic [SLICE_W-1:0] lane_port [2][SLICES];
  logic [SLICES-1:0]  lane_tag [2];
  logic [SLOT_W-1:0]  lane_slot [2][SLICES];
  logic [4:0]         lane_bytes [2][SLICES];
  logic [SLICES-1:0]  lane_end [2];
  logic [BEAT_W-1:0]  lane_data [2][SLICES];

  for (genvar l = 0; l < 2; l++) begin : g_lane
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      assign lane_valid[l][s] = xd_valid[s][l];
      assign lane_port[l][s] = xd_port[s][l*SLICE_W +: SLICE_W];
      assign lane_tag[l][s] = xd_tag[s][l];
      assign lane_slot[l][s] = xd_slot[s][l*SLOT_W +: SLOT_W];
      assign lane_bytes[l][s] = xd_bytes[s][l*5 +: 5];
      assign lane_end[l][s] = xd_end[s][l];
      assign lane_data[l][s] = xd_data[s][l*BEAT_W +: BEAT_W];
    end
  end

  // RETURN MULTIPLEXERS
  for (genvar p = 0; p < SLICES; p++) begin : g_port
    localparam int LANE = (p % 4 < 2) ? 0 : 1;

    for (genvar t = 0; t < 2; t++) begin : g_tag
      link_t link;

      pb_return_mux #(
        .PORT (p),
        .TAG  (t)
      ) u_return (
        .clk           (clk),
        .reset         (reset_region[p]),
        .rst_n_pin     (rst_n_pin),
        .lane_valid    (lane_valid[LANE]),
        .lane_port     (lane_port[LANE]),
        .lane_tag      (lane_tag[LANE]),
        .lane_slot     (lane_slot[LANE]),
        .lane_bytes    (lane_bytes[LANE]),
        .lane_end      (lane_end[LANE]),
        .lane_data     (lane_data[LANE]),
        .xl_valid      (xl_valid),
        .xl_port       (xl_port),
        .xl_tag        (xl_tag),
        .xl_link       (xl_link),
        .xr_valid      (xr_valid[p][t]),
        .xr_slot       (xr_slot[p][t*SLOT_W +: SLOT_W]),
        .xr_bytes      (xr_bytes[p][t*5 +: 5]),
        .xr_end        (xr_end[p][t]),
        .xr_data       (xr_data[p][t*BEAT_W +: BEAT_W]),
        .xr_link_valid (xr_link_valid[p][t]),
        .xr_link       (link)
      );

      assign xr_link[p][t*LINK_W +: LINK_W] = link;
    end
  end

endmodule
