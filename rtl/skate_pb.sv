// Packet buffer of one 400G port group: ingress, eight storage slices, gather crossbar and registers.
module skate_pb
  import pb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  // The top's own chains (16 to 18) are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,

  // INGRESS
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [6:0]   in_bytes,
  input  logic [2:0]   in_cluster,

  // DESCRIPTOR
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [10:0]  desc_head,
  output logic [13:0]  desc_length,
  output logic [2:0]   desc_cluster,
  output logic         desc_error,

  // CLUSTER 0
  input  logic          c0_hdr_req_valid,
  output logic          c0_hdr_req_ready,
  input  logic [7:0]    c0_hdr_req_index,
  output logic          c0_hdr_rsp_valid,
  output logic [511:0]  c0_hdr_rsp_data,
  input  logic          c0_gth_req_valid,
  output logic          c0_gth_req_ready,
  input  logic [10:0]   c0_gth_req_head,
  input  logic          c0_gth_req_free,
  input  logic          c0_gth_req_tag,
  output logic          c0_gth_valid,
  output logic [127:0]  c0_gth_data,
  output logic          c0_gth_tag,
  output logic          c0_gth_last,
  output logic [4:0]    c0_gth_bytes,
  input  logic          c0_gth_credit,

  // CLUSTER 1
  input  logic          c1_hdr_req_valid,
  output logic          c1_hdr_req_ready,
  input  logic [7:0]    c1_hdr_req_index,
  output logic          c1_hdr_rsp_valid,
  output logic [511:0]  c1_hdr_rsp_data,
  input  logic          c1_gth_req_valid,
  output logic          c1_gth_req_ready,
  input  logic [10:0]   c1_gth_req_head,
  input  logic          c1_gth_req_free,
  input  logic          c1_gth_req_tag,
  output logic          c1_gth_valid,
  output logic [127:0]  c1_gth_data,
  output logic          c1_gth_tag,
  output logic          c1_gth_last,
  output logic [4:0]    c1_gth_bytes,
  input  logic          c1_gth_credit,

  // CLUSTER 2
  input  logic          c2_hdr_req_valid,
  output logic          c2_hdr_req_ready,
  input  logic [7:0]    c2_hdr_req_index,
  output logic          c2_hdr_rsp_valid,
  output logic [511:0]  c2_hdr_rsp_data,
  input  logic          c2_gth_req_valid,
  output logic          c2_gth_req_ready,
  input  logic [10:0]   c2_gth_req_head,
  input  logic          c2_gth_req_free,
  input  logic          c2_gth_req_tag,
  output logic          c2_gth_valid,
  output logic [127:0]  c2_gth_data,
  output logic          c2_gth_tag,
  output logic          c2_gth_last,
  output logic [4:0]    c2_gth_bytes,
  input  logic          c2_gth_credit,

  // CLUSTER 3
  input  logic          c3_hdr_req_valid,
  output logic          c3_hdr_req_ready,
  input  logic [7:0]    c3_hdr_req_index,
  output logic          c3_hdr_rsp_valid,
  output logic [511:0]  c3_hdr_rsp_data,
  input  logic          c3_gth_req_valid,
  output logic          c3_gth_req_ready,
  input  logic [10:0]   c3_gth_req_head,
  input  logic          c3_gth_req_free,
  input  logic          c3_gth_req_tag,
  output logic          c3_gth_valid,
  output logic [127:0]  c3_gth_data,
  output logic          c3_gth_tag,
  output logic          c3_gth_last,
  output logic [4:0]    c3_gth_bytes,
  input  logic          c3_gth_credit,

  // CLUSTER 4
  input  logic          c4_hdr_req_valid,
  output logic          c4_hdr_req_ready,
  input  logic [7:0]    c4_hdr_req_index,
  output logic          c4_hdr_rsp_valid,
  output logic [511:0]  c4_hdr_rsp_data,
  input  logic          c4_gth_req_valid,
  output logic          c4_gth_req_ready,
  input  logic [10:0]   c4_gth_req_head,
  input  logic          c4_gth_req_free,
  input  logic          c4_gth_req_tag,
  output logic          c4_gth_valid,
  output logic [127:0]  c4_gth_data,
  output logic          c4_gth_tag,
  output logic          c4_gth_last,
  output logic [4:0]    c4_gth_bytes,
  input  logic          c4_gth_credit,

  // CLUSTER 5
  input  logic          c5_hdr_req_valid,
  output logic          c5_hdr_req_ready,
  input  logic [7:0]    c5_hdr_req_index,
  output logic          c5_hdr_rsp_valid,
  output logic [511:0]  c5_hdr_rsp_data,
  input  logic          c5_gth_req_valid,
  output logic          c5_gth_req_ready,
  input  logic [10:0]   c5_gth_req_head,
  input  logic          c5_gth_req_free,
  input  logic          c5_gth_req_tag,
  output logic          c5_gth_valid,
  output logic [127:0]  c5_gth_data,
  output logic          c5_gth_tag,
  output logic          c5_gth_last,
  output logic [4:0]    c5_gth_bytes,
  input  logic          c5_gth_credit,

  // CLUSTER 6
  input  logic          c6_hdr_req_valid,
  output logic          c6_hdr_req_ready,
  input  logic [7:0]    c6_hdr_req_index,
  output logic          c6_hdr_rsp_valid,
  output logic [511:0]  c6_hdr_rsp_data,
  input  logic          c6_gth_req_valid,
  output logic          c6_gth_req_ready,
  input  logic [10:0]   c6_gth_req_head,
  input  logic          c6_gth_req_free,
  input  logic          c6_gth_req_tag,
  output logic          c6_gth_valid,
  output logic [127:0]  c6_gth_data,
  output logic          c6_gth_tag,
  output logic          c6_gth_last,
  output logic [4:0]    c6_gth_bytes,
  input  logic          c6_gth_credit,

  // CLUSTER 7
  input  logic          c7_hdr_req_valid,
  output logic          c7_hdr_req_ready,
  input  logic [7:0]    c7_hdr_req_index,
  output logic          c7_hdr_rsp_valid,
  output logic [511:0]  c7_hdr_rsp_data,
  input  logic          c7_gth_req_valid,
  output logic          c7_gth_req_ready,
  input  logic [10:0]   c7_gth_req_head,
  input  logic          c7_gth_req_free,
  input  logic          c7_gth_req_tag,
  output logic          c7_gth_valid,
  output logic [127:0]  c7_gth_data,
  output logic          c7_gth_tag,
  output logic          c7_gth_last,
  output logic [4:0]    c7_gth_bytes,
  input  logic          c7_gth_credit,

  // AHB-LITE
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp
);

  assign scan_out = '0;

  // RESETS
  logic              reset;
  logic [SLICES-1:0] reset_region;
  logic [SLICES-1:0] slice_rst_n;
  logic              hreset;

  pb_reset_sync u_reset_sync (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .reset        (reset),
    .reset_region (reset_region),
    .slice_rst_n  (slice_rst_n),
    .hreset       (hreset)
  );

  // CONFIGURATION AND SNAPSHOT
  logic [SLICES-1:0] cfg_enable;
  logic [8:0]        cfg_tail_threshold;
  logic [11:0]       cfg_admit_threshold;
  logic              cfg_valid;
  logic [8:0]        free_count [SLICES];
  logic [15:0]       frame_errors;
  logic [15:0]       drops;
  logic [15:0]       double_frees;
  logic [15:0]       discards;
  logic [SLICES-1:0] reg_enable;
  logic [8:0]        reg_tail_threshold;
  logic [11:0]       reg_admit_threshold;
  logic              reg_written;
  logic              pending;
  logic [8:0]        snap_free_count [SLICES];
  logic [15:0]       snap_frame_errors;
  logic [15:0]       snap_drops;
  logic [15:0]       snap_double_frees;
  logic [15:0]       snap_discards;

  pb_ahb u_ahb (
    .hclk                (hclk),
    .hreset              (hreset),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hreadyout           (hreadyout),
    .hrdata              (hrdata),
    .hresp               (hresp),
    .reg_enable          (reg_enable),
    .reg_tail_threshold  (reg_tail_threshold),
    .reg_admit_threshold (reg_admit_threshold),
    .reg_written         (reg_written),
    .pending             (pending),
    .snap_free_count     (snap_free_count),
    .snap_frame_errors   (snap_frame_errors),
    .snap_drops          (snap_drops),
    .snap_double_frees   (snap_double_frees),
    .snap_discards       (snap_discards)
  );

  pb_config_sync u_config_sync (
    .scan_en             (scan_en),
    .clk                 (clk),
    .reset               (reset),
    .free_count          (free_count),
    .frame_errors        (frame_errors),
    .drops               (drops),
    .double_frees        (double_frees),
    .discards            (discards),
    .cfg_enable          (cfg_enable),
    .cfg_tail_threshold  (cfg_tail_threshold),
    .cfg_admit_threshold (cfg_admit_threshold),
    .cfg_valid           (cfg_valid),
    .hclk                (hclk),
    .hreset              (hreset),
    .reg_enable          (reg_enable),
    .reg_tail_threshold  (reg_tail_threshold),
    .reg_admit_threshold (reg_admit_threshold),
    .reg_written         (reg_written),
    .pending             (pending),
    .snap_free_count     (snap_free_count),
    .snap_frame_errors   (snap_frame_errors),
    .snap_drops          (snap_drops),
    .snap_double_frees   (snap_double_frees),
    .snap_discards       (snap_discards)
  );

  // INGRESS
  beat_kind_t         beat_kind;
  logic               beat_valid;
  logic               beat_close;
  logic               beat_error;
  logic [6:0]         beat_bytes;
  logic [7:0]         beat_chunks;
  logic [2:0]         beat_cluster;
  logic [CHUNK_W-1:0] accepted_data;
  logic               beat_accept;
  logic               beat_admitted;
  logic               frame_error;
  logic               drop;
  logic               discard;

  pb_ingress u_ingress (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .port_ready    (cfg_valid),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_sop        (in_sop),
    .in_eop        (in_eop),
    .in_bytes      (in_bytes),
    .in_cluster    (in_cluster),
    .beat_valid    (beat_valid),
    .beat_kind     (beat_kind),
    .beat_close    (beat_close),
    .beat_error    (beat_error),
    .beat_bytes    (beat_bytes),
    .beat_chunks   (beat_chunks),
    .beat_cluster  (beat_cluster),
    .beat_accept   (beat_accept),
    .beat_admitted (beat_admitted),
    .accepted_data (accepted_data),
    .frame_error   (frame_error),
    .drop          (drop),
    .discard       (discard)
  );

  // POINTER SUPPLY ALONG THE SPINE
  // Slices of columns 0 and 1 are one stage from the distributor, those of
  // columns 2 and 3 two stages, each way.
  logic [SLICES-1:0]  slice_ptr_valid;
  logic [INDEX_W-1:0] slice_ptr_index [SLICES];
  logic [SLICES-1:0]  slice_ptr_take;
  logic [SLICES-1:0]  slice_ptr_freed;
  logic [SLICES-1:0]  slice_double_free;
  logic [SLICES-1:0]  port_enable;
  logic [SLICES-1:0]  ptr_valid;
  logic [INDEX_W-1:0] ptr_index [SLICES];
  logic [SLICES-1:0]  ptr_take;
  logic [SLICES-1:0]  ptr_freed;
  logic [SLICES-1:0]  double_free;

  for (genvar s = 0; s < SLICES; s++) begin : g_spine
    localparam int STAGES = (s % 4 < 2) ? 1 : 2;

    pb_pipe #(
      .WIDTH  (INDEX_W + 3),
      .STAGES (STAGES)
    ) u_supply (
      .clk   (clk),
      .reset (reset_region[s]),
      .d     ({slice_ptr_valid[s], slice_ptr_index[s], slice_ptr_freed[s], slice_double_free[s]}),
      .q     ({ptr_valid[s], ptr_index[s], ptr_freed[s], double_free[s]})
    );

    // The distributor registers ptr_take, which is the first stage back.
    if (STAGES > 1) begin : g_take
      pb_pipe #(
        .WIDTH  (1),
        .STAGES (STAGES - 1)
      ) u_take (
        .clk   (clk),
        .reset (reset_region[s]),
        .d     (ptr_take[s]),
        .q     (slice_ptr_take[s])
      );
    end else begin : g_take_direct
      assign slice_ptr_take[s] = ptr_take[s];
    end

    pb_pipe #(
      .WIDTH  (1),
      .STAGES (STAGES)
    ) u_port_enable (
      .clk   (clk),
      .reset (reset_region[s]),
      .d     (cfg_valid),
      .q     (port_enable[s])
    );
  end

  // DISTRIBUTOR
  logic                 desc_release;
  logic [SLICES-1:0]    bus_valid;
  logic [INDEX_W-1:0]   bus_index;
  logic                 bus_zero;
  link_t                bus_link;
  logic                 bus_desc_valid;
  logic [POINTER_W-1:0] bus_desc_head;
  logic [LENGTH_W-1:0]  bus_desc_length;
  logic [2:0]           bus_desc_cluster;
  logic                 bus_desc_error;

  pb_distributor u_distributor (
    .clk                 (clk),
    .reset               (reset),
    .rst_n_pin           (rst_n),
    .scan_en             (scan_en),
    .cfg_enable          (cfg_enable),
    .cfg_tail_threshold  (cfg_tail_threshold),
    .cfg_admit_threshold (cfg_admit_threshold),
    .beat_valid          (beat_valid),
    .beat_kind           (beat_kind),
    .beat_close          (beat_close),
    .beat_error          (beat_error),
    .beat_bytes          (beat_bytes),
    .beat_chunks         (beat_chunks),
    .beat_cluster        (beat_cluster),
    .beat_accept         (beat_accept),
    .beat_admitted       (beat_admitted),
    .ptr_valid           (ptr_valid),
    .ptr_index           (ptr_index),
    .ptr_freed           (ptr_freed),
    .ptr_take            (ptr_take),
    .free_count          (free_count),
    .desc_release        (desc_release),
    .bus_valid           (bus_valid),
    .bus_index           (bus_index),
    .bus_zero            (bus_zero),
    .bus_link            (bus_link),
    .bus_desc_valid      (bus_desc_valid),
    .bus_desc_head       (bus_desc_head),
    .bus_desc_length     (bus_desc_length),
    .bus_desc_cluster    (bus_desc_cluster),
    .bus_desc_error      (bus_desc_error)
  );

  pb_counters u_counters (
    .clk          (clk),
    .reset        (reset),
    .frame_error  (frame_error),
    .drop         (drop),
    .discard      (discard),
    .double_free  (double_free),
    .frame_errors (frame_errors),
    .drops        (drops),
    .double_frees (double_frees),
    .discards     (discards)
  );

  // WRITE BUS
  logic [SLICES-1:0]  wr_valid;
  logic [INDEX_W-1:0] wr_index_near;
  logic [CHUNK_W-1:0] wr_data_near;
  link_t              wr_link_near;
  logic [INDEX_W-1:0] wr_index_far;
  logic [CHUNK_W-1:0] wr_data_far;
  link_t              wr_link_far;
  logic               east_desc_valid;
  logic [28:0]        east_desc;

  pb_write_bus u_write_bus (
    .clk            (clk),
    .reset_near     (reset_region[1]),
    .reset_far      (reset_region[2]),
    .bus_valid      (bus_valid),
    .bus_index      (bus_index),
    .bus_data       (accepted_data),
    .bus_zero       (bus_zero),
    .bus_link       (bus_link),
    .bus_desc_valid (bus_desc_valid),
    .bus_desc       ({bus_desc_head, bus_desc_length, bus_desc_cluster, bus_desc_error}),
    .wr_valid       (wr_valid),
    .wr_index_near  (wr_index_near),
    .wr_data_near   (wr_data_near),
    .wr_link_near   (wr_link_near),
    .wr_index_far   (wr_index_far),
    .wr_data_far    (wr_data_far),
    .wr_link_far    (wr_link_far),
    .desc_valid     (east_desc_valid),
    .desc           (east_desc)
  );

  // DESCRIPTORS
  logic east_release;

  pb_desc u_desc (
    .clk            (clk),
    .reset          (reset_region[3]),
    .rst_n_pin      (rst_n),
    .scan_en        (scan_en),
    .in_valid       (east_desc_valid),
    .in_desc        (east_desc),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_head      (desc_head),
    .desc_length    (desc_length),
    .desc_cluster   (desc_cluster),
    .desc_error     (desc_error),
    .release_credit (east_release)
  );

  // One stage per column pair on the way back west.
  pb_pipe #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_release (
    .clk   (clk),
    .reset (reset),
    .d     (east_release),
    .q     (desc_release)
  );

  // GATHER CROSSBAR
  logic [1:0]           xq_valid [SLICES];
  logic [2*SLICE_W-1:0] xq_slice [SLICES];
  logic [2*INDEX_W-1:0] xq_index [SLICES];
  logic [1:0]           xq_free [SLICES];
  logic [2*SLOT_W-1:0]  xq_slot [SLICES];
  logic [1:0]           xg_ready [SLICES];
  logic [SLICES-1:0]    xg_valid;
  logic [SLICE_W-1:0]   xg_port [SLICES];
  logic [SLICES-1:0]    xg_tag;
  logic [INDEX_W-1:0]   xg_index [SLICES];
  logic [SLICES-1:0]    xg_free;
  logic [SLOT_W-1:0]    xg_slot [SLICES];
  logic [1:0]           xd_valid [SLICES];
  logic [2*SLICE_W-1:0] xd_port [SLICES];
  logic [1:0]           xd_tag [SLICES];
  logic [2*SLOT_W-1:0]  xd_slot [SLICES];
  logic [9:0]           xd_bytes [SLICES];
  logic [1:0]           xd_end [SLICES];
  logic [2*BEAT_W-1:0]  xd_data [SLICES];
  logic [SLICES-1:0]    xl_valid;
  logic [SLICE_W-1:0]   xl_port [SLICES];
  logic [SLICES-1:0]    xl_tag;
  logic [LINK_W-1:0]    xl_link [SLICES];
  logic [1:0]           xr_valid [SLICES];
  logic [2*SLOT_W-1:0]  xr_slot [SLICES];
  logic [9:0]           xr_bytes [SLICES];
  logic [1:0]           xr_end [SLICES];
  logic [2*BEAT_W-1:0]  xr_data [SLICES];
  logic [1:0]           xr_link_valid [SLICES];
  logic [2*LINK_W-1:0]  xr_link [SLICES];

  pb_xbar u_xbar (
    .clk           (clk),
    .rst_n_pin     (rst_n),
    .reset_region  (reset_region),
    .scan_en       (scan_en),
    .xq_valid      (xq_valid),
    .xq_slice      (xq_slice),
    .xq_index      (xq_index),
    .xq_free       (xq_free),
    .xq_slot       (xq_slot),
    .xg_ready      (xg_ready),
    .xg_valid      (xg_valid),
    .xg_port       (xg_port),
    .xg_tag        (xg_tag),
    .xg_index      (xg_index),
    .xg_free       (xg_free),
    .xg_slot       (xg_slot),
    .xd_valid      (xd_valid),
    .xd_port       (xd_port),
    .xd_tag        (xd_tag),
    .xd_slot       (xd_slot),
    .xd_bytes      (xd_bytes),
    .xd_end        (xd_end),
    .xd_data       (xd_data),
    .xl_valid      (xl_valid),
    .xl_port       (xl_port),
    .xl_tag        (xl_tag),
    .xl_link       (xl_link),
    .xr_valid      (xr_valid),
    .xr_slot       (xr_slot),
    .xr_bytes      (xr_bytes),
    .xr_end        (xr_end),
    .xr_data       (xr_data),
    .xr_link_valid (xr_link_valid),
    .xr_link       (xr_link)
  );

  // SLICES
  // The slices' scan outputs join the chains when they are stitched.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICE_CHAINS-1:0] slice_scan_out [SLICES];
  /* verilator lint_on UNUSEDSIGNAL */

  pb_slice u_slice0 (
    .clk             (clk),
    .rst_n           (slice_rst_n[0]),
    .slice_id        (3'd0),
    .port_enable     (port_enable[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (slice_scan_out[0]),
    .wr_valid        (wr_valid[0]),
    .wr_index        (wr_index_near),
    .wr_data         (wr_data_near),
    .wr_link         (wr_link_near),
    .ptr_valid       (slice_ptr_valid[0]),
    .ptr_index       (slice_ptr_index[0]),
    .ptr_take        (slice_ptr_take[0]),
    .ptr_freed       (slice_ptr_freed[0]),
    .ptr_double_free (slice_double_free[0]),
    .xq_valid        (xq_valid[0]),
    .xq_slice        (xq_slice[0]),
    .xq_index        (xq_index[0]),
    .xq_free         (xq_free[0]),
    .xq_slot         (xq_slot[0]),
    .xg_valid        (xg_valid[0]),
    .xg_port         (xg_port[0]),
    .xg_tag          (xg_tag[0]),
    .xg_index        (xg_index[0]),
    .xg_free         (xg_free[0]),
    .xg_slot         (xg_slot[0]),
    .xg_ready        (xg_ready[0]),
    .xd_valid        (xd_valid[0]),
    .xd_port         (xd_port[0]),
    .xd_tag          (xd_tag[0]),
    .xd_slot         (xd_slot[0]),
    .xd_bytes        (xd_bytes[0]),
    .xd_end          (xd_end[0]),
    .xd_data         (xd_data[0]),
    .xl_valid        (xl_valid[0]),
    .xl_port         (xl_port[0]),
    .xl_tag          (xl_tag[0]),
    .xl_link         (xl_link[0]),
    .xr_valid        (xr_valid[0]),
    .xr_slot         (xr_slot[0]),
    .xr_bytes        (xr_bytes[0]),
    .xr_end          (xr_end[0]),
    .xr_data         (xr_data[0]),
    .xr_link_valid   (xr_link_valid[0]),
    .xr_link         (xr_link[0]),
    .hdr_req_valid   (c0_hdr_req_valid),
    .hdr_req_ready   (c0_hdr_req_ready),
    .hdr_req_index   (c0_hdr_req_index),
    .hdr_rsp_valid   (c0_hdr_rsp_valid),
    .hdr_rsp_data    (c0_hdr_rsp_data),
    .gth_req_valid   (c0_gth_req_valid),
    .gth_req_ready   (c0_gth_req_ready),
    .gth_req_head    (c0_gth_req_head),
    .gth_req_free    (c0_gth_req_free),
    .gth_req_tag     (c0_gth_req_tag),
    .gth_valid       (c0_gth_valid),
    .gth_data        (c0_gth_data),
    .gth_tag         (c0_gth_tag),
    .gth_last        (c0_gth_last),
    .gth_bytes       (c0_gth_bytes),
    .gth_credit      (c0_gth_credit)
  );

  pb_slice u_slice1 (
    .clk             (clk),
    .rst_n           (slice_rst_n[1]),
    .slice_id        (3'd1),
    .port_enable     (port_enable[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (slice_scan_out[1]),
    .wr_valid        (wr_valid[1]),
    .wr_index        (wr_index_near),
    .wr_data         (wr_data_near),
    .wr_link         (wr_link_near),
    .ptr_valid       (slice_ptr_valid[1]),
    .ptr_index       (slice_ptr_index[1]),
    .ptr_take        (slice_ptr_take[1]),
    .ptr_freed       (slice_ptr_freed[1]),
    .ptr_double_free (slice_double_free[1]),
    .xq_valid        (xq_valid[1]),
    .xq_slice        (xq_slice[1]),
    .xq_index        (xq_index[1]),
    .xq_free         (xq_free[1]),
    .xq_slot         (xq_slot[1]),
    .xg_valid        (xg_valid[1]),
    .xg_port         (xg_port[1]),
    .xg_tag          (xg_tag[1]),
    .xg_index        (xg_index[1]),
    .xg_free         (xg_free[1]),
    .xg_slot         (xg_slot[1]),
    .xg_ready        (xg_ready[1]),
    .xd_valid        (xd_valid[1]),
    .xd_port         (xd_port[1]),
    .xd_tag          (xd_tag[1]),
    .xd_slot         (xd_slot[1]),
    .xd_bytes        (xd_bytes[1]),
    .xd_end          (xd_end[1]),
    .xd_data         (xd_data[1]),
    .xl_valid        (xl_valid[1]),
    .xl_port         (xl_port[1]),
    .xl_tag          (xl_tag[1]),
    .xl_link         (xl_link[1]),
    .xr_valid        (xr_valid[1]),
    .xr_slot         (xr_slot[1]),
    .xr_bytes        (xr_bytes[1]),
    .xr_end          (xr_end[1]),
    .xr_data         (xr_data[1]),
    .xr_link_valid   (xr_link_valid[1]),
    .xr_link         (xr_link[1]),
    .hdr_req_valid   (c1_hdr_req_valid),
    .hdr_req_ready   (c1_hdr_req_ready),
    .hdr_req_index   (c1_hdr_req_index),
    .hdr_rsp_valid   (c1_hdr_rsp_valid),
    .hdr_rsp_data    (c1_hdr_rsp_data),
    .gth_req_valid   (c1_gth_req_valid),
    .gth_req_ready   (c1_gth_req_ready),
    .gth_req_head    (c1_gth_req_head),
    .gth_req_free    (c1_gth_req_free),
    .gth_req_tag     (c1_gth_req_tag),
    .gth_valid       (c1_gth_valid),
    .gth_data        (c1_gth_data),
    .gth_tag         (c1_gth_tag),
    .gth_last        (c1_gth_last),
    .gth_bytes       (c1_gth_bytes),
    .gth_credit      (c1_gth_credit)
  );

  pb_slice u_slice2 (
    .clk             (clk),
    .rst_n           (slice_rst_n[2]),
    .slice_id        (3'd2),
    .port_enable     (port_enable[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (slice_scan_out[2]),
    .wr_valid        (wr_valid[2]),
    .wr_index        (wr_index_far),
    .wr_data         (wr_data_far),
    .wr_link         (wr_link_far),
    .ptr_valid       (slice_ptr_valid[2]),
    .ptr_index       (slice_ptr_index[2]),
    .ptr_take        (slice_ptr_take[2]),
    .ptr_freed       (slice_ptr_freed[2]),
    .ptr_double_free (slice_double_free[2]),
    .xq_valid        (xq_valid[2]),
    .xq_slice        (xq_slice[2]),
    .xq_index        (xq_index[2]),
    .xq_free         (xq_free[2]),
    .xq_slot         (xq_slot[2]),
    .xg_valid        (xg_valid[2]),
    .xg_port         (xg_port[2]),
    .xg_tag          (xg_tag[2]),
    .xg_index        (xg_index[2]),
    .xg_free         (xg_free[2]),
    .xg_slot         (xg_slot[2]),
    .xg_ready        (xg_ready[2]),
    .xd_valid        (xd_valid[2]),
    .xd_port         (xd_port[2]),
    .xd_tag          (xd_tag[2]),
    .xd_slot         (xd_slot[2]),
    .xd_bytes        (xd_bytes[2]),
    .xd_end          (xd_end[2]),
    .xd_data         (xd_data[2]),
    .xl_valid        (xl_valid[2]),
    .xl_port         (xl_port[2]),
    .xl_tag          (xl_tag[2]),
    .xl_link         (xl_link[2]),
    .xr_valid        (xr_valid[2]),
    .xr_slot         (xr_slot[2]),
    .xr_bytes        (xr_bytes[2]),
    .xr_end          (xr_end[2]),
    .xr_data         (xr_data[2]),
    .xr_link_valid   (xr_link_valid[2]),
    .xr_link         (xr_link[2]),
    .hdr_req_valid   (c2_hdr_req_valid),
    .hdr_req_ready   (c2_hdr_req_ready),
    .hdr_req_index   (c2_hdr_req_index),
    .hdr_rsp_valid   (c2_hdr_rsp_valid),
    .hdr_rsp_data    (c2_hdr_rsp_data),
    .gth_req_valid   (c2_gth_req_valid),
    .gth_req_ready   (c2_gth_req_ready),
    .gth_req_head    (c2_gth_req_head),
    .gth_req_free    (c2_gth_req_free),
    .gth_req_tag     (c2_gth_req_tag),
    .gth_valid       (c2_gth_valid),
    .gth_data        (c2_gth_data),
    .gth_tag         (c2_gth_tag),
    .gth_last        (c2_gth_last),
    .gth_bytes       (c2_gth_bytes),
    .gth_credit      (c2_gth_credit)
  );

  pb_slice u_slice3 (
    .clk             (clk),
    .rst_n           (slice_rst_n[3]),
    .slice_id        (3'd3),
    .port_enable     (port_enable[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (slice_scan_out[3]),
    .wr_valid        (wr_valid[3]),
    .wr_index        (wr_index_far),
    .wr_data         (wr_data_far),
    .wr_link         (wr_link_far),
    .ptr_valid       (slice_ptr_valid[3]),
    .ptr_index       (slice_ptr_index[3]),
    .ptr_take        (slice_ptr_take[3]),
    .ptr_freed       (slice_ptr_freed[3]),
    .ptr_double_free (slice_double_free[3]),
    .xq_valid        (xq_valid[3]),
    .xq_slice        (xq_slice[3]),
    .xq_index        (xq_index[3]),
    .xq_free         (xq_free[3]),
    .xq_slot         (xq_slot[3]),
    .xg_valid        (xg_valid[3]),
    .xg_port         (xg_port[3]),
    .xg_tag          (xg_tag[3]),
    .xg_index        (xg_index[3]),
    .xg_free         (xg_free[3]),
    .xg_slot         (xg_slot[3]),
    .xg_ready        (xg_ready[3]),
    .xd_valid        (xd_valid[3]),
    .xd_port         (xd_port[3]),
    .xd_tag          (xd_tag[3]),
    .xd_slot         (xd_slot[3]),
    .xd_bytes        (xd_bytes[3]),
    .xd_end          (xd_end[3]),
    .xd_data         (xd_data[3]),
    .xl_valid        (xl_valid[3]),
    .xl_port         (xl_port[3]),
    .xl_tag          (xl_tag[3]),
    .xl_link         (xl_link[3]),
    .xr_valid        (xr_valid[3]),
    .xr_slot         (xr_slot[3]),
    .xr_bytes        (xr_bytes[3]),
    .xr_end          (xr_end[3]),
    .xr_data         (xr_data[3]),
    .xr_link_valid   (xr_link_valid[3]),
    .xr_link         (xr_link[3]),
    .hdr_req_valid   (c3_hdr_req_valid),
    .hdr_req_ready   (c3_hdr_req_ready),
    .hdr_req_index   (c3_hdr_req_index),
    .hdr_rsp_valid   (c3_hdr_rsp_valid),
    .hdr_rsp_data    (c3_hdr_rsp_data),
    .gth_req_valid   (c3_gth_req_valid),
    .gth_req_ready   (c3_gth_req_ready),
    .gth_req_head    (c3_gth_req_head),
    .gth_req_free    (c3_gth_req_free),
    .gth_req_tag     (c3_gth_req_tag),
    .gth_valid       (c3_gth_valid),
    .gth_data        (c3_gth_data),
    .gth_tag         (c3_gth_tag),
    .gth_last        (c3_gth_last),
    .gth_bytes       (c3_gth_bytes),
    .gth_credit      (c3_gth_credit)
  );

  pb_slice u_slice4 (
    .clk             (clk),
    .rst_n           (slice_rst_n[4]),
    .slice_id        (3'd4),
    .port_enable     (port_enable[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (slice_scan_out[4]),
    .wr_valid        (wr_valid[4]),
    .wr_index        (wr_index_near),
    .wr_data         (wr_data_near),
    .wr_link         (wr_link_near),
    .ptr_valid       (slice_ptr_valid[4]),
    .ptr_index       (slice_ptr_index[4]),
    .ptr_take        (slice_ptr_take[4]),
    .ptr_freed       (slice_ptr_freed[4]),
    .ptr_double_free (slice_double_free[4]),
    .xq_valid        (xq_valid[4]),
    .xq_slice        (xq_slice[4]),
    .xq_index        (xq_index[4]),
    .xq_free         (xq_free[4]),
    .xq_slot         (xq_slot[4]),
    .xg_valid        (xg_valid[4]),
    .xg_port         (xg_port[4]),
    .xg_tag          (xg_tag[4]),
    .xg_index        (xg_index[4]),
    .xg_free         (xg_free[4]),
    .xg_slot         (xg_slot[4]),
    .xg_ready        (xg_ready[4]),
    .xd_valid        (xd_valid[4]),
    .xd_port         (xd_port[4]),
    .xd_tag          (xd_tag[4]),
    .xd_slot         (xd_slot[4]),
    .xd_bytes        (xd_bytes[4]),
    .xd_end          (xd_end[4]),
    .xd_data         (xd_data[4]),
    .xl_valid        (xl_valid[4]),
    .xl_port         (xl_port[4]),
    .xl_tag          (xl_tag[4]),
    .xl_link         (xl_link[4]),
    .xr_valid        (xr_valid[4]),
    .xr_slot         (xr_slot[4]),
    .xr_bytes        (xr_bytes[4]),
    .xr_end          (xr_end[4]),
    .xr_data         (xr_data[4]),
    .xr_link_valid   (xr_link_valid[4]),
    .xr_link         (xr_link[4]),
    .hdr_req_valid   (c4_hdr_req_valid),
    .hdr_req_ready   (c4_hdr_req_ready),
    .hdr_req_index   (c4_hdr_req_index),
    .hdr_rsp_valid   (c4_hdr_rsp_valid),
    .hdr_rsp_data    (c4_hdr_rsp_data),
    .gth_req_valid   (c4_gth_req_valid),
    .gth_req_ready   (c4_gth_req_ready),
    .gth_req_head    (c4_gth_req_head),
    .gth_req_free    (c4_gth_req_free),
    .gth_req_tag     (c4_gth_req_tag),
    .gth_valid       (c4_gth_valid),
    .gth_data        (c4_gth_data),
    .gth_tag         (c4_gth_tag),
    .gth_last        (c4_gth_last),
    .gth_bytes       (c4_gth_bytes),
    .gth_credit      (c4_gth_credit)
  );

  pb_slice u_slice5 (
    .clk             (clk),
    .rst_n           (slice_rst_n[5]),
    .slice_id        (3'd5),
    .port_enable     (port_enable[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:10]),
    .scan_out        (slice_scan_out[5]),
    .wr_valid        (wr_valid[5]),
    .wr_index        (wr_index_near),
    .wr_data         (wr_data_near),
    .wr_link         (wr_link_near),
    .ptr_valid       (slice_ptr_valid[5]),
    .ptr_index       (slice_ptr_index[5]),
    .ptr_take        (slice_ptr_take[5]),
    .ptr_freed       (slice_ptr_freed[5]),
    .ptr_double_free (slice_double_free[5]),
    .xq_valid        (xq_valid[5]),
    .xq_slice        (xq_slice[5]),
    .xq_index        (xq_index[5]),
    .xq_free         (xq_free[5]),
    .xq_slot         (xq_slot[5]),
    .xg_valid        (xg_valid[5]),
    .xg_port         (xg_port[5]),
    .xg_tag          (xg_tag[5]),
    .xg_index        (xg_index[5]),
    .xg_free         (xg_free[5]),
    .xg_slot         (xg_slot[5]),
    .xg_ready        (xg_ready[5]),
    .xd_valid        (xd_valid[5]),
    .xd_port         (xd_port[5]),
    .xd_tag          (xd_tag[5]),
    .xd_slot         (xd_slot[5]),
    .xd_bytes        (xd_bytes[5]),
    .xd_end          (xd_end[5]),
    .xd_data         (xd_data[5]),
    .xl_valid        (xl_valid[5]),
    .xl_port         (xl_port[5]),
    .xl_tag          (xl_tag[5]),
    .xl_link         (xl_link[5]),
    .xr_valid        (xr_valid[5]),
    .xr_slot         (xr_slot[5]),
    .xr_bytes        (xr_bytes[5]),
    .xr_end          (xr_end[5]),
    .xr_data         (xr_data[5]),
    .xr_link_valid   (xr_link_valid[5]),
    .xr_link         (xr_link[5]),
    .hdr_req_valid   (c5_hdr_req_valid),
    .hdr_req_ready   (c5_hdr_req_ready),
    .hdr_req_index   (c5_hdr_req_index),
    .hdr_rsp_valid   (c5_hdr_rsp_valid),
    .hdr_rsp_data    (c5_hdr_rsp_data),
    .gth_req_valid   (c5_gth_req_valid),
    .gth_req_ready   (c5_gth_req_ready),
    .gth_req_head    (c5_gth_req_head),
    .gth_req_free    (c5_gth_req_free),
    .gth_req_tag     (c5_gth_req_tag),
    .gth_valid       (c5_gth_valid),
    .gth_data        (c5_gth_data),
    .gth_tag         (c5_gth_tag),
    .gth_last        (c5_gth_last),
    .gth_bytes       (c5_gth_bytes),
    .gth_credit      (c5_gth_credit)
  );

  pb_slice u_slice6 (
    .clk             (clk),
    .rst_n           (slice_rst_n[6]),
    .slice_id        (3'd6),
    .port_enable     (port_enable[6]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[13:12]),
    .scan_out        (slice_scan_out[6]),
    .wr_valid        (wr_valid[6]),
    .wr_index        (wr_index_far),
    .wr_data         (wr_data_far),
    .wr_link         (wr_link_far),
    .ptr_valid       (slice_ptr_valid[6]),
    .ptr_index       (slice_ptr_index[6]),
    .ptr_take        (slice_ptr_take[6]),
    .ptr_freed       (slice_ptr_freed[6]),
    .ptr_double_free (slice_double_free[6]),
    .xq_valid        (xq_valid[6]),
    .xq_slice        (xq_slice[6]),
    .xq_index        (xq_index[6]),
    .xq_free         (xq_free[6]),
    .xq_slot         (xq_slot[6]),
    .xg_valid        (xg_valid[6]),
    .xg_port         (xg_port[6]),
    .xg_tag          (xg_tag[6]),
    .xg_index        (xg_index[6]),
    .xg_free         (xg_free[6]),
    .xg_slot         (xg_slot[6]),
    .xg_ready        (xg_ready[6]),
    .xd_valid        (xd_valid[6]),
    .xd_port         (xd_port[6]),
    .xd_tag          (xd_tag[6]),
    .xd_slot         (xd_slot[6]),
    .xd_bytes        (xd_bytes[6]),
    .xd_end          (xd_end[6]),
    .xd_data         (xd_data[6]),
    .xl_valid        (xl_valid[6]),
    .xl_port         (xl_port[6]),
    .xl_tag          (xl_tag[6]),
    .xl_link         (xl_link[6]),
    .xr_valid        (xr_valid[6]),
    .xr_slot         (xr_slot[6]),
    .xr_bytes        (xr_bytes[6]),
    .xr_end          (xr_end[6]),
    .xr_data         (xr_data[6]),
    .xr_link_valid   (xr_link_valid[6]),
    .xr_link         (xr_link[6]),
    .hdr_req_valid   (c6_hdr_req_valid),
    .hdr_req_ready   (c6_hdr_req_ready),
    .hdr_req_index   (c6_hdr_req_index),
    .hdr_rsp_valid   (c6_hdr_rsp_valid),
    .hdr_rsp_data    (c6_hdr_rsp_data),
    .gth_req_valid   (c6_gth_req_valid),
    .gth_req_ready   (c6_gth_req_ready),
    .gth_req_head    (c6_gth_req_head),
    .gth_req_free    (c6_gth_req_free),
    .gth_req_tag     (c6_gth_req_tag),
    .gth_valid       (c6_gth_valid),
    .gth_data        (c6_gth_data),
    .gth_tag         (c6_gth_tag),
    .gth_last        (c6_gth_last),
    .gth_bytes       (c6_gth_bytes),
    .gth_credit      (c6_gth_credit)
  );

  pb_slice u_slice7 (
    .clk             (clk),
    .rst_n           (slice_rst_n[7]),
    .slice_id        (3'd7),
    .port_enable     (port_enable[7]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:14]),
    .scan_out        (slice_scan_out[7]),
    .wr_valid        (wr_valid[7]),
    .wr_index        (wr_index_far),
    .wr_data         (wr_data_far),
    .wr_link         (wr_link_far),
    .ptr_valid       (slice_ptr_valid[7]),
    .ptr_index       (slice_ptr_index[7]),
    .ptr_take        (slice_ptr_take[7]),
    .ptr_freed       (slice_ptr_freed[7]),
    .ptr_double_free (slice_double_free[7]),
    .xq_valid        (xq_valid[7]),
    .xq_slice        (xq_slice[7]),
    .xq_index        (xq_index[7]),
    .xq_free         (xq_free[7]),
    .xq_slot         (xq_slot[7]),
    .xg_valid        (xg_valid[7]),
    .xg_port         (xg_port[7]),
    .xg_tag          (xg_tag[7]),
    .xg_index        (xg_index[7]),
    .xg_free         (xg_free[7]),
    .xg_slot         (xg_slot[7]),
    .xg_ready        (xg_ready[7]),
    .xd_valid        (xd_valid[7]),
    .xd_port         (xd_port[7]),
    .xd_tag          (xd_tag[7]),
    .xd_slot         (xd_slot[7]),
    .xd_bytes        (xd_bytes[7]),
    .xd_end          (xd_end[7]),
    .xd_data         (xd_data[7]),
    .xl_valid        (xl_valid[7]),
    .xl_port         (xl_port[7]),
    .xl_tag          (xl_tag[7]),
    .xl_link         (xl_link[7]),
    .xr_valid        (xr_valid[7]),
    .xr_slot         (xr_slot[7]),
    .xr_bytes        (xr_bytes[7]),
    .xr_end          (xr_end[7]),
    .xr_data         (xr_data[7]),
    .xr_link_valid   (xr_link_valid[7]),
    .xr_link         (xr_link[7]),
    .hdr_req_valid   (c7_hdr_req_valid),
    .hdr_req_ready   (c7_hdr_req_ready),
    .hdr_req_index   (c7_hdr_req_index),
    .hdr_rsp_valid   (c7_hdr_rsp_valid),
    .hdr_rsp_data    (c7_hdr_rsp_data),
    .gth_req_valid   (c7_gth_req_valid),
    .gth_req_ready   (c7_gth_req_ready),
    .gth_req_head    (c7_gth_req_head),
    .gth_req_free    (c7_gth_req_free),
    .gth_req_tag     (c7_gth_req_tag),
    .gth_valid       (c7_gth_valid),
    .gth_data        (c7_gth_data),
    .gth_tag         (c7_gth_tag),
    .gth_last        (c7_gth_last),
    .gth_bytes       (c7_gth_bytes),
    .gth_credit      (c7_gth_credit)
  );
endmodule
