// One storage slice with its macros, free map, and the cluster's header and gather ports.
module pb_slice
  import pb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_W-1:0]           slice_id,     // no logic in the slice depends on it
  input  logic                         port_enable,
  input  logic                         scan_en,
  input  logic [SLICE_CHAINS-1:0]      scan_in,      // stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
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

  logic               port_enable_q;
  logic               write_valid_q;
  logic [INDEX_W-1:0] write_index_q;
  logic [CHUNK_W-1:0] write_data_q;
  link_t              write_link_q;
  logic               macro_enable;
  logic               macro_write;
  logic [INDEX_W-1:0] macro_index;
  logic [CHUNK_W-1:0] read_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]        link_word;     // bits 31:19 are written 0 and never read
  /* verilator lint_on UNUSEDSIGNAL */
  link_t              read_link;
  logic               header_valid;
  logic [INDEX_W-1:0] header_index;
  logic               header_grant;
  logic [1:0]         lane_valid;
  logic [2*INDEX_W-1:0] lane_index;
  logic [1:0]         lane_grant;
  logic               free_valid;
  logic [INDEX_W-1:0] free_index;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable_q <= 1'b0;
      write_valid_q <= 1'b0;
    end else begin
      port_enable_q <= port_enable;
      write_valid_q <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_index_q <= wr_index;
    write_data_q <= wr_data;
    write_link_q <= wr_link;
  end

  // MACROS
  pb_macro_arbiter u_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_valid  (write_valid_q),
    .write_index  (write_index_q),
    .header_valid (header_valid),
    .header_index (header_index),
    .lane_valid   (lane_valid),
    .lane_index   (lane_index),
    .macro_enable (macro_enable),
    .macro_write  (macro_write),
    .macro_index  (macro_index),
    .header_grant (header_grant),
    .lane_grant   (lane_grant)
  );

  for (genvar m = 0; m < 4; m++) begin : g_data
    pb_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (macro_enable),
      .write      (macro_write),
      .index      (macro_index),
      .write_data (write_data_q[m*128 +: 128]),
      .read_data  (read_data[m*128 +: 128])
    );
  end

  pb_sram_256x32 u_link_sram (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .index      (macro_index),
    .write_data ({13'd0, write_link_q}),
    .read_data  (link_word)
  );

  assign read_link = link_word[LINK_W-1:0];

  // FREE MAP
  pb_freemap u_freemap (
    .clk             (clk),
    .rst_n           (rst_n),
    .ptr_take        (ptr_take),
    .free_valid      (free_valid),
    .free_index      (free_index),
    .ptr_valid       (ptr_valid),
    .ptr_index       (ptr_index),
    .ptr_freed       (ptr_freed),
    .ptr_double_free (ptr_double_free)
  );

  // HEADER PORT
  pb_header_port u_header (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .port_enable   (port_enable_q),
    .hdr_req_valid (hdr_req_valid),
    .hdr_req_ready (hdr_req_ready),
    .hdr_req_index (hdr_req_index),
    .hdr_rsp_valid (hdr_rsp_valid),
    .hdr_rsp_data  (hdr_rsp_data),
    .read_valid    (header_valid),
    .read_index    (header_index),
    .read_grant    (header_grant),
    .read_data     (read_data)
  );

  // GATHER READ-OUT
  pb_readout u_readout (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .xg_valid   (xg_valid),
    .xg_port    (xg_port),
    .xg_tag     (xg_tag),
    .xg_index   (xg_index),
    .xg_free    (xg_free),
    .xg_slot    (xg_slot),
    .xg_ready   (xg_ready),
    .read_valid (lane_valid),
    .read_index (lane_index),
    .read_grant (lane_grant),
    .read_data  (read_data),
    .read_link  (read_link),
    .free_valid (free_valid),
    .free_index (free_index),
    .xd_valid   (xd_valid),
    .xd_port    (xd_port),
    .xd_tag     (xd_tag),
    .xd_slot    (xd_slot),
    .xd_bytes   (xd_bytes),
    .xd_end     (xd_end),
    .xd_data    (xd_data),
    .xl_valid   (xl_valid),
    .xl_port    (xl_port),
    .xl_tag     (xl_tag),
    .xl_link    (xl_link)
  );

  // GATHER PORT
  pb_gather_port u_gather (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .port_enable   (port_enable_q),
    .gth_req_valid (gth_req_valid),
    .gth_req_ready (gth_req_ready),
    .gth_req_head  (gth_req_head),
    .gth_req_free  (gth_req_free),
    .gth_req_tag   (gth_req_tag),
    .gth_valid     (gth_valid),
    .gth_data      (gth_data),
    .gth_tag       (gth_tag),
    .gth_last      (gth_last),
    .gth_bytes     (gth_bytes),
    .gth_credit    (gth_credit),
    .xq_valid      (xq_valid),
    .xq_slice      (xq_slice),
    .xq_index      (xq_index),
    .xq_free       (xq_free),
    .xq_slot       (xq_slot),
    .xr_valid      (xr_valid),
    .xr_slot       (xr_slot),
    .xr_bytes      (xr_bytes),
    .xr_end        (xr_end),
    .xr_data       (xr_data),
    .xr_link_valid (xr_link_valid),
    .xr_link       (xr_link)
  );

endmodule
