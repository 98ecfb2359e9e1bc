// Gather port of the cluster: the chain walker and the return queue.
module pb_gather_port
  import pb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 port_enable,    // registered in the slice

  // CLUSTER SIDE
  input  logic                 gth_req_valid,
  output logic                 gth_req_ready,
  input  logic [POINTER_W-1:0] gth_req_head,
  input  logic                 gth_req_free,
  input  logic                 gth_req_tag,
  output logic                 gth_valid,
  output logic [BEAT_W-1:0]    gth_data,
  output logic                 gth_tag,
  output logic                 gth_last,
  output logic [4:0]           gth_bytes,
  input  logic                 gth_credit,

  // CHUNK REQUESTS OUT
  output logic [1:0]           xq_valid,
  output logic [2*SLICE_W-1:0] xq_slice,
  output logic [2*INDEX_W-1:0] xq_index,
  output logic [1:0]           xq_free,
  output logic [2*SLOT_W-1:0]  xq_slot,

  // BEATS AND LINK ENTRIES IN
  input  logic [1:0]           xr_valid,
  input  logic [2*SLOT_W-1:0]  xr_slot,
  input  logic [9:0]           xr_bytes,
  input  logic [1:0]           xr_end,
  input  logic [2*BEAT_W-1:0]  xr_data,
  input  logic [1:0]           xr_link_valid,
  input  logic [2*LINK_W-1:0]  xr_link
);

  logic [SLOT_W-1:0]   free_slots;
  logic [SLOT_W-1:0]   next_slot;
  logic                running;
  logic [1:0]          reserve;
  logic [1:0]          giveback;
  logic [2*SLOT_W-1:0] giveback_slot;
  logic [3:0]          giveback_skip;

  pb_walker u_walker (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_enable   (port_enable),
    .running       (running),
    .gth_req_valid (gth_req_valid),
    .gth_req_ready (gth_req_ready),
    .gth_req_head  (gth_req_head),
    .gth_req_free  (gth_req_free),
    .gth_req_tag   (gth_req_tag),
    .xr_link_valid (xr_link_valid),
    .xr_link       (xr_link),
    .xq_valid      (xq_valid),
    .xq_slice      (xq_slice),
    .xq_index      (xq_index),
    .xq_free       (xq_free),
    .xq_slot       (xq_slot),
    .free_slots    (free_slots),
    .next_slot     (next_slot),
    .reserve       (reserve),
    .giveback      (giveback),
    .giveback_slot (giveback_slot),
    .giveback_skip (giveback_skip)
  );

  pb_return_fifo u_return (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .xr_valid      (xr_valid),
    .xr_slot       (xr_slot),
    .xr_bytes      (xr_bytes),
    .xr_end        (xr_end),
    .xr_data       (xr_data),
    .free_slots    (free_slots),
    .next_slot     (next_slot),
    .running       (running),
    .reserve       (reserve),
    .giveback      (giveback),
    .giveback_slot (giveback_slot),
    .giveback_skip (giveback_skip),
    .gth_valid     (gth_valid),
    .gth_data      (gth_data),
    .gth_tag       (gth_tag),
    .gth_last      (gth_last),
    .gth_bytes     (gth_bytes),
    .gth_credit    (gth_credit)
  );

endmodule
