// One storage slice with its macros, free map, and the cluster's header and gather ports.
module pb_slice
  import pb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [SLICE_W-1:0]           slice_id,
  input  logic                         port_enable,
  input  logic                         scan_en,
  input  logic [SLICE_CHAINS-1:0]      scan_in,
  output logic [SLICE_CHAINS-1:0]      scan_out,

  // WRITE BUS
  input  logic                         wr_valid,
  input  logic [INDEX_W-1:0]           wr_index,
  input  logic [CHUNK_W-1:0]           wr_data,
  input  logic [LINK_W-1:0]            wr_link,

  // POINTER SUPPLY
  output logic                         ptr_valid,
  output logic [INDEX_W-1:0]           ptr_index,
  input  logic                         ptr_take,
  output logic                         ptr_freed,
  output logic                         ptr_double_free,

  // CHUNK REQUESTS OUT, ONE LANE PER TAG
  output logic [1:0]                   xq_valid,
  output logic [2*SLICE_W-1:0]         xq_slice,
  output logic [2*INDEX_W-1:0]         xq_index,
  output logic [1:0]                   xq_free,
  output logic [2*SLOT_W-1:0]          xq_slot,

  // GRANTS IN
  input  logic                         xg_valid,
  input  logic [SLICE_W-1:0]           xg_port,
  input  logic                         xg_tag,
  input  logic [INDEX_W-1:0]           xg_index,
  input  logic                         xg_free,
  input  logic [SLOT_W-1:0]            xg_slot,
  output logic [1:0]                   xg_ready,

  // READ BEATS OUT, TWO LANES
  output logic [1:0]                   xd_valid,
  output logic [2*SLICE_W-1:0]         xd_port,
  output logic [1:0]                   xd_tag,
  output logic [2*SLOT_W-1:0]          xd_slot,
  output logic [9:0]                   xd_bytes,
  output logic [1:0]                   xd_end,
  output logic [2*BEAT_W-1:0]          xd_data,

  // LINK ENTRIES OUT
  output logic                         xl_valid,
  output logic [SLICE_W-1:0]           xl_port,
  output logic                         xl_tag,
  output logic [LINK_W-1:0]            xl_link,

  // BEATS AND LINK ENTRIES IN, ONE INPUT PER TAG
  input  logic [1:0]                   xr_valid,
  input  logic [2*SLOT_W-1:0]          xr_slot,
  input  logic [9:0]                   xr_bytes,
  input  logic [1:0]                   xr_end,
  input  logic [2*BEAT_W-1:0]          xr_data,
  input  logic [1:0]                   xr_link_valid,
  input  logic [2*LINK_W-1:0]          xr_link,

  // HEADER PORT
  input  logic                         hdr_req_valid,
  output logic                         hdr_req_ready,
  input  logic [INDEX_W-1:0]           hdr_req_index,
  output logic                         hdr_rsp_valid,
  output logic [CHUNK_W-1:0]           hdr_rsp_data,

  // GATHER PORT
  input  logic                         gth_req_valid,
  output logic                         gth_req_ready,
  input  logic [POINTER_W-1:0]         gth_req_head,
  input  logic                         gth_req_free,
  input  logic                         gth_req_tag,
  output logic                         gth_valid,
  output logic [BEAT_W-1:0]            gth_data,
  output logic                         gth_tag,
  output logic                         gth_last,
  output logic [4:0]                   gth_bytes,
  input  logic                         gth_credit
);

  assign scan_out = '0;

endmodule
