`timescale 1ns/1ps

module skate_pb_tb;
  import pb_model_pkg::*;

  localparam int N = pb_pkg::SLICES;
  localparam real DRIVE_NS = 0.1;         // inputs change this long after an edge in tasks

  // LENGTH PROFILES
  localparam int LENGTHS_MIXED = 0;
  localparam int LENGTHS_SHORT = 1;
  localparam int LENGTHS_TINY = 2;
  localparam int LENGTHS_LONG = 3;
  localparam int LENGTHS_ANY = 4;
  localparam int LENGTHS_FULL = 5;        // mostly whole chunks, for the loaded rate

  // CLOCKS AND RESETS
  real period_ns = 0.943;
  real high_ns;
  real hclk_ns = 2.5;
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1;
      #(high_ns);
      clk = 0;
    end
  end

  // The AHB clock starts out of phase with the core clock.
  initial begin
    #0.31;
    forever begin
      hclk = 1;
      #(hclk_ns / 2);
      hclk = 0;
      #(hclk_ns / 2);
    end
  end

  // DEVICE UNDER TEST
  logic scan_en = 0;
  logic [18:0] scan_in = '0;
  wire [18:0] scan_out;

  logic in_valid = 0;
  wire in_ready;
  logic [511:0] in_data = '0;
  logic in_sop = 0;
  logic in_eop = 0;
  logic [6:0] in_bytes = '0;
  logic [2:0] in_cluster = '0;

  wire desc_valid;
  logic desc_ready = 0;
  wire [10:0] desc_head;
  wire [13:0] desc_length;
  wire [2:0] desc_cluster;
  wire desc_error;

  wire hdr_req_valid [N];
  wire hdr_req_ready [N];
  wire [7:0] hdr_req_index [N];
  wire hdr_rsp_valid [N];
  wire [511:0] hdr_rsp_data [N];
  wire gth_req_valid [N];
  wire gth_req_ready [N];
  wire [10:0] gth_req_head [N];
  wire gth_req_free [N];
  wire gth_req_tag [N];
  wire gth_valid [N];
  wire [127:0] gth_data [N];
  wire gth_tag [N];
  wire gth_last [N];
  wire [4:0] gth_bytes [N];
  wire gth_credit [N];

  logic hsel = 0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hready;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;
  bit hready_low = 0;            // another slave holds the bus

  assign hready = hreadyout && !hready_low;

  skate_pb dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_sop(in_sop),
    .in_eop(in_eop),
    .in_bytes(in_bytes),
    .in_cluster(in_cluster),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_head(desc_head),
    .desc_length(desc_length),
    .desc_cluster(desc_cluster),
    .desc_error(desc_error),
    .c0_hdr_req_valid(hdr_req_valid[0]),
    .c0_hdr_req_ready(hdr_req_ready[0]),
    .c0_hdr_req_index(hdr_req_index[0]),
    .c0_hdr_rsp_valid(hdr_rsp_valid[0]),
    .c0_hdr_rsp_data(hdr_rsp_data[0]),
    .c0_gth_req_valid(gth_req_valid[0]),
    .c0_gth_req_ready(gth_req_ready[0]),
    .c0_gth_req_head(gth_req_head[0]),
    .c0_gth_req_free(gth_req_free[0]),
    .c0_gth_req_tag(gth_req_tag[0]),
    .c0_gth_valid(gth_valid[0]),
    .c0_gth_data(gth_data[0]),
    .c0_gth_tag(gth_tag[0]),
    .c0_gth_last(gth_last[0]),
    .c0_gth_bytes(gth_bytes[0]),
    .c0_gth_credit(gth_credit[0]),
    .c1_hdr_req_valid(hdr_req_valid[1]),
    .c1_hdr_req_ready(hdr_req_ready[1]),
    .c1_hdr_req_index(hdr_req_index[1]),
    .c1_hdr_rsp_valid(hdr_rsp_valid[1]),
    .c1_hdr_rsp_data(hdr_rsp_data[1]),
    .c1_gth_req_valid(gth_req_valid[1]),
    .c1_gth_req_ready(gth_req_ready[1]),
    .c1_gth_req_head(gth_req_head[1]),
    .c1_gth_req_free(gth_req_free[1]),
    .c1_gth_req_tag(gth_req_tag[1]),
    .c1_gth_valid(gth_valid[1]),
    .c1_gth_data(gth_data[1]),
    .c1_gth_tag(gth_tag[1]),
    .c1_gth_last(gth_last[1]),
    .c1_gth_bytes(gth_bytes[1]),
    .c1_gth_credit(gth_credit[1]),
    .c2_hdr_req_valid(hdr_req_valid[2]),
    .c2_hdr_req_ready(hdr_req_ready[2]),
    .c2_hdr_req_index(hdr_req_index[2]),
    .c2_hdr_rsp_valid(hdr_rsp_valid[2]),
    .c2_hdr_rsp_data(hdr_rsp_data[2]),
    .c2_gth_req_valid(gth_req_valid[2]),
    .c2_gth_req_ready(gth_req_ready[2]),
    .c2_gth_req_head(gth_req_head[2]),
    .c2_gth_req_free(gth_req_free[2]),
    .c2_gth_req_tag(gth_req_tag[2]),
    .c2_gth_valid(gth_valid[2]),
    .c2_gth_data(gth_data[2]),
    .c2_gth_tag(gth_tag[2]),
    .c2_gth_last(gth_last[2]),
    .c2_gth_bytes(gth_bytes[2]),
    .c2_gth_credit(gth_credit[2]),
    .c3_hdr_req_valid(hdr_req_valid[3]),
    .c3_hdr_req_ready(hdr_req_ready[3]),
    .c3_hdr_req_index(hdr_req_index[3]),
    .c3_hdr_rsp_valid(hdr_rsp_valid[3]),
    .c3_hdr_rsp_data(hdr_rsp_data[3]),
    .c3_gth_req_valid(gth_req_valid[3]),
    .c3_gth_req_ready(gth_req_ready[3]),
    .c3_gth_req_head(gth_req_head[3]),
    .c3_gth_req_free(gth_req_free[3]),
    .c3_gth_req_tag(gth_req_tag[3]),
    .c3_gth_valid(gth_valid[3]),
    .c3_gth_data(gth_data[3]),
    .c3_gth_tag(gth_tag[3]),
    .c3_gth_last(gth_last[3]),
    .c3_gth_bytes(gth_bytes[3]),
    .c3_gth_credit(gth_credit[3]),
    .c4_hdr_req_valid(hdr_req_valid[4]),
    .c4_hdr_req_ready(hdr_req_ready[4]),
    .c4_hdr_req_index(hdr_req_index[4]),
    .c4_hdr_rsp_valid(hdr_rsp_valid[4]),
    .c4_hdr_rsp_data(hdr_rsp_data[4]),
    .c4_gth_req_valid(gth_req_valid[4]),
    .c4_gth_req_ready(gth_req_ready[4]),
    .c4_gth_req_head(gth_req_head[4]),
    .c4_gth_req_free(gth_req_free[4]),
    .c4_gth_req_tag(gth_req_tag[4]),
    .c4_gth_valid(gth_valid[4]),
    .c4_gth_data(gth_data[4]),
    .c4_gth_tag(gth_tag[4]),
    .c4_gth_last(gth_last[4]),
    .c4_gth_bytes(gth_bytes[4]),
    .c4_gth_credit(gth_credit[4]),
    .c5_hdr_req_valid(hdr_req_valid[5]),
    .c5_hdr_req_ready(hdr_req_ready[5]),
    .c5_hdr_req_index(hdr_req_index[5]),
    .c5_hdr_rsp_valid(hdr_rsp_valid[5]),
    .c5_hdr_rsp_data(hdr_rsp_data[5]),
    .c5_gth_req_valid(gth_req_valid[5]),
    .c5_gth_req_ready(gth_req_ready[5]),
    .c5_gth_req_head(gth_req_head[5]),
    .c5_gth_req_free(gth_req_free[5]),
    .c5_gth_req_tag(gth_req_tag[5]),
    .c5_gth_valid(gth_valid[5]),
    .c5_gth_data(gth_data[5]),
    .c5_gth_tag(gth_tag[5]),
    .c5_gth_last(gth_last[5]),
    .c5_gth_bytes(gth_bytes[5]),
    .c5_gth_credit(gth_credit[5]),
    .c6_hdr_req_valid(hdr_req_valid[6]),
    .c6_hdr_req_ready(hdr_req_ready[6]),
    .c6_hdr_req_index(hdr_req_index[6]),
    .c6_hdr_rsp_valid(hdr_rsp_valid[6]),
    .c6_hdr_rsp_data(hdr_rsp_data[6]),
    .c6_gth_req_valid(gth_req_valid[6]),
    .c6_gth_req_ready(gth_req_ready[6]),
    .c6_gth_req_head(gth_req_head[6]),
    .c6_gth_req_free(gth_req_free[6]),
    .c6_gth_req_tag(gth_req_tag[6]),
    .c6_gth_valid(gth_valid[6]),
    .c6_gth_data(gth_data[6]),
    .c6_gth_tag(gth_tag[6]),
    .c6_gth_last(gth_last[6]),
    .c6_gth_bytes(gth_bytes[6]),
    .c6_gth_credit(gth_credit[6]),
    .c7_hdr_req_valid(hdr_req_valid[7]),
    .c7_hdr_req_ready(hdr_req_ready[7]),
    .c7_hdr_req_index(hdr_req_index[7]),
    .c7_hdr_rsp_valid(hdr_rsp_valid[7]),
    .c7_hdr_rsp_data(hdr_rsp_data[7]),
    .c7_gth_req_valid(gth_req_valid[7]),
    .c7_gth_req_ready(gth_req_ready[7]),
    .c7_gth_req_head(gth_req_head[7]),
    .c7_gth_req_free(gth_req_free[7]),
    .c7_gth_req_tag(gth_req_tag[7]),
    .c7_gth_valid(gth_valid[7]),
    .c7_gth_data(gth_data[7]),
    .c7_gth_tag(gth_tag[7]),
    .c7_gth_last(gth_last[7]),
    .c7_gth_bytes(gth_bytes[7]),
    .c7_gth_credit(gth_credit[7]),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp)
  );

  // CLUSTERS
  // The clusters run through the block's reset unless a test holds them in
  // their own.
  logic cluster_rst_n [N] = '{default: 1'b1};

  for (genvar i = 0; i < N; i++) begin : cluster
    pb_cluster_agent #(.ID(i)) agent (
      .clk(clk),
      .rst_n(rst_n),
      .cluster_rst_n(cluster_rst_n[i]),
      .hdr_req_valid(hdr_req_valid[i]),
      .hdr_req_ready(hdr_req_ready[i]),
      .hdr_req_index(hdr_req_index[i]),
      .hdr_rsp_valid(hdr_rsp_valid[i]),
      .hdr_rsp_data(hdr_rsp_data[i]),
      .gth_req_valid(gth_req_valid[i]),
      .gth_req_ready(gth_req_ready[i]),
      .gth_req_head(gth_req_head[i]),
      .gth_req_free(gth_req_free[i]),
      .gth_req_tag(gth_req_tag[i]),
      .gth_valid(gth_valid[i]),
      .gth_data(gth_data[i]),
      .gth_tag(gth_tag[i]),
      .gth_last(gth_last[i]),
      .gth_bytes(gth_bytes[i]),
      .gth_credit(gth_credit[i])
    );
  end

  // RUN STATE
  bit verbose = 0;
  string test = "workload";
  int seed = 1;
  longint limit_cycles = 400000;
  pb_random test_rng;
  pb_random ingress_rng;
  pb_random queue_rng;

  // INGRESS DRIVER
  typedef struct {
    int unsigned key;
    bit sop;
    bit eop;
    int bytes;
    int cluster;
    int gap;                     // idle cycles before the beat
  } beat_t;

  beat_t beat_queue[$];
  beat_t beat_now;
  bit beat_held = 0;
  int gap_left = 0;
  int unsigned next_key = 1;
  longint accepted = 0;
  int in_low_edges = 0;
  int in_high_edges = 0;
  bit in_armed = 0;
  bit in_settling = 0;           // within 8 cycles of the end of a full-length reset

  // discard history
  bit discard_log = 0;
  realtime discard_times[$];
  int discard_counts[$];

  // write-rate window
  bit write_window = 0;
  longint write_first = -1;
  longint write_last = 0;
  longint write_count = 0;

  // generator
  bit generate_on = 0;
  int gen_lengths = LENGTHS_MIXED;
  bit [7:0] gen_clusters = 8'hFF;
  int gen_cluster3_pct = -1;
  int gen_gap_pct = 0;
  int gen_bad_pct = 0;
  bit gen_distinct = 0;
  bit gen_even = 0;              // the cluster with the fewest chunks so far, not a random one
  int gen_chunks[N] = '{default: 0};
  int recent[N][$];

  function automatic void send_beat(bit sop, bit eop, int bytes, int cluster, int gap = 0);
    beat_t b;
    b.key = next_key++;
    b.sop = sop;
    b.eop = eop;
    b.bytes = bytes;
    b.cluster = cluster;
    b.gap = gap;
    beat_queue.push_back(b);
  endfunction

  // Beats of a well-formed packet. in_cluster is only read with SOP, so
  // later beats carry a random value.
  function automatic void send_packet(int cluster, int length, int gap = 0);
    int chunks = (length + 63) / 64;
    for (int k = 0; k < chunks; k++) begin
      int bytes = k == chunks - 1 ? length - 64 * (chunks - 1) : 64;
      send_beat(k == 0, k == chunks - 1, bytes, k == 0 ? cluster : ingress_rng.below(N), k == 0 ? gap : 0);
    end
  endfunction

  function automatic int draw_length();
    int r;
    case (gen_lengths)
      LENGTHS_SHORT:
        return ingress_rng.chance(50) ? ingress_rng.range(49, 64) : ingress_rng.range(113, 128);
      LENGTHS_TINY:
        return ingress_rng.range(1, 128);
      LENGTHS_LONG:
        return 2048;
      LENGTHS_FULL:
        return ingress_rng.range(128, 2048);
      LENGTHS_ANY:
        return ingress_rng.chance(4) ? ingress_rng.range(8000, 16383) : ingress_rng.range(1, 1500);
      default: begin
        r = ingress_rng.below(100);
        if (r < 30)
          return ingress_rng.range(1, 64);
        if (r < 60)
          return ingress_rng.range(65, 512);
        return ingress_rng.range(513, 2048);
      end
    endcase
  endfunction

  function automatic int draw_cluster();
    int c;
    if (gen_cluster3_pct >= 0 && ingress_rng.chance(gen_cluster3_pct))
      return 3;
    if (gen_even) begin
      c = 0;
      for (int i = 1; i < N; i++)
        if (gen_chunks[i] < gen_chunks[c])
          c = i;
      return c;
    end
    do
      c = ingress_rng.below(N);
    while (!gen_clusters[c]);
    return c;
  endfunction

  // Malformed packets, each closed in one call so that no packet stays open.
  function automatic void send_malformed(int cluster, int length);
    int chunks = (length + 63) / 64 + 1;
    case (ingress_rng.below(4))
      0: begin
        for (int k = 0; k < chunks; k++)
          send_beat(k == 0, 0, 64, cluster);
        send_packet(draw_cluster(), draw_length());
      end
      1: begin
        for (int k = 0; k < chunks - 1; k++)
          send_beat(k == 0, 0, 64, cluster);
        send_beat(chunks == 1, 1, ingress_rng.chance(50) ? 0 : ingress_rng.range(65, 127), cluster);
      end
      2: begin
        send_beat(1, 0, 64, cluster);
        send_beat(0, 0, ingress_rng.chance(20) ? 0 : ingress_rng.range(1, 127), cluster);
        if (ingress_rng.chance(50))
          send_beat(0, 1, ingress_rng.range(1, 64), cluster);
      end
      default:
        send_beat(0, ingress_rng.below(2), ingress_rng.range(1, 64), cluster);
    endcase
  endfunction

  function automatic void generate_packet();
    int cluster = draw_cluster();
    int length = draw_length();
    if (gen_distinct)
      for (int tries = 0; tries < 30; tries++) begin
        bit seen = 0;
        for (int i = 0; i < recent[cluster].size(); i++)
          if (recent[cluster][i] == length)
            seen = 1;
        if (!seen)
          break;
        length = draw_length();
      end
    gen_chunks[cluster] += (length + 63) / 64;
    recent[cluster].push_back(length);
    if (recent[cluster].size() > 24)
      void'(recent[cluster].pop_front());
    if (ingress_rng.chance(gen_bad_pct))
      send_malformed(cluster, length);
    else
      send_packet(cluster, length, ingress_rng.chance(gen_gap_pct) ? ingress_rng.range(1, 6) : 0);
  endfunction

  function automatic void drive_beat();
    if (!beat_held && beat_queue.size() > 0) begin
      beat_now = beat_queue.pop_front();
      beat_held = 1;
      gap_left = beat_now.gap;
    end
    if (beat_held && gap_left > 0) begin
      gap_left--;
      in_valid <= 0;
    end else if (beat_held) begin
      in_valid <= 1;
      in_data <= chunk_data(beat_now.key);
      in_sop <= beat_now.sop;
      in_eop <= beat_now.eop;
      in_bytes <= 7'(beat_now.bytes);
      in_cluster <= 3'(beat_now.cluster);
    end else begin
      in_valid <= 0;
    end
  endfunction

  function automatic bit ingress_idle();
    return beat_queue.size() == 0 && !beat_held && !generate_on;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      in_low_edges++;
      in_high_edges = 0;
      if (in_low_edges == 1) begin
        model.reset();
        beat_queue.delete();
        beat_held = 0;
      end
      if (in_low_edges >= 5) begin
        in_armed = 1;
        if (in_ready !== 1'b0)
          fail("in_ready is high in reset");
        if (desc_valid !== 1'b0)
          fail("desc_valid is high in reset");
      end
      if (first_access && in_low_edges >= 5) begin
        if (!beat_held && beat_queue.size() == 0)
          send_packet(draw_cluster(), draw_length());
        drive_beat();
      end else begin
        in_valid <= 0;
      end
    end else begin
      in_high_edges++;
      if (in_high_edges == 1) begin
        in_settling = in_low_edges >= 5;
        in_low_edges = 0;
      end
      if (in_high_edges <= 8 && in_settling && (in_ready !== 1'b0 || desc_valid !== 1'b0))
        fail($sformatf("ingress or descriptor port active %0d cycles after rst_n rose", in_high_edges));
      if (in_armed && $isunknown({in_ready, desc_valid}))
        fail("in_ready or desc_valid is unknown");
      if (in_valid && in_ready) begin
        model.beat(beat_now.key, beat_now.sop, beat_now.eop, beat_now.bytes, beat_now.cluster);
        accepted++;
        beat_held = 0;
        if (write_window) begin
          if (write_first < 0)
            write_first = cycle;
          write_last = cycle;
          write_count++;
        end
      end
      if (discard_log) begin
        discard_times.push_back($realtime);
        discard_counts.push_back(model.discards);
      end
      if (generate_on)
        while (beat_queue.size() < 4)
          generate_packet();
      drive_beat();
    end
  end

  // QUEUE MANAGER
  int queue_ready_pct = 100;
  bit desc_held = 0;
  logic [10:0] held_head;
  logic [13:0] held_length;
  logic [2:0] held_cluster;
  logic held_error;

  always @(posedge clk) begin
    if (!rst_n) begin
      desc_held = 0;
      desc_ready <= 1;
    end else begin
      if (desc_held && (desc_valid !== 1'b1 || desc_head !== held_head || desc_length !== held_length
                        || desc_cluster !== held_cluster || desc_error !== held_error))
        fail("descriptor changed before it was taken");
      if (desc_valid && desc_ready)
        void'(model.descriptor(desc_head, desc_length, desc_cluster, desc_error));
      desc_held = desc_valid && !desc_ready;
      held_head = desc_head;
      held_length = desc_length;
      held_cluster = desc_cluster;
      held_error = desc_error;
      desc_ready <= queue_ready_pct >= 100 || queue_rng.chance(queue_ready_pct);
    end
  end

  // SCAN AND WATCHDOG
  always @(posedge clk) begin
    if (cycle > 4 && scan_out !== '0)
      fail("scan_out is not 0 in functional mode");
    if (cycle > limit_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test, cycle));
      $finish;
    end
  end

  // AHB RESET MONITOR
  int h_low_edges = 0;
  int h_high_edges = 0;
  bit h_armed = 0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      h_low_edges++;
      h_high_edges = 0;
      if (h_low_edges >= 5) begin
        h_armed = 1;
        if (hreadyout !== 1'b1)
          fail("hreadyout is low in AHB reset");
      end
    end else begin
      h_high_edges++;
      if (h_high_edges == 1)
        h_low_edges = 0;
      if (h_armed && $isunknown({hreadyout, hresp}))
        fail("hreadyout or hresp is unknown");
    end
  end

  // AHB MASTER
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [2:0] size;
  } ahb_t;

  logic [31:0] ahb_rdata[$];
  bit ahb_error[$];
  int ahb_waits[$];
  bit ahb_wait_error[$];
  realtime ahb_times[$];         // hclk edge that took each address

  function automatic ahb_t rd(logic [11:0] addr);
    ahb_t t;
    t.write = 0;
    t.addr = addr;
    t.data = '0;
    t.size = 3'd2;
    return t;
  endfunction

  function automatic ahb_t wr(logic [11:0] addr, logic [31:0] data, logic [2:0] size = 3'd2);
    ahb_t t;
    t.write = 1;
    t.addr = addr;
    t.data = data;
    t.size = size;
    return t;
  endfunction

  // Pipelined transfers: the address phase of one overlaps the data phase
  // of the one before. With align 0 the first address goes out at once, for
  // an access in a chosen cycle. Outputs change a little after the edge,
  // because some simulators run a nonblocking assignment in a task as a
  // blocking one, which would race the design's flops.
  task automatic ahb_run(ahb_t list[$], bit align = 1);
    int n = list.size();
    int address = 0;
    int data = -1;
    ahb_rdata.delete();
    ahb_error.delete();
    ahb_waits.delete();
    ahb_wait_error.delete();
    ahb_times.delete();
    foreach (list[i]) begin
      ahb_rdata.push_back('0);
      ahb_error.push_back(0);
      ahb_waits.push_back(0);
      ahb_wait_error.push_back(0);
      ahb_times.push_back(0);
    end
    if (align)
      @(posedge hclk);
    #(DRIVE_NS);
    hsel = 1;
    htrans = 2'b10;
    haddr = list[0].addr;
    hwrite = list[0].write;
    hsize = list[0].size;
    while (address < n || data >= 0) begin
      @(posedge hclk);
      if (hready) begin
        if (data >= 0) begin
          ahb_rdata[data] = hrdata;
          ahb_error[data] = hresp;
        end
        data = address < n ? address : -1;
        if (address < n) begin
          ahb_times[address] = $realtime;
          address++;
        end
        #(DRIVE_NS);
        if (data >= 0)
          hwdata = list[data].data;
        if (address < n) begin
          htrans = 2'b10;
          haddr = list[address].addr;
          hwrite = list[address].write;
          hsize = list[address].size;
        end else begin
          hsel = 0;
          htrans = 2'b00;
          hwrite = 0;
        end
      end else if (data >= 0) begin
        ahb_waits[data]++;
        ahb_wait_error[data] = hresp;
      end
    end
    for (int i = 0; i < n; i++)
      if (list[i].size == 3'd2 && (ahb_error[i] || ahb_waits[i] != 0))
        fail($sformatf("AHB %s of 0x%03h got %0d wait states, response %0d",
                       list[i].write ? "write" : "read", list[i].addr, ahb_waits[i], ahb_error[i]));
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    ahb_t list[$];
    list.push_back(wr(addr, data));
    ahb_run(list);
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    ahb_t list[$];
    list.push_back(rd(addr));
    ahb_run(list);
    data = ahb_rdata[0];
  endtask

  task automatic ahb_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  task automatic poll_status(string what, int limit = 60);
    logic [31:0] data;
    for (int i = 0; i < limit; i++) begin
      ahb_read(REG_STATUS, data);
      if (data === 32'd0)
        return;
      if (data !== 32'd1)
        fail($sformatf("%s: STATUS reads 0x%08h", what, data));
    end
    fail($sformatf("%s: STATUS still 1 after %0d reads", what, limit));
  endtask

  task automatic configure(bit [7:0] enable, int tail, int admit);
    ahb_t list[$];
    list.push_back(wr(REG_ENABLE, enable));
    list.push_back(wr(REG_TAIL, tail));
    list.push_back(wr(REG_ADMIT, admit));
    ahb_run(list);
    poll_status("configure");
    model.set_config(enable, tail, admit);
  endtask

  task automatic expect_config(bit [7:0] enable, int tail, int admit, string what);
    ahb_t list[$];
    list.push_back(rd(REG_ENABLE));
    list.push_back(rd(REG_TAIL));
    list.push_back(rd(REG_ADMIT));
    ahb_run(list);
    if (ahb_rdata[0] !== 32'(enable) || ahb_rdata[1] !== 32'(tail) || ahb_rdata[2] !== 32'(admit))
      fail($sformatf("%s: settings read 0x%0h, %0d, %0d, expected 0x%0h, %0d, %0d", what,
                     ahb_rdata[0], ahb_rdata[1], ahb_rdata[2], enable, tail, admit));
  endtask

  // The snapshot may be up to 64 clk plus 8 hclk cycles old when read.
  task automatic wait_snapshot();
    repeat (80) @(posedge clk);
    repeat (8) @(posedge hclk);
  endtask

  task automatic check_counts(string what);
    ahb_t list[$];
    int sum = 0;
    int expected[4];
    string names[4] = '{"FRAME_ERRORS", "DROPS", "DOUBLE_FREES", "DISCARDS"};
    wait_snapshot();
    note($sformatf("counts: %s (exact %0d)", what, model.exact()));
    for (int a = 'h010; a <= 'h03C; a += 4)
      list.push_back(rd(12'(a)));
    ahb_run(list);
    expected = '{model.frame_errors, model.drops, model.double_frees, model.discards};
    for (int i = 0; i < 4; i++)
      if (ahb_rdata[i] !== 32'(expected[i] % 65536))
        fail($sformatf("%s: %s reads %0d, expected %0d", what, names[i], ahb_rdata[i], expected[i] % 65536));
    for (int s = 0; s < N; s++) begin
      sum += ahb_rdata[4 + s];
      if (model.placement_known && ahb_rdata[4 + s] !== 32'(model.lo[s]))
        fail($sformatf("%s: FREE_COUNT%0d reads %0d, expected %0d", what, s, ahb_rdata[4 + s], model.lo[s]));
    end
    if (model.total_lo == model.total_hi && sum != model.total_lo)
      fail($sformatf("%s: free counts add up to %0d, expected %0d", what, sum, model.total_lo));
  endtask

  // WAITING
  function automatic bit agents_idle();
    for (int c = 0; c < N; c++)
      if (!agent_idle[c])
        return 0;
    return 1;
  endfunction

  function automatic bit descriptors_due();
    foreach (model.expected[i])
      if (model.expected[i].admit == YES)
        return 1;
    return 0;
  endfunction

  task automatic wait_quiet(string what, int limit = 20000, int quiet = 40);
    int still = 0;
    note($sformatf("waiting: %s", what));
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
      if (ingress_idle() && !model.packet_open() && !desc_valid && !descriptors_due() && agents_idle())
        still++;
      else
        still = 0;
      if (still >= quiet) begin
        model.settle();
        return;
      end
    end
    fail($sformatf("%s: not quiet after %0d cycles (ingress %0d, descriptors due %0d, agents %0d)", what, limit,
                   ingress_idle(), descriptors_due(), agents_idle()));
  endtask

  task automatic gathers(bit on);
    for (int c = 0; c < N; c++)
      gather_on[c] = on;
  endtask

  task automatic drain(string what, bit check = 1);
    gathers(1);
    wait_quiet(what);
    model.resync();
    if (check)
      check_counts(what);
  endtask

  // Half a cycle after an edge, so that every agent sees a change on the
  // same edge.
  task automatic mid_cycle();
    @(posedge clk);
    #(period_ns / 2);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // RESETS
  // Each reset is asserted between edges of its clock, at the stated minimum
  // length unless told otherwise.
  task automatic core_reset(int cycles = 8);
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 0;
    #(period_ns * cycles);
    rst_n = 1;
  endtask

  task automatic ahb_reset(int cycles = 4);
    @(posedge hclk);
    #(hclk_ns * 0.41);
    hresetn = 0;
    #(hclk_ns * cycles);
    hresetn = 1;
  endtask

  task automatic wait_ports(string what, int limit = 400);
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
      if (in_ready === 1'b1)
        return;
    end
    fail($sformatf("%s: in_ready still low %0d cycles after reset", what, limit));
  endtask

  // Every input port of the core must be ready within 64 clk plus 8 hclk
  // cycles after rst_n ends, when hresetn is high.
  task automatic check_ports_return(string what);
    bit seen_in = 0;
    bit seen_header[N] = '{default: 0};
    bit seen_gather[N] = '{default: 0};
    int limit = 4 + 64 + $rtoi($ceil(8 * hclk_ns / period_ns)) + 12;
    @(posedge rst_n);
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
      seen_in |= in_ready === 1'b1;
      for (int c = 0; c < N; c++) begin
        seen_header[c] |= hdr_req_ready[c] === 1'b1;
        seen_gather[c] |= gth_req_ready[c] === 1'b1;
      end
    end
    if (!seen_in)
      fail($sformatf("%s: in_ready low for %0d cycles after rst_n", what, limit));
    for (int c = 0; c < N; c++)
      if (!seen_header[c] || !seen_gather[c])
        fail($sformatf("%s: port %0d not ready %0d cycles after rst_n", what, c, limit));
  endtask

  task automatic power_up();
    rst_n = 0;
    hresetn = 0;
    repeat (6) @(posedge hclk);
    hresetn = 1;
    repeat (3) @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1;
    wait_ports("power-up");
  endtask

  // THROUGHPUT
  real write_pct = -1;
  real gather_pct = -1;
  real solo_pct = -1;

  task automatic write_window_start();
    write_first = -1;
    write_count = 0;
    write_window = 1;
  endtask

  function automatic real write_window_stop();
    write_window = 0;
    if (write_first < 0)
      return 0;
    return 100.0 * write_count / (write_last - write_first + 1);
  endfunction

  // One port alone gathers packets it holds, two in flight, credits never
  // short. The rate is taken between the first and last 64 beats so that
  // only the steady state counts.
  task automatic solo_run(int port, output real pct);
    longint from;
    longint to;
    int count;
    header_pct = 0;
    plain_pct = 0;
    beat_cycles[port].delete();
    record_beats[port] = 1;
    gather_on[port] = 1;
    wait_quiet($sformatf("solo on port %0d", port), 40000);
    record_beats[port] = 0;
    count = beat_cycles[port].size();
    if (count < 256) begin
      fail($sformatf("solo on port %0d saw only %0d beats", port, count));
      pct = 0;
      return;
    end
    from = beat_cycles[port][64];
    to = beat_cycles[port][count - 65];
    pct = 100.0 * (count - 128) / (to - from + 1);
  endtask

  // Every port gathers from its own backlog while ingress runs at full rate.
  // The window ends early if any port runs out of work.
  task automatic loaded_run(int length, output real pct);
    int start[N];
    longint from;
    int span = 0;
    header_pct = 0;
    plain_pct = 0;
    generate_on = 1;
    gathers(1);
    wait_cycles(120);
    from = cycle;
    for (int c = 0; c < N; c++)
      start[c] = beats[c];
    while (span < length) begin
      bit dry = 0;
      @(posedge clk);
      span++;
      for (int c = 0; c < N; c++)
        dry |= !loaded[c];
      if (dry)
        break;
    end
    if (span < length / 4)
      fail($sformatf("a port ran out of work after %0d cycles of the loaded window", span));
    pct = 100.0;
    for (int c = 0; c < N; c++) begin
      real rate = 100.0 * (beats[c] - start[c]) / span;
      $display("port %0d: %0d beats in %0d cycles", c, beats[c] - start[c], span);
      if (rate < pct)
        pct = rate;
    end
    generate_on = 0;
  endtask

  task automatic fill(int chunks, output real pct);
    gathers(0);
    write_window_start();
    generate_on = 1;
    while (TOTAL_CHUNKS - model.total_lo < chunks)
      @(posedge clk);
    generate_on = 0;
    while (!ingress_idle())
      @(posedge clk);
    pct = write_window_stop();
    wait_quiet("fill");
  endtask

  // PROBE
  // A fixed set of packets whose drops and placement tell the settings in
  // force in the core. The model must be exact when it starts.
  task automatic probe(string what);
    if (!model.exact())
      fail($sformatf("%s: probe started with the model not exact", what));
    gathers(0);
    send_packet(2, 64);
    send_packet(2, 64);
    send_packet(3, 40);
    send_packet(0, 300);
    send_packet(4, 10);
    send_packet(5, 64);
    send_packet(6, 1);
    send_packet(7, 64);
    send_packet(1, 180);
    send_packet(3, 700);
    wait_quiet(what);
    check_counts(what);
    drain(what, 0);
  endtask

  // Raw AHB cycle for transfers the slave must ignore.
  task automatic ahb_ignored(bit select, logic [1:0] trans, logic [11:0] addr, logic [31:0] data, bit bus_busy);
    @(posedge hclk);
    #(DRIVE_NS);
    hsel = select;
    htrans = trans;
    haddr = addr;
    hwrite = 1;
    hsize = 3'd2;
    hready_low = bus_busy;
    @(posedge hclk);
    #(DRIVE_NS);
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    hwdata = data;
    hready_low = 0;
    @(posedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("AHB answered an ignored cycle (hsel %0d, htrans %0d)", select, trans));
  endtask

  function automatic void note(string text);
    if (verbose)
      $display("[%0d] %s", cycle, text);
  endfunction

  task automatic finish_run();
    if (test != "workload")
      $display("FIGURE cycles %0d", cycle);
    if (fails == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // WORKLOAD
  task automatic run_workload();
    limit_cycles = 60000;

    // one port alone
    gathers(0);
    for (int i = 0; i < 12; i++)
      send_packet(5, 2048);
    wait_quiet("solo store");
    solo_run(5, solo_pct);
    drain("solo", 0);

    // back-to-back ingress into an even backlog
    gen_lengths = LENGTHS_FULL;
    gen_even = 1;
    fill(1500, write_pct);

    // every port loaded, ingress at full rate
    gen_even = 0;
    loaded_run(1000, gather_pct);

    // mixed traffic with header reads while the backlog drains
    header_pct = 20;
    plain_pct = 10;
    gen_lengths = LENGTHS_MIXED;
    generate_on = 1;
    wait_cycles(1500);
    generate_on = 0;
    drain("workload");

    $display("FIGURE write_pct %0.1f", write_pct);
    $display("FIGURE gather_pct %0.1f", gather_pct);
    $display("FIGURE gather_solo_pct %0.1f", solo_pct);
    $display("FIGURE cycles %0d", cycle);
    check_rates(write_pct, gather_pct);
    if (solo_pct < 99.0)
      fail($sformatf("port 5 alone streamed %0.1f%% of a beat per cycle", solo_pct));
  endtask

  task automatic check_rates(real write, real gather);
    if (write < 100.0)
      fail($sformatf("back-to-back ingress taken in %0.1f%% of cycles", write));
    if (gather < 85.0)
      fail($sformatf("the slowest port streamed %0.1f%% under full load", gather));
  endtask

  task automatic run_short();
    real pct;
    real fill_pct;
    limit_cycles = 40000;
    header_pct = 0;
    gen_lengths = LENGTHS_SHORT;
    gen_even = 1;
    fill(1500, fill_pct);
    gen_even = 0;
    loaded_run(700, pct);
    drain("short");
    $display("FIGURE write_short_pct %0.1f", fill_pct);
    $display("FIGURE gather_short_pct %0.1f", pct);
    check_rates(fill_pct, pct);
  endtask

  task automatic run_solo();
    real pct;
    real least = 100.0;
    limit_cycles = 60000;
    for (int port = 0; port < N; port++) begin
      gathers(0);
      for (int i = 0; i < 8; i++)
        send_packet(port, 2048);
      wait_quiet("solo store");
      solo_run(port, pct);
      $display("port %0d alone: %0.1f%%", port, pct);
      if (pct < least)
        least = pct;
      drain("solo", 0);
    end
    check_counts("solo");
    $display("FIGURE gather_solo_min_pct %0.1f", least);
    if (least < 99.0)
      fail($sformatf("a port alone streamed %0.1f%% of a beat per cycle", least));

    // packets held by one slice, read by one port on each of its lanes
    least = 100.0;
    model.route = 0;
    for (int s = 0; s < N; s++) begin
      configure(8'(1 << s), DEFAULT_TAIL, 1);
      for (int lane = 0; lane < 2; lane++) begin
        one_slice_run(s, 4 * (s / 4) + 2 * lane + s % 2, pct);
        if (pct < least)
          least = pct;
      end
    end
    model.route = 1;
    configure(DEFAULT_ENABLE, DEFAULT_TAIL, DEFAULT_ADMIT);
    check_counts("one slice");
    $display("FIGURE gather_one_slice_min_pct %0.1f", least);

    lane_spacing();
    start_on_end_link();
    two_slices_one_port();
    shared_slice_turns();
    model.resync();
    check_counts("gather cases");
  endtask

  // Eight 512-byte packets stored in one slice and gathered by one port,
  // two in flight. The rate counts from the first beat to the last.
  task automatic one_slice_run(int slice, int port, output real pct);
    pb_packet p[$];
    int count;
    for (int i = 0; i < 8; i++)
      send_packet(slice, 512);
    wait_quiet("one slice store");
    p = model.stored;
    model.stored.delete();
    beat_cycles[port].delete();
    record_beats[port] = 1;
    foreach (p[i])
      gather_now(port, p[i], 1, -1);
    wait_quiet("one slice gather");
    record_beats[port] = 0;
    count = beat_cycles[port].size();
    pct = 100.0 * count / (beat_cycles[port][count - 1] - beat_cycles[port][0] + 1);
    $display("slice %0d to port %0d: %0.1f%%", slice, port, pct);
    if (pct < 95.0)
      fail($sformatf("port %0d alone streamed %0.1f%% from packets held in slice %0d", port, pct, slice));
  endtask

  // Bursts of 64-byte packets for one cluster must be taken at one beat per
  // cycle, while that cluster's reads wait for the burst to end.
  task automatic run_single();
    real pct;
    real least = 100.0;
    limit_cycles = 160000;
    foreach (gather_on[c])
      gather_on[c] = 0;
    write_window_start();
    for (int i = 0; i < 200; i++)
      send_packet(7, 64);
    wait_quiet("burst for cluster 7");
    pct = write_window_stop();
    least = pct;
    check_counts("burst for cluster 7");
    drain("burst for cluster 7");

    // Header reads queue up behind the writes of their own slice. In the
    // second half of each burst a write is left out now and then, so that
    // one read leaves and the next joins the queue behind the other.
    gathers(1);
    for (int c = 0; c < N; c++) begin
      header_pct = c == 0 ? 50 : 100;
      write_window_start();
      for (int i = 0; i < (c == 0 ? 200 : 100); i++)
        send_packet(c, 64);
      while (!ingress_idle())
        @(posedge clk);
      pct = write_window_stop();
      if (pct < least)
        least = pct;
      for (int i = 0; i < 60; i++)
        send_packet(c, 64, i % 3 == 2);
      drain($sformatf("burst for cluster %0d", c));
    end
    header_pct = 0;
    $display("FIGURE write_single_pct %0.1f", least);
    if (least < 100.0)
      fail($sformatf("single-cluster bursts written at %0.1f%% of cycles", least));

    fill_to_brim();
    free_one_at_a_time();
    free_in_patterns();
    stall_in_packet();

    // everything back
    for (int c = 0; c < N; c++)
      for (int i = 0; i < SLICE_CHUNKS; i++)
        release_chunk(c, i);
    wait_quiet("buffer emptied");
    model.route = 1;
    configure(DEFAULT_ENABLE, DEFAULT_TAIL, DEFAULT_ADMIT);
    model.resync();
    check_counts("buffer emptied");
  endtask

  // CHUNK ALLOCATION
  // A single-chunk packet names its chunk by its head, so these phases keep
  // each slice's packets by chunk index and free chosen chunks.
  localparam int SLICE_CHUNKS = pb_pkg::CHUNKS;

  pb_packet holder[N][SLICE_CHUNKS];

  function automatic void collect();
    foreach (model.stored[i]) begin
      pb_packet p = model.stored[i];
      holder[p.head[10:8]][p.head[7:0]] = p;
    end
    model.stored.delete();
  endfunction

  task automatic release_chunk(int slice, int index);
    if (holder[slice][index] == null)
      return;
    gather_now(slice, holder[slice][index], 1, -1);
    holder[slice][index] = null;
  endtask

  // Refill every slice with as many packets as it was given back.
  task automatic refill(int count[N], string what);
    int most = 0;
    wait_quiet(what, 20000, 2);
    for (int c = 0; c < N; c++)
      if (count[c] > most)
        most = count[c];
    for (int k = 0; k < most; k++)
      for (int c = 0; c < N; c++)
        if (k < count[c])
          send_packet(c, ingress_rng.range(1, 64));
    wait_quiet(what, 20000, 2);
    collect();
  endtask

  // Every slice is filled from empty to its last chunk, and one more packet
  // for each cluster is dropped.
  task automatic fill_to_brim();
    gathers(0);
    model.route = 0;
    configure(DEFAULT_ENABLE, DEFAULT_TAIL, 1);
    for (int k = 0; k <= SLICE_CHUNKS; k++)
      for (int c = 0; c < N; c++)
        send_packet(c, ingress_rng.range(1, 64));
    wait_quiet("buffer full");
    collect();
    check_counts("buffer full");
  endtask

  // With every slice full, each freed chunk is the only free one of its
  // slice until the next packet takes it. Every chunk index gets its turn.
  task automatic free_one_at_a_time();
    int order[SLICE_CHUNKS];
    int count[N];
    foreach (order[i])
      order[i] = i;
    for (int i = SLICE_CHUNKS - 1; i > 0; i--) begin
      int j = ingress_rng.below(i + 1);
      int t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    for (int batch = 0; batch < SLICE_CHUNKS / 16; batch++) begin
      for (int c = 0; c < N; c++) begin
        count[c] = 0;
        for (int i = 0; i < 16; i++) begin
          count[c] += holder[c][order[(16 * batch + i + 32 * c) % SLICE_CHUNKS]] != null;
          release_chunk(c, order[(16 * batch + i + 32 * c) % SLICE_CHUNKS]);
        end
      end
      refill(count, "single frees");
    end
    check_counts("single frees");
  endtask

  // Sixteen free chunks per slice first, so that later frees gather before
  // the next packets take them. Each pattern then frees every chunk whose
  // index is r modulo a power of two, or one pair 129 apart.
  task automatic free_in_patterns();
    int count[N];
    for (int c = 0; c < N; c++) begin
      count[c] = 0;
      for (int i = 0; i < 16; i++)
        release_chunk(c, 16 * i + c);
    end
    wait_quiet("sixteen free", 20000, 2);
    for (int gap = 2; gap <= 256; gap *= 2) begin
      for (int r = 0; r < (gap == 256 ? 127 : gap); r++) begin
        for (int c = 0; c < N; c++) begin
          count[c] = 0;
          for (int i = r; i < SLICE_CHUNKS; i += gap == 256 ? 129 : gap) begin
            count[c] += holder[c][i] != null;
            release_chunk(c, i);
          end
        end
        refill(count, $sformatf("free pattern %0d modulo %0d", r, gap));
      end
    end
    check_counts("free patterns");
  endtask

  // A packet larger than the free chunks stops ingress inside it until
  // gathers free more.
  task automatic stall_in_packet();
    int count[N] = '{default: 16};
    longint taken_before;
    refill(count, "full again");
    release_chunk(2, 7);
    release_chunk(2, 77);
    release_chunk(2, 177);
    wait_quiet("three chunks free", 20000, 2);
    taken_before = accepted;
    send_packet(2, 640);
    wait_cycles(300);
    if (accepted - taken_before >= 10)
      fail($sformatf("a 10-chunk packet was taken whole with 3 chunks free"));
    for (int i = 0; i < 8; i++)
      release_chunk(5, 30 * i);
    wait_quiet("packet completed");
    collect();
  endtask

  // FRAMING
  task automatic run_framing();
    limit_cycles = 60000;
    gathers(1);
    header_pct = 30;

    // well-formed
    send_packet(0, 1);
    send_packet(1, 64);
    send_packet(2, 65);
    send_packet(3, 1000);

    // SOP inside an open packet
    send_beat(1, 0, 64, 4);
    send_beat(0, 0, 64, 0);
    send_packet(5, 200);
    send_beat(1, 0, 64, 6);
    send_packet(6, 64);

    // EOP with a byte count of 0 or above 64
    send_beat(1, 1, 0, 7);
    send_beat(1, 0, 64, 0);
    send_beat(0, 1, 100, 0);
    send_beat(1, 0, 64, 1);
    send_beat(0, 1, 127, 1);
    send_beat(1, 1, 65, 2);

    // non-EOP beats of other than 64 bytes, the rest of each packet discarded
    send_beat(1, 0, 10, 3);
    send_beat(0, 1, 20, 3);
    send_beat(1, 0, 64, 4);
    send_beat(0, 0, 0, 4);
    send_beat(0, 0, 64, 4);
    send_beat(0, 1, 5, 4);
    send_beat(1, 0, 100, 5);
    send_beat(0, 1, 64, 5);

    // beats outside any packet
    send_beat(0, 0, 64, 2);
    send_beat(0, 1, 7, 2);
    wait_quiet("short framing cases");
    check_counts("short framing cases");

    // the longest packets
    send_packet(2, 16383);
    send_packet(3, 16384);
    for (int k = 0; k < 256; k++)
      send_beat(k == 0, 0, 64, 4);
    send_beat(0, 1, 64, 4);
    for (int k = 0; k < 255; k++)
      send_beat(k == 0, 0, 64, 5);
    send_beat(0, 1, 0, 5);
    for (int k = 0; k < 255; k++)
      send_beat(k == 0, 0, 64, 6);
    send_beat(0, 1, 63, 6);
    for (int k = 0; k < 255; k++)
      send_beat(k == 0, 0, 64, 7);
    send_beat(0, 1, 100, 7);
    wait_quiet("long framing cases");
    check_counts("long framing cases");

    // errors inside a dropped packet are not counted
    configure(8'hBF, DEFAULT_TAIL, DEFAULT_ADMIT);
    send_beat(1, 1, 0, 6);
    send_beat(1, 0, 64, 6);
    send_beat(1, 1, 64, 1);
    send_beat(1, 0, 64, 6);
    send_beat(0, 0, 64, 6);
    send_beat(0, 0, 3, 6);
    send_beat(0, 1, 64, 6);
    send_beat(1, 0, 64, 6);
    send_beat(1, 0, 64, 0);
    send_beat(0, 1, 9, 0);
    wait_quiet("dropped framing cases");
    check_counts("dropped framing cases");
    configure(DEFAULT_ENABLE, DEFAULT_TAIL, DEFAULT_ADMIT);
    drain("framing");
  endtask

  // ADMISSION
  task automatic move_to_gather(int from, int port, int count, bit free);
    for (int i = 0; i < count && model.inbox[from].size() > 0; i++) begin
      gather_t g;
      g.packet = model.inbox[from].pop_front();
      g.free = free;
      g.tag = -1;
      g.unchecked = 0;
      directed[port].push_back(g);
    end
  endtask

  task automatic run_admission();
    int done[N];
    real pct;
    limit_cycles = 80000;

    // head slice disabled
    gathers(0);
    configure(8'hDF, DEFAULT_TAIL, DEFAULT_ADMIT);
    send_packet(5, 64);
    send_packet(4, 600);
    send_packet(5, 1);
    send_packet(3, 900);
    send_packet(6, 2000);
    wait_quiet("head slice disabled");
    check_counts("head slice disabled");
    drain("head slice disabled");

    // slices disabled while a packet is open
    configure(DEFAULT_ENABLE, DEFAULT_TAIL, DEFAULT_ADMIT);
    gathers(0);
    for (int k = 0; k < 20; k++)
      send_beat(k == 0, 0, 64, 0);
    while (!ingress_idle())
      @(posedge clk);
    ahb_write(REG_ENABLE, 8'h0F);
    poll_status("ENABLE mid-packet");
    model.set_config(8'h0F, DEFAULT_TAIL, DEFAULT_ADMIT);
    for (int k = 0; k < 20; k++)
      send_beat(0, k == 19, 64, 0);
    send_packet(6, 64);
    send_packet(1, 500);
    send_packet(3, 64);
    wait_quiet("slices disabled mid-packet");
    check_counts("slices disabled mid-packet");
    header_pct = 100;
    drain("reads of disabled slices");
    header_pct = 0;

    // head slice full
    gathers(0);
    configure(8'h08, DEFAULT_TAIL, 1);
    for (int i = 0; i < 256; i++)
      send_packet(3, ingress_rng.range(1, 64));
    send_packet(3, 64);
    wait_quiet("slice 3 filled");
    check_counts("slice 3 filled");
    configure(DEFAULT_ENABLE, DEFAULT_TAIL, DEFAULT_ADMIT);
    send_packet(3, 64);
    send_packet(2, 250);
    wait_quiet("slice 3 full");
    check_counts("slice 3 full");
    move_to_gather(3, 3, 5, 1);
    wait_quiet("slice 3 with 5 free");
    send_packet(3, 64);
    send_packet(2, 250);
    send_packet(1, 640);
    wait_quiet("slice 3 with 5 free");
    check_counts("slice 3 with 5 free");
    drain("slice 3 full");

    // enabled free total below ADMIT_THRESHOLD
    gathers(0);
    configure(8'h03, DEFAULT_TAIL, 500);
    for (int i = 0; i < 16; i++)
      send_packet(i % 2, 64);
    send_packet(0, 16383);
    wait_quiet("enabled total below the threshold");
    check_counts("enabled total below the threshold");
    drain("enabled total below the threshold", 0);
    gathers(0);
    configure(8'h01, DEFAULT_TAIL, DEFAULT_ADMIT);
    send_packet(0, 64);
    send_packet(0, 16383);
    wait_quiet("one slice enabled");
    check_counts("one slice enabled");
    drain("one slice enabled", 0);

    // tail threshold and its fallback
    gathers(0);
    configure(8'h0F, 255, DEFAULT_ADMIT);
    send_packet(1, 64);
    send_packet(2, 64);
    send_packet(2, 64);
    send_packet(0, 320);
    send_packet(3, 1000);
    wait_quiet("tail threshold 255");
    check_counts("tail threshold 255");
    drain("tail threshold 255");
    configure(DEFAULT_ENABLE, DEFAULT_TAIL, DEFAULT_ADMIT);

    // credits stopped on port 3 at full ingress
    credit_stop[3] = 1;
    gathers(1);
    gen_lengths = LENGTHS_TINY;
    gen_cluster3_pct = 30;
    gen_distinct = 1;
    write_window_start();
    generate_on = 1;
    wait_cycles(2000);
    for (int c = 0; c < N; c++)
      done[c] = gathers_done[c];
    wait_cycles(1000);
    for (int c = 0; c < N; c++)
      if (c != 3 && gathers_done[c] == done[c])
        fail($sformatf("port %0d finished no gather while port 3 had no credit", c));
    generate_on = 0;
    pct = write_window_stop();
    $display("ingress with port 3 stopped: %0.1f%% of cycles", pct);
    if (pct < 99.0)
      fail($sformatf("ingress took beats in only %0.1f%% of cycles while port 3 had no credit", pct));
    while (!ingress_idle())
      @(posedge clk);
    wait_cycles(100);
    credit_stop[3] = 0;
    drain("port 3 stopped");
    if (model.drops == 0)
      fail("no packet was dropped while slice 3 was full");
    $display("drops while port 3 had no credit: %0d", model.drops);
  endtask

  // REGISTERS
  task automatic run_registers();
    ahb_t list[$];
    logic [31:0] reset_values[16] = '{'hFF, 16, 256, 0, 0, 0, 0, 0, 256, 256, 256, 256, 256, 256, 256, 256};
    logic [11:0] unmapped[6] = '{'h040, 'h044, 'h080, 'h100, 'h7FC, 'hFFC};
    logic [11:0] counters[12];
    limit_cycles = 100000;

    // reset values and unmapped reads
    for (int i = 0; i < 16; i++)
      list.push_back(rd(12'(4 * i)));
    foreach (unmapped[i])
      list.push_back(rd(unmapped[i]));
    ahb_run(list);
    for (int i = 0; i < 16; i++)
      if (ahb_rdata[i] !== reset_values[i])
        fail($sformatf("register 0x%03h resets to 0x%0h, expected 0x%0h", 4 * i, ahb_rdata[i], reset_values[i]));
    foreach (unmapped[i])
      if (ahb_rdata[16 + i] !== 32'd0)
        fail($sformatf("unmapped 0x%03h reads 0x%0h", unmapped[i], ahb_rdata[16 + i]));

    // all ones, STATUS right after each write
    list.delete();
    list.push_back(wr(REG_ENABLE, '1));
    list.push_back(rd(REG_STATUS));
    list.push_back(wr(REG_TAIL, '1));
    list.push_back(rd(REG_STATUS));
    list.push_back(wr(REG_ADMIT, '1));
    list.push_back(rd(REG_STATUS));
    list.push_back(rd(REG_ENABLE));
    list.push_back(rd(REG_TAIL));
    list.push_back(rd(REG_ADMIT));
    ahb_run(list);
    if (ahb_rdata[1] !== 1 || ahb_rdata[3] !== 1 || ahb_rdata[5] !== 1)
      fail($sformatf("STATUS right after writes reads %0d, %0d, %0d", ahb_rdata[1], ahb_rdata[3], ahb_rdata[5]));
    if (ahb_rdata[6] !== 'hFF || ahb_rdata[7] !== 'h1FF || ahb_rdata[8] !== 'hFFF)
      fail($sformatf("settings written with ones read 0x%0h, 0x%0h, 0x%0h", ahb_rdata[6], ahb_rdata[7], ahb_rdata[8]));
    poll_status("ones");

    // random values
    for (int i = 0; i < 6; i++) begin
      logic [31:0] values[3];
      foreach (values[j])
        values[j] = test_rng.next();
      list.delete();
      list.push_back(wr(REG_ENABLE, values[0]));
      list.push_back(wr(REG_TAIL, values[1]));
      list.push_back(wr(REG_ADMIT, values[2]));
      list.push_back(rd(REG_ENABLE));
      list.push_back(rd(REG_TAIL));
      list.push_back(rd(REG_ADMIT));
      ahb_run(list);
      if (ahb_rdata[3] !== (values[0] & 'hFF) || ahb_rdata[4] !== (values[1] & 'h1FF) || ahb_rdata[5] !== (values[2] & 'hFFF))
        fail("settings read back wrong");
      poll_status("random settings");
    end
    configure(DEFAULT_ENABLE, DEFAULT_TAIL, DEFAULT_ADMIT);

    // read-only and unmapped writes are ignored, STATUS stays 0
    list.delete();
    for (int a = 'h00C; a <= 'h03C; a += 4)
      list.push_back(wr(12'(a), '1));
    foreach (unmapped[i])
      list.push_back(wr(unmapped[i], '1));
    for (int a = 'h00C; a <= 'h03C; a += 4)
      list.push_back(rd(12'(a)));
    foreach (unmapped[i])
      list.push_back(rd(unmapped[i]));
    ahb_run(list);
    for (int i = 0; i < 13; i++)
      if (ahb_rdata[19 + i] !== reset_values[3 + i])
        fail($sformatf("read-only 0x%03h reads 0x%0h after a write", 'h00C + 4 * i, ahb_rdata[19 + i]));
    foreach (unmapped[i])
      if (ahb_rdata[32 + i] !== 0)
        fail($sformatf("unmapped 0x%03h reads 0x%0h after a write", unmapped[i], ahb_rdata[32 + i]));

    // sizes other than a word get the two-cycle ERROR response
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      list.delete();
      list.push_back(wr(REG_ENABLE, 'h01, 3'(size)));
      ahb_run(list);
      if (ahb_waits[0] != 1 || !ahb_wait_error[0] || !ahb_error[0])
        fail($sformatf("write of size %0d: %0d wait states, response %0d then %0d", size, ahb_waits[0],
                       ahb_wait_error[0], ahb_error[0]));
      list.delete();
      list.push_back(rd(REG_ENABLE));
      list[0].size = 3'(size);
      ahb_run(list);
      if (ahb_waits[0] != 1 || !ahb_wait_error[0] || !ahb_error[0])
        fail($sformatf("read of size %0d: %0d wait states, response %0d then %0d", size, ahb_waits[0],
                       ahb_wait_error[0], ahb_error[0]));
    end
    ahb_expect(REG_STATUS, 0, "after ERROR writes");
    ahb_expect(REG_ENABLE, 'hFF, "after ERROR writes");

    // idle, busy, unselected and stalled cycles change nothing
    ahb_ignored(1, 2'b00, REG_ENABLE, 'h02, 0);
    ahb_ignored(1, 2'b01, REG_ENABLE, 'h03, 0);
    ahb_ignored(0, 2'b10, REG_ENABLE, 'h04, 0);
    ahb_ignored(1, 2'b10, REG_ENABLE, 'h05, 1);
    ahb_expect(REG_ENABLE, 'hFF, "after ignored cycles");
    ahb_expect(REG_STATUS, 0, "after ignored cycles");

    // counters and free counts follow traffic
    gathers(0);
    send_beat(0, 1, 64, 0);
    send_beat(1, 1, 0, 2);
    send_packet(4, 200);
    wait_quiet("counters");
    check_counts("counters");
    configure(8'hEF, DEFAULT_TAIL, DEFAULT_ADMIT);
    send_packet(4, 64);
    wait_quiet("counters");
    check_counts("counters");
    drain("counters");

    // settings in force after STATUS falls
    configure(8'h7E, 255, 1000);
    probe("written settings");
    configure(DEFAULT_ENABLE, DEFAULT_TAIL, DEFAULT_ADMIT);
    probe("default settings");

    drops_limit();
  endtask

  // Single-beat packets for a disabled slice are dropped at one a cycle, so
  // DROPS reaches its limit in about 62 us.
  task automatic drops_limit();
    int count = DROPS_LIMIT - 1 - model.drops;
    longint from;

    // one below the limit
    configure(8'hDF, DEFAULT_TAIL, DEFAULT_ADMIT);
    gathers(1);
    for (int i = 0; i < count; i++)
      send_beat(1, 1, 1, 5);
    from = cycle;
    while (!ingress_idle())
      @(posedge clk);
    $display("%0d drops in %0d cycles", count, cycle - from);
    wait_quiet("DROPS below its limit");
    check_counts("DROPS below its limit");
    ahb_expect(REG_DROPS, 32'hFFFE, "DROPS below its limit");

    // The first drop of this burst reaches the limit and the rest follow in
    // the next cycles. The burst must be taken back to back, or a count that
    // saturates a cycle late would go unseen.
    write_window_start();
    for (int i = 0; i < 8; i++)
      send_beat(1, 1, 1, 5);
    wait_quiet("DROPS at its limit");
    void'(write_window_stop());
    if (write_count != 8 || write_last - write_first != 7)
      fail($sformatf("burst across the DROPS limit took %0d beats in %0d cycles", write_count,
                     write_last - write_first + 1));
    check_counts("DROPS at its limit");
    ahb_expect(REG_DROPS, 32'hFFFF, "DROPS at its limit");

    // past it, with other traffic and counters moving
    send_packet(2, 200);
    for (int i = 0; i < 300; i++)
      send_beat(1, 1, 1, 5);
    send_beat(0, 1, 7, 2);
    send_beat(1, 0, 64, 3);
    send_beat(0, 1, 0, 3);
    drain("DROPS past its limit");
    ahb_expect(REG_DROPS, 32'hFFFF, "DROPS past its limit");

    // cleared by rst_n alone
    core_reset(8);
    wait_ports("DROPS cleared");
    check_counts("DROPS cleared");
    configure(DEFAULT_ENABLE, DEFAULT_TAIL, DEFAULT_ADMIT);
  endtask

  // RESETS
  task automatic run_reset_core();
    int done[N];
    limit_cycles = 60000;
    header_pct = 30;
    gen_lengths = LENGTHS_MIXED;
    gen_gap_pct = 20;
    for (int round = 0; round < 3; round++) begin
      // port 2 idle, port 5 in the middle of a long packet
      gen_clusters = 8'hFB;
      gather_on[2] = 0;
      credit_pct[5] = 10;
      send_packet(5, 4000);
      generate_on = 1;
      while (beats[5] < 40 || agent_idle[5])
        @(posedge clk);
      wait_cycles(test_rng.below(20));
      first_access = 1;
      fork
        check_ports_return($sformatf("core reset %0d", round));
      join_none
      core_reset(8);
      wait_ports("core reset");
      first_access = 0;
      credit_pct[5] = 100;
      gen_clusters = 8'hFF;
      gather_on[2] = 1;
      for (int c = 0; c < N; c++)
        done[c] = gathers_done[c];
      send_packet(2, 700);
      send_packet(5, 1500);
      wait_cycles(1500);
      if (gathers_done[2] == done[2] || gathers_done[5] == done[5])
        fail("port 2 or port 5 did not resume after the core reset");
      generate_on = 0;
      drain($sformatf("core reset %0d", round));
    end

    credit_after_reset();
  endtask

  // Asserts hresetn and makes an access in the first cycle after it ends
  // at the latest (the fourth hclk edge).
  task automatic ahb_reset_and_read(string what);
    ahb_t list[$];
    ahb_reset(4);
    repeat (4) @(posedge hclk);
    list.push_back(rd(REG_ENABLE));
    list.push_back(rd(REG_TAIL));
    list.push_back(rd(REG_ADMIT));
    ahb_run(list, 0);
    if (ahb_rdata[0] !== DEFAULT_ENABLE || ahb_rdata[1] !== DEFAULT_TAIL || ahb_rdata[2] !== DEFAULT_ADMIT)
      fail($sformatf("%s: first read after hresetn gives 0x%0h, %0d, %0d", what, ahb_rdata[0], ahb_rdata[1],
                     ahb_rdata[2]));
  endtask

  task automatic run_reset_ahb();
    limit_cycles = 60000;
    header_pct = 20;
    gen_lengths = LENGTHS_MIXED;
    gen_gap_pct = 30;
    gen_bad_pct = 5;
    gathers(1);
    for (int writes = 1; writes <= 2; writes++) begin
      generate_on = 1;
      wait_cycles(300);
      model.lose_config();
      ahb_write(REG_ENABLE, 'h3C);
      if (writes == 2)
        ahb_write(REG_TAIL, 200);
      repeat (test_rng.below(4)) @(posedge hclk);
      ahb_reset_and_read($sformatf("%0d writes", writes));
      poll_status("after hresetn");
      model.set_config(DEFAULT_ENABLE, DEFAULT_TAIL, DEFAULT_ADMIT);
      wait_cycles(300);
      generate_on = 0;
      drain($sformatf("%0d writes then hresetn", writes));
      probe($sformatf("%0d writes then hresetn", writes));
    end

    // a write while hresetn is low is not taken
    fork
      ahb_reset(8);
      begin
        repeat (6) @(posedge hclk);
        ahb_write(REG_ENABLE, 'h01);
      end
    join
    repeat (5) @(posedge hclk);
    ahb_expect(REG_ENABLE, DEFAULT_ENABLE, "write during hresetn");
    poll_status("after hresetn");

    // the settings path still works after it
    configure(8'h0F, DEFAULT_TAIL, DEFAULT_ADMIT);
    probe("written after hresetn");
    ahb_reset_and_read("no write");
    poll_status("after hresetn");
    model.set_config(DEFAULT_ENABLE, DEFAULT_TAIL, DEFAULT_ADMIT);
    probe("defaults after hresetn");
    long_ahb_reset();
    check_counts("end");
  endtask

  // DISCARDS counted by the clk edge at or before a time.
  function automatic int discards_at(realtime t);
    int count = discard_counts[0];
    foreach (discard_times[i])
      if (discard_times[i] <= t)
        count = discard_counts[i];
    return count;
  endfunction

  // DISCARDS rises by one a cycle through an hresetn well above its minimum
  // length, and STATUS and DISCARDS are read back to back from the fifth
  // hclk edge after it. From the first read of DISCARDS off its reset value,
  // and from STATUS falling, every read must come from a fresh snapshot.
  task automatic long_ahb_reset();
    ahb_t list[$];
    realtime refresh_ns = 64 * period_ns + 8 * hclk_ns;
    bit fallen = 0;
    bit moved = 0;
    int pairs = 24;
    discard_times.delete();
    discard_counts.delete();
    discard_log = 1;
    for (int i = 0; i < 480; i++)
      send_beat(0, 0, 64, ingress_rng.below(N));
    wait_cycles(100);
    ahb_reset(40);
    repeat (4) @(posedge hclk);
    for (int i = 0; i < pairs; i++) begin
      list.push_back(rd(REG_STATUS));
      list.push_back(rd(REG_DISCARDS));
    end
    ahb_run(list, 0);
    if (ingress_idle())
      fail("long hresetn: the discarded beats ended before the last read");
    for (int i = 0; i < pairs; i++) begin
      logic [31:0] status = ahb_rdata[2 * i];
      logic [31:0] count = ahb_rdata[2 * i + 1];
      realtime taken = ahb_times[2 * i + 1];
      int least = discards_at(taken - refresh_ns) % 65536;
      int most = discards_at(taken + hclk_ns) % 65536;
      if (status === 32'd0)
        fallen = 1;
      else if (status !== 32'd1)
        fail($sformatf("long hresetn: STATUS reads 0x%08h", status));
      note($sformatf("long hresetn: read %0d, STATUS %0d, DISCARDS %0d, fresh %0d to %0d", i, status, count, least, most));
      if (count !== 32'd0)
        moved = 1;
      if ((moved || fallen) && (count < least || count > most))
        fail($sformatf("long hresetn: DISCARDS reads %0d in read %0d (STATUS %0d), a snapshot older than 64 clk plus 8 hclk cycles (fresh %0d to %0d)",
                       count, i, status, least, most));
    end
    if (!fallen)
      fail($sformatf("long hresetn: STATUS still 1 after %0d reads", pairs));
    while (!ingress_idle())
      @(posedge clk);
    discard_log = 0;
    wait_quiet("long hresetn");
    check_counts("long hresetn");
  endtask

  // Settings used by the sweeps, each different from the one before.
  // Even steps write ENABLE alone, odd steps ENABLE and a threshold.
  task automatic sweep_write(int step, inout bit [7:0] enable, inout int tail, inout int admit);
    ahb_t list[$];
    enable = step % 4 < 2 ? 8'h7E : 8'hE7;
    list.push_back(wr(REG_ENABLE, enable));
    if (step % 4 == 1) begin
      tail = tail == 255 ? DEFAULT_TAIL : 255;
      list.push_back(wr(REG_TAIL, tail));
    end
    if (step % 4 == 3) begin
      admit = admit == DEFAULT_ADMIT ? 1533 : DEFAULT_ADMIT;
      list.push_back(wr(REG_ADMIT, admit));
    end
    ahb_run(list);
  endtask

  task automatic run_reset_both();
    bit [7:0] enable = DEFAULT_ENABLE;
    int tail = DEFAULT_TAIL;
    int admit = DEFAULT_ADMIT;
    limit_cycles = 80000;
    gathers(0);

    // rst_n alone, started in each clk cycle after a write
    for (int step = 0; step < 16; step++) begin
      model.lose_config();
      sweep_write(step, enable, tail, admit);
      repeat (step) @(posedge clk);
      core_reset(8);
      wait_ports("core reset after a write");
      poll_status("core reset after a write");
      expect_config(enable, tail, admit, "core reset after a write");
      model.set_config(enable, tail, admit);
      probe($sformatf("core reset %0d cycles after a write", step));
    end
    configure(DEFAULT_ENABLE, DEFAULT_TAIL, DEFAULT_ADMIT);

    // hresetn alone, started in each hclk cycle after a write
    for (int step = 0; step < 8; step++) begin
      tail = DEFAULT_TAIL;
      admit = DEFAULT_ADMIT;
      model.lose_config();
      sweep_write(step, enable, tail, admit);
      repeat (step) @(posedge hclk);
      ahb_reset(4);
      repeat (5) @(posedge hclk);
      poll_status("AHB reset after a write");
      expect_config(DEFAULT_ENABLE, DEFAULT_TAIL, DEFAULT_ADMIT, "AHB reset after a write");
      model.set_config(DEFAULT_ENABLE, DEFAULT_TAIL, DEFAULT_ADMIT);
      model.resync();
      probe($sformatf("AHB reset %0d cycles after a write", step));
    end

    // both, started together in each hclk cycle after a write
    for (int step = 0; step < 8; step++) begin
      tail = DEFAULT_TAIL;
      admit = DEFAULT_ADMIT;
      model.lose_config();
      sweep_write(step, enable, tail, admit);
      repeat (step) @(posedge hclk);
      #(0.13 * step);
      fork
        core_reset(8);
        ahb_reset(4);
      join
      wait_ports("both resets after a write");
      poll_status("both resets after a write");
      expect_config(DEFAULT_ENABLE, DEFAULT_TAIL, DEFAULT_ADMIT, "both resets after a write");
      model.set_config(DEFAULT_ENABLE, DEFAULT_TAIL, DEFAULT_ADMIT);
      probe($sformatf("both resets %0d cycles after a write", step));
    end

    // both in mid-traffic, with an access on each port as soon as it is ready
    header_pct = 30;
    gen_lengths = LENGTHS_MIXED;
    gathers(1);
    generate_on = 1;
    wait_cycles(800 + test_rng.below(200));
    first_access = 1;
    fork
      core_reset(8);
      ahb_reset_and_read("both in traffic");
    join
    wait_ports("both in traffic");
    first_access = 0;
    poll_status("both in traffic");
    wait_cycles(1000);
    generate_on = 0;
    drain("both in traffic");

    // the core waits for its settings while the AHB side is still in reset
    fork
      core_reset(8);
      begin
        @(posedge hclk);
        hresetn = 0;
        repeat (40) @(posedge hclk);
        #0.7;
        hresetn = 1;
      end
      begin
        @(posedge rst_n);
        while (hresetn !== 1'b1) begin
          @(posedge clk);
          if (in_ready !== 1'b0)
            fail("in_ready high while the AHB side is in reset and the core has no settings");
          for (int c = 0; c < N; c++)
            if (hdr_req_ready[c] !== 1'b0 || gth_req_ready[c] !== 1'b0)
              fail($sformatf("port %0d ready while the core has no settings", c));
        end
      end
    join
    wait_ports("core waiting for settings");
    poll_status("core waiting for settings");
    probe("after a long AHB reset");
    check_counts("end");
  endtask

  // DIRECTED CASES
  task automatic gather_now(int port, pb_packet p, bit free, int tag, bit unchecked = 0);
    gather_t g;
    g.packet = p;
    g.free = free;
    g.tag = tag;
    g.unchecked = unchecked;
    directed[port].push_back(g);
  endtask

  task automatic run_directed();
    pb_packet p[$];
    pb_packet filler[$];
    pb_packet reused;
    int heads[$];
    longint taken_before;
    int expected_beats;
    limit_cycles = 60000;
    gathers(0);
    model.route = 0;

    // three ports request chunks of one slice at once
    configure(8'h20, DEFAULT_TAIL, 1);
    send_packet(5, 700);
    send_packet(5, 520);
    send_packet(5, 333);
    wait_quiet("three ports on slice 5");
    p = model.stored;
    model.stored.delete();
    mid_cycle();
    gather_now(1, p[0], 0, 0);
    gather_now(2, p[1], 0, 0);
    gather_now(3, p[2], 0, 0);
    wait_quiet("three ports on slice 5");
    mid_cycle();
    for (int port = 0; port < N; port++) begin
      gather_now(port, p[port % 3], 0, 0);
      gather_now(port, p[(port + 1) % 3], 0, 1);
    end
    wait_quiet("eight ports on slice 5");

    // three requests on one tag wait and start in order
    gather_now(3, p[2], 0, 1);
    gather_now(3, p[0], 0, 1);
    gather_now(3, p[1], 0, 1);
    gather_now(3, p[2], 0, 0);
    wait_quiet("three requests on one tag");

    // two gathers of one packet, then the freeing one after both have ended
    gather_now(6, p[0], 0, 1);
    gather_now(0, p[0], 0, 0);
    gather_now(0, p[1], 0, 1);
    wait_quiet("two gathers of one packet");
    gather_now(7, p[0], 1, 0);
    gather_now(4, p[1], 1, 1);
    gather_now(2, p[2], 1, 0);
    wait_quiet("freeing gathers");
    configure(DEFAULT_ENABLE, DEFAULT_TAIL, DEFAULT_ADMIT);
    check_counts("gathers on one slice");

    // a second freeing gather before reuse frees nothing and is counted
    send_packet(1, 64);
    send_packet(2, 200);
    wait_quiet("double free");
    p = model.stored;
    model.stored.delete();
    gather_now(1, p[0], 1, 0);
    gather_now(2, p[1], 1, 1);
    wait_quiet("double free");
    gather_now(1, p[0], 1, 1, 1);
    gather_now(4, p[1], 1, 0, 1);
    wait_quiet("double free");
    check_counts("double free");

    // write, free, rewrite and read the same chunks
    configure(8'h10, DEFAULT_TAIL, 1);
    for (int i = 0; i < 254; i++)
      send_packet(4, ingress_rng.range(1, 64));
    send_packet(4, 128);
    wait_quiet("slice 4 filled");
    filler = model.stored;
    model.stored.delete();
    reused = filler.pop_back();
    check_counts("slice 4 filled");
    gather_now(4, reused, 1, 0);
    wait_quiet("slice 4 with two free");
    model.route = 1;
    header_pct = 100;
    plain_pct = 100;
    gather_on[4] = 1;
    send_packet(4, 100);
    wait_quiet("rewritten chunks");
    header_pct = 0;
    plain_pct = 0;
    gather_on[4] = 0;
    model.route = 0;
    check_counts("rewritten chunks");

    // a second freeing gather after reuse frees the new packet, undetected
    send_packet(4, 64);
    send_packet(4, 64);
    wait_quiet("slice 4 full again");
    p = model.stored;
    model.stored.delete();
    gather_now(4, p[0], 1, 0);
    wait_quiet("one chunk free");
    send_packet(4, 64);
    wait_quiet("chunk reused");
    reused = model.stored.pop_front();
    if (reused.head != p[0].head)
      fail($sformatf("the only free chunk 0x%03h was not used, head is 0x%03h", p[0].head, reused.head));
    gather_now(5, reused, 1, 1);
    wait_quiet("second free after reuse");
    check_counts("second free after reuse");

    // clean up
    filler.push_back(p[1]);
    foreach (filler[i])
      gather_now(i % N, filler[i], 1, -1);
    wait_quiet("clean up");
    configure(DEFAULT_ENABLE, DEFAULT_TAIL, DEFAULT_ADMIT);
    model.route = 1;
    model.resync();
    check_counts("directed");
    double_free_of_free_chunks();

    // Sixteen packets without a taken descriptor stop ingress at the next
    // SOP. That beat and the one behind it are still taken, because in_ready
    // falls a cycle late, and nothing is lost.
    queue_ready_pct = 0;
    gathers(1);
    taken_before = accepted;
    expected_beats = 2;
    for (int i = 0; i < 40; i++) begin
      int length = ingress_rng.range(1, 300);
      send_packet(i % N, length);
      if (i < 16)
        expected_beats += (length + 63) / 64;
    end
    wait_cycles(300);
    if (accepted - taken_before != expected_beats)
      fail($sformatf("ingress took %0d beats with no descriptor taken, expected %0d", accepted - taken_before,
                     expected_beats));
    if (desc_valid !== 1'b1)
      fail("no descriptor offered while the queue manager waits");
    queue_ready_pct = 100;
    drain("descriptor queue full");

    giveback_wrap();
    three_ports_one_slice();
    grant_write_stall();
    model.resync();
    check_counts("gather cases");
  endtask

  // Every chunk of the buffer is written and freed, and every packet is then
  // freed a second time. Each chunk is free, whether or not its slice
  // already holds it ready for a next write, so the second frees must count
  // all of them and free none. The second frees cover every chunk, because
  // the chunks that a slice holds ready can be any of its free ones. The
  // refill that follows fills the buffer exactly, and what comes after it
  // must be dropped. Each port gathers two packets, to keep two in flight.
  task automatic double_free_of_free_chunks();
    pb_packet p[$];
    pb_packet refilled[$];
    model.route = 0;
    gathers(0);
    configure(DEFAULT_ENABLE, 0, 0);
    for (int i = 0; i < 2 * N; i++)
      send_packet(i % N, 8192);
    take_stored(p, "buffer written whole");
    foreach (p[i])
      gather_now(i % N, p[i], 1, -1);
    wait_quiet("buffer freed");

    // second frees
    foreach (p[i])
      gather_now(i % N, p[i], 1, -1, 1);
    wait_quiet("buffer freed again");
    check_counts("buffer freed again, a free of a free chunk is ignored and counted");

    // refill, the last two dropped
    for (int i = 0; i < 2 * N; i++)
      send_packet(i % N, 8192);
    send_packet(0, 640);
    send_packet(7, 640);
    take_stored(refilled, "buffer refilled");
    check_counts("buffer refilled after the second frees");
    foreach (refilled[i])
      gather_now(i % N, refilled[i], 1, -1);
    wait_quiet("refill gathered");
    configure(DEFAULT_ENABLE, DEFAULT_TAIL, DEFAULT_ADMIT);
    model.route = 1;
    model.resync();
  endtask

  // Ports that read one slice at once take turns at its chunks. Both ports
  // of each lane pair ask in every cycle, so a grant that favours one of a
  // pair shows as a slower rate on the other. Each port keeps its credit
  // count at 63, so that only the grant sets its rate.
  task automatic shared_slice_turns();
    pb_packet p[$];
    model.route = 0;
    gathers(0);
    configure(8'h01, DEFAULT_TAIL, 0);
    for (int i = 0; i < N; i++)
      send_packet(0, 1536);
    take_stored(p, "packets in slice 0");
    configure(DEFAULT_ENABLE, DEFAULT_TAIL, DEFAULT_ADMIT);
    for (int c = 0; c < N; c++) begin
      credit_more[c] = 63 - full_credit[c];
      full_credit[c] = 63;
    end
    shared_slice_round(p, 8'hFF, 6);
    shared_slice_round(p, 8'h0F, 4);
    foreach (p[i])
      gather_now(i, p[i], 1, -1);
    wait_quiet("packets in slice 0 freed");
    model.route = 1;
  endtask

  // The rates count from 40 cycles after the requests to the last beat of
  // the first port to finish, while every port still has gathers waiting.
  task automatic shared_slice_round(pb_packet p[$], bit [7:0] ports, int count);
    int start[N];
    int done[N];
    real rate[N];
    real mean = 0;
    longint from;
    bit finished = 0;
    string text = "";
    mid_cycle();
    for (int c = 0; c < N; c++) begin
      done[c] = gathers_done[c];
      if (ports[c])
        for (int k = 0; k < count; k++)
          gather_now(c, p[(c + k) % p.size()], 0, -1);
    end
    wait_cycles(40);
    from = cycle;
    for (int c = 0; c < N; c++)
      start[c] = beats[c];
    while (!finished) begin
      @(posedge clk);
      for (int c = 0; c < N; c++)
        finished |= ports[c] && gathers_done[c] - done[c] >= count;
    end
    for (int c = 0; c < N; c++)
      if (ports[c]) begin
        rate[c] = real'(beats[c] - start[c]) / (cycle - from);
        mean += rate[c] / $countones(ports);
        text = {text, $sformatf(" %0.3f", rate[c])};
      end
    $display("ports 0x%02h on slice 0, beats per cycle over %0d cycles:%s", ports, cycle - from, text);
    for (int c = 0; c < N; c++)
      if (ports[c] && (rate[c] < 0.9 * mean || rate[c] > 1.1 * mean))
        fail($sformatf("port %0d got %0.3f beats per cycle from slice 0 against a mean of %0.3f for ports 0x%02h: requests to one slice are granted in round-robin order",
                       c, rate[c], mean, ports));
    wait_quiet("ports sharing slice 0");
  endtask

  // GATHER PROTOCOL CASES
  task automatic record(int port, bit on);
    if (on) begin
      beat_cycles[port].delete();
      chunk_starts[port].delete();
      request_cycles[port].delete();
    end
    record_beats[port] = on;
  endtask

  function automatic longint chunk_cycle(int port, pb_packet p, int chunk);
    for (int i = 0; i < chunk_starts[port].size(); i++)
      if (chunk_starts[port][i].packet == p.id && chunk_starts[port][i].chunk == chunk)
        return chunk_starts[port][i].cycle;
    fail($sformatf("port %0d sent no chunk %0d of %s", port, chunk, p.name()));
    return 0;
  endfunction

  task automatic take_stored(output pb_packet p[$], input string what);
    wait_quiet(what);
    p = model.stored;
    model.stored.delete();
  endtask

  // Port 3 uses up its credits, so that its return queue fills with short
  // end chunks and full chunks and then wraps while the credits come back
  // one per cycle.
  task automatic giveback_wrap();
    int end_bytes[4] = '{0, 17, 33, 49};
    pb_packet p[$];
    pb_packet preload;
    int sent;
    int index;
    int held;
    model.route = 0;
    gathers(0);
    for (int round = 0; round < 4; round++) begin
      send_packet(3, 256);
      for (int i = 0; i < 4; i++) begin
        int bytes = round == 0 ? ingress_rng.range(1, 16) : end_bytes[round];
        send_packet(3, 64 * ingress_rng.below(3) + bytes);
        send_packet(3, 256);
      end
      take_stored(p, "give-back store");
      preload = p.pop_front();

      // credits held at 0
      credit_stop[3] = 1;
      sent = beats[3];
      gather_now(3, preload, 1, 0);
      foreach (p[i])
        gather_now(3, p[i], 1, i % 2);
      wait_cycles(300);
      if (beats[3] - sent != full_credit[3])
        fail($sformatf("port 3 sent %0d beats on %0d credits", beats[3] - sent, full_credit[3]));

      // credits back one per cycle
      record(3, 1);
      credit_stop[3] = 0;
      wait_quiet("give-back wrap");
      record(3, 0);

      // The queue held three whole chunks behind the one it stopped in, and
      // every beat up to the end of the third leaves back to back.
      index = 0;
      while (index < beat_cycles[3].size() && beat_cycles[3][index] != chunk_starts[3][2].cycle)
        index++;
      held = index + chunk_starts[3][2].beats;
      $display("give-back round %0d: %0d beats held in the return queue of port 3", round, held);
      for (int i = 1; i < held && i < beat_cycles[3].size(); i++)
        if (beat_cycles[3][i] != beat_cycles[3][i - 1] + 1)
          fail($sformatf("give-back round %0d: held beat %0d of port 3 left %0d cycles after the one before",
                         round, i, beat_cycles[3][i] - beat_cycles[3][i - 1]));
    end
    model.route = 1;
  endtask

  // Ports 0 and 1 read slice 5 with both tags, four requesters on lane 0,
  // while single-chunk writes to slice 5 take its macros. Each round starts
  // the writes at another cycle after the first request and spaces them
  // differently.
  task automatic grant_write_stall();
    pb_packet p[$];
    pb_packet written[$];
    int stalls = 0;
    model.route = 0;
    gathers(0);
    configure(8'h20, DEFAULT_TAIL, 1);
    for (int i = 0; i < 4; i++)
      send_packet(5, 64 * ingress_rng.range(4, 8));
    take_stored(p, "grant write stall store");
    for (int round = 0; round < 12; round++) begin
      mid_cycle();
      gather_now(0, p[0], 0, 0);
      gather_now(0, p[1], 0, 1);
      gather_now(1, p[2], 0, 0);
      gather_now(1, p[3], 0, 1);
      do
        @(posedge clk);
      while (!(gth_req_valid[0] && gth_req_ready[0]));
      repeat (round % 6) @(posedge clk);
      for (int i = 0; i < 16; i++)
        send_packet(5, ingress_rng.range(1, 64), i == 0 ? 0 : round % 4);
      while (!ingress_idle()) begin
        @(posedge clk);
        stalls += in_valid && !in_ready;
      end
      take_stored(written, "grant write stall");
      foreach (written[i])
        gather_now(6, written[i], 1, -1);
      wait_quiet("grant write stall frees");
    end
    if (stalls != 0)
      fail($sformatf("ingress waited %0d cycles for reads of slice 5", stalls));
    foreach (p[i])
      gather_now(i, p[i], 1, -1);
    wait_quiet("grant write stall");
    configure(DEFAULT_ENABLE, DEFAULT_TAIL, DEFAULT_ADMIT);
    model.route = 1;
  endtask

  // Ports 0, 1 and 4 share lane 0 of slice 5 and ask for its chunks together
  // or one and two cycles apart, so that the third request waits for room
  // in the lane.
  task automatic three_ports_one_slice();
    int ports[3] = '{0, 1, 4};
    pb_packet p[$];
    longint first[3];
    longint from;
    longint to;
    int count;
    real pct;
    model.route = 0;
    gathers(0);
    configure(8'h20, DEFAULT_TAIL, 1);
    for (int i = 0; i < 3; i++)
      send_packet(5, 512);
    take_stored(p, "three ports store");
    for (int spacing = 0; spacing < 3; spacing++) begin
      foreach (ports[i])
        record(ports[i], 1);
      mid_cycle();
      foreach (ports[i]) begin
        if (i > 0)
          repeat (spacing) mid_cycle();
        gather_now(ports[i], p[i], spacing == 2, 0);
        gather_now(ports[i], p[(i + 1) % 3], 0, 0);
      end
      wait_quiet("three ports on lane 0");
      count = 0;
      from = cycle;
      to = 0;
      foreach (ports[i]) begin
        record(ports[i], 0);
        first[i] = chunk_cycle(ports[i], p[i], 0);
        count += beat_cycles[ports[i]].size();
        if (beat_cycles[ports[i]][0] < from)
          from = beat_cycles[ports[i]][0];
        if (beat_cycles[ports[i]][$] > to)
          to = beat_cycles[ports[i]][$];
      end
      pct = 100.0 * count / (to - from + 1);
      $display("ports 0, 1 and 4 on lane 0 of slice 5, %0d cycles apart: %0.1f%%", spacing, pct);
      if (pct < 95.0)
        fail($sformatf("lane 0 of slice 5 carried %0.1f%% of a beat per cycle to ports 0, 1 and 4", pct));
      if (spacing > 0 && !(first[0] < first[1] && first[1] < first[2]))
        fail($sformatf("ports 0, 1 and 4 asked %0d cycles apart got their first chunks at %0d, %0d, %0d",
                       spacing, first[0], first[1], first[2]));
    end
    configure(DEFAULT_ENABLE, DEFAULT_TAIL, DEFAULT_ADMIT);
    model.route = 1;
  endtask

  // Ports 0 and 1 read chunks of 1 to 4 beats from slice 2, all on lane 0.
  // A read starts once the chunk before it sends its last beat, and never
  // sooner than two cycles after it. Each port gathers on tag 0 alone,
  // because with both tags a chunk can wait in the port's return queue
  // behind a chunk that was reserved before it but granted after it, and
  // the port then no longer shows the lane's spacing.
  task automatic lane_spacing();
    pb_packet p[$];
    chunk_start_t merged[$];
    bit exact[5] = '{default: 0};
    model.route = 0;
    gathers(0);
    configure(8'h04, DEFAULT_TAIL, 1);
    for (int i = 0; i < 32; i++)
      send_packet(2, 64 * ingress_rng.below(2) + 16 * (1 + i % 4) - ingress_rng.below(16));
    take_stored(p, "lane spacing store");
    record(0, 1);
    record(1, 1);
    mid_cycle();
    foreach (p[i])
      gather_now(i % 2, p[i], 1, 0);
    wait_quiet("lane spacing");
    record(0, 0);
    record(1, 0);

    // both ports' chunks in lane order
    while (chunk_starts[0].size() > 0 || chunk_starts[1].size() > 0)
      if (chunk_starts[1].size() == 0
          || chunk_starts[0].size() > 0 && chunk_starts[0][0].cycle <= chunk_starts[1][0].cycle)
        merged.push_back(chunk_starts[0].pop_front());
      else
        merged.push_back(chunk_starts[1].pop_front());
    for (int k = 1; k < merged.size(); k++) begin
      int gap = merged[k].cycle - merged[k - 1].cycle;
      int least = merged[k - 1].beats < 2 ? 2 : merged[k - 1].beats;
      if (gap < least)
        fail($sformatf("lane 0 of slice 2 sent a chunk %0d cycles after one of %0d beats", gap,
                       merged[k - 1].beats));
      if (gap == least)
        exact[merged[k - 1].beats] = 1;
    end
    for (int b = 1; b <= 4; b++)
      if (!exact[b])
        fail($sformatf("no chunk on lane 0 of slice 2 followed a %0d-beat chunk by %0d cycles", b, b < 2 ? 2 : b));
    configure(DEFAULT_ENABLE, DEFAULT_TAIL, DEFAULT_ADMIT);
    model.route = 1;
  endtask

  // Port 6 takes two more packets on tag 0 while tag 0 walks a long one,
  // then one on tag 1 that must wait behind them.
  task automatic start_on_end_link();
    pb_packet p[$];
    int last;
    longint step;
    longint boundary;
    model.route = 0;
    gathers(0);
    send_packet(6, 1024);
    for (int i = 0; i < 3; i++)
      send_packet(6, 512);
    take_stored(p, "start on end link store");
    record(6, 1);
    mid_cycle();
    gather_now(6, p[0], 1, 0);
    gather_now(6, p[1], 1, 0);
    gather_now(6, p[2], 1, 0);
    gather_now(6, p[3], 1, 1);
    wait_quiet("start on end link");
    record(6, 0);

    // no cycle lost between packets on one tag
    last = p[0].chunks() - 1;
    step = chunk_cycle(6, p[0], last) - chunk_cycle(6, p[0], last - 1);
    boundary = chunk_cycle(6, p[1], 0) - chunk_cycle(6, p[0], last);
    $display("port 6: chunks %0d cycles apart within a packet, %0d across", step, boundary);
    if (boundary != step)
      fail($sformatf("port 6 sent its next packet on tag 0 %0d cycles after the last chunk, %0d within a packet",
                     boundary, step));

    // two waiting requests hold the third back
    if (request_cycles[6].size() != 4)
      fail($sformatf("port 6 took %0d requests, expected 4", request_cycles[6].size()));
    else begin
      if (request_cycles[6][2] >= chunk_cycle(6, p[0], last))
        fail("port 6 did not take two requests while tag 0 walked its packet");
      if (request_cycles[6][3] < chunk_cycle(6, p[0], last) - 4)
        fail($sformatf("port 6 took a third waiting request at %0d, its last chunk of tag 0 left at %0d",
                       request_cycles[6][3], chunk_cycle(6, p[0], last)));
    end
    if (chunk_cycle(6, p[3], 0) <= chunk_cycle(6, p[2], 0))
      fail("port 6 started the tag 1 packet ahead of the tag 0 packet accepted before it");
    model.route = 1;
  endtask

  // Port 0 reads a chain held in slice 3 on tag 0 and one held in slice 6 on
  // tag 1, started 0 to 3 cycles apart in either order, so that in some
  // round both tags' first beats reach the port in one cycle.
  task automatic two_slices_one_port();
    pb_packet chain[$];
    pb_packet more[$];
    int count;
    real pct;
    model.route = 0;
    gathers(0);
    configure(8'h08, DEFAULT_TAIL, 1);
    send_packet(3, 1024);
    take_stored(chain, "chain in slice 3");
    configure(8'h40, DEFAULT_TAIL, 1);
    send_packet(6, 1024);
    take_stored(more, "chain in slice 6");
    chain.push_back(more[0]);
    for (int round = 0; round < 8; round++) begin
      int first = round % 2;
      record(0, 1);
      mid_cycle();
      gather_now(0, chain[first], round == 7, first);
      repeat (round / 2) mid_cycle();
      gather_now(0, chain[1 - first], round == 7, 1 - first);
      wait_quiet("two slices on port 0");
      record(0, 0);
      count = beat_cycles[0].size();
      pct = 100.0 * count / (beat_cycles[0][count - 1] - beat_cycles[0][0] + 1);
      $display("slices 3 and 6 to port 0, %0d cycles apart: %0.1f%%", round / 2, pct);
      if (pct < 95.0)
        fail($sformatf("port 0 streamed %0.1f%% from chains in slices 3 and 6", pct));
    end
    configure(DEFAULT_ENABLE, DEFAULT_TAIL, DEFAULT_ADMIT);
    model.route = 1;
  endtask

  // The block and every cluster are reset together, and each cluster leaves
  // its own reset 3 cycles before to 4 cycles after rst_n rises. Each port
  // must then send exactly its first credits' worth of beats, and one more
  // beat for every credit after them.
  task automatic credit_after_reset();
    int start[N];
    header_pct = 0;
    for (int round = 0; round < 2; round++) begin
      gathers(0);
      for (int c = 0; c < N; c++)
        credit_budget[c] = full_credit[c];
      @(posedge clk);
      #(period_ns * 0.37);
      rst_n = 0;
      for (int c = 0; c < N; c++)
        cluster_rst_n[c] = 0;
      #(period_ns * 5);
      for (int step = -3; step <= 4; step++) begin
        for (int c = 0; c < N; c++)
          if ((c + 3 * round) % N - 3 == step)
            cluster_rst_n[c] = 1;
        if (step == 0)
          rst_n = 1;
        #(period_ns);
      end
      wait_ports("clusters reset apart");

      // first credits
      for (int c = 0; c < N; c++) begin
        start[c] = beats[c];
        send_packet(c, 1024);
      end
      gathers(1);
      wait_cycles(800);
      for (int c = 0; c < N; c++)
        if (beats[c] - start[c] != full_credit[c])
          fail($sformatf("port %0d left reset %0d cycles from rst_n and sent %0d beats on %0d credits", c,
                         (c + 3 * round) % N - 3, beats[c] - start[c], full_credit[c]));

      // one credit at a time
      for (int k = 1; k <= 3; k++) begin
        for (int c = 0; c < N; c++)
          credit_budget[c] = 1;
        wait_cycles(60);
        for (int c = 0; c < N; c++)
          if (beats[c] - start[c] != full_credit[c] + k)
            fail($sformatf("port %0d sent %0d beats on %0d credits", c, beats[c] - start[c], full_credit[c] + k));
      end
      for (int c = 0; c < N; c++)
        credit_budget[c] = -1;
      drain($sformatf("clusters reset apart %0d", round));
    end
  endtask

  // RANDOM TRAFFIC
  task automatic run_random();
    limit_cycles = 90000;
    gen_lengths = LENGTHS_ANY;
    gen_gap_pct = 30;
    gen_bad_pct = 4;
    queue_ready_pct = 70;
    header_pct = 30;
    plain_pct = 15;
    request_gap_pct = 20;
    alternate_tags = 0;
    for (int c = 0; c < N; c++) begin
      credit_pct[c] = 30 + test_rng.below(70);
      full_credit[c] = c == 0 ? 63 : 1 + test_rng.below(63);
    end
    for (int round = 0; round < 4; round++) begin
      bit [7:0] enable;
      do
        enable = 8'(test_rng.next());
      while ($countones(enable) < 3);
      gen_clusters = 8'hFF;
      configure(round == 0 ? 8'hFF : enable, test_rng.below(300), 256 + test_rng.below(700));
      gathers(1);
      generate_on = 1;
      wait_cycles(3000);
      generate_on = 0;
      drain($sformatf("random round %0d", round));
    end
    configure(DEFAULT_ENABLE, DEFAULT_TAIL, DEFAULT_ADMIT);
  endtask

  // RUN
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    test_rng = new(seed, 1);
    ingress_rng = new(seed, 2);
    queue_rng = new(seed, 3);
    for (int c = 0; c < N; c++) begin
      full_credit[c] = 16;
      credit_pct[c] = 100;
      gather_on[c] = 1;
      first_beat[c] = -1;
    end
    power_up();
    case (test)
      "workload": run_workload();
      "short": run_short();
      "solo": run_solo();
      "single": run_single();
      "framing": run_framing();
      "admission": run_admission();
      "registers": run_registers();
      "reset_core": run_reset_core();
      "reset_ahb": run_reset_ahb();
      "reset_both": run_reset_both();
      "directed": run_directed();
      "random": run_random();
      default: fail($sformatf("no test named %s", test));
    endcase
    finish_run();
  end

endmodule
