// Configuration to clk and the register snapshot back, over one handshake.
module pb_config_sync
  import pb_pkg::*;
(
  input  logic               scan_en,

  // CORE SIDE
  input  logic               clk,
  input  logic               reset,
  input  logic [8:0]         free_count [SLICES],
  input  logic [15:0]        frame_errors,
  input  logic [15:0]        drops,
  input  logic [15:0]        double_frees,
  input  logic [15:0]        discards,
  output logic [SLICES-1:0]  cfg_enable,
  output logic [8:0]         cfg_tail_threshold,
  output logic [11:0]        cfg_admit_threshold,
  output logic               cfg_valid,         // registers arrived since rst_n

  // AHB SIDE
  input  logic               hclk,
  input  logic               hreset,
  input  logic [SLICES-1:0]  reg_enable,
  input  logic [8:0]         reg_tail_threshold,
  input  logic [11:0]        reg_admit_threshold,
  input  logic               reg_written,
  output logic               pending,
  output logic [8:0]         snap_free_count [SLICES],
  output logic [15:0]        snap_frame_errors,
  output logic [15:0]        snap_drops,
  output logic [15:0]        snap_double_frees,
  output logic [15:0]        snap_discards
);

  localparam int CONFIG_W = SLICES + 9 + 12;
  localparam int SNAPSHOT_W = SLICES * 9 + 4 * 16;

  // The core requests with a level (request) and the AHB side answers with a
  // level (answer), four phases per transfer. The core loads the snapshot
  // bus as it raises request, the AHB side loads the configuration bus as it
  // raises answer, and each side samples the other's bus only after seeing
  // that level through its synchronizer. Neither bus is reset, so a reset of
  // one side never changes a bus that the other may be sampling. After its
  // reset each side waits until the other has seen its level low and
  // answered, so no level left over from before the reset is taken for a new
  // one.
  logic                  request;
  logic                  answer;
  logic                  request_seen;       // in the hclk domain
  logic                  answer_seen;        // in the clk domain
  logic [SNAPSHOT_W-1:0] snapshot_bus;
  logic [CONFIG_W-1:0]   config_bus;

  pb_sync u_request_sync (
    .clk (hclk),
    .d   (request),
    .q   (request_seen)
  );

  pb_sync u_answer_sync (
    .clk (clk),
    .d   (answer),
    .q   (answer_seen)
  );

  // CORE SIDE
  logic [SNAPSHOT_W-1:0] snapshot_now;
  logic [3:0]            core_wait;
  logic                  core_waited;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      snapshot_now[s*9 +: 9] = free_count[s];
    end
    snapshot_now[SLICES*9 +: 64] = {discards, double_frees, drops, frame_errors};
  end

  // 15 cycles after rst_n cover the AHB side seeing request low (3 hclk),
  // lowering answer and this side seeing it (3 clk).
  assign core_waited = (core_wait == 4'd15);

  logic core_raise;
  logic core_take;
  logic snapshot_clk;
  logic config_clk;

  assign core_raise = core_waited && !request && !answer_seen;
  assign core_take = core_waited && request && answer_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_wait <= '0;
      request <= 1'b0;
      cfg_valid <= 1'b0;
    end else if (!core_waited) begin
      core_wait <= core_wait + 4'd1;
    end else if (core_raise) begin
      request <= 1'b1;
    end else if (core_take) begin
      request <= 1'b0;
      cfg_valid <= 1'b1;
    end
  end

  pb_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (core_raise && !reset),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_bus <= snapshot_now;
  end

  // The core's copy is cleared by the gated clock, which runs in every
  // cycle of reset.
  pb_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (core_take || reset),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      {cfg_enable, cfg_tail_threshold, cfg_admit_threshold} <= '0;
    end else begin
      {cfg_enable, cfg_tail_threshold, cfg_admit_threshold} <= config_bus;
    end
  end

  // AHB SIDE
  logic [2:0] ahb_wait;
  logic       ahb_waited;
  logic       fresh;           // the last configuration bus load holds every write
  logic       left_over;       // the request was raised before the wait ended

  // 7 hclk cycles after hresetn cover the core seeing answer low and
  // settling request (6 clk) and this side's synchronizer.
  assign ahb_waited = (ahb_wait == 3'd7);

  logic ahb_raise;
  logic answer_clk;
  logic snap_clk;

  assign ahb_raise = ahb_waited && !answer && request_seen && !hreset;

  // The core raises its request, and loads the snapshot, as soon as it sees
  // answer low, which can be early in a long hresetn. A request seen before
  // the wait ends therefore only delivers the configuration, and the snapshot
  // and STATUS wait for the next transfer.

  always_ff @(posedge hclk) begin
    if (hreset) begin
      ahb_wait <= '0;
      answer <= 1'b0;
      pending <= 1'b1;
      fresh <= 1'b0;
      left_over <= 1'b0;
    end else begin
      if (!ahb_waited) begin
        ahb_wait <= ahb_wait + 3'd1;
        left_over <= left_over || request_seen;
      end else if (ahb_raise) begin
        answer <= 1'b1;
        fresh <= !left_over;
        left_over <= 1'b0;
      end else if (answer && !request_seen) begin
        answer <= 1'b0;
        if (fresh) begin
          pending <= 1'b0;
        end
      end
      if (reg_written) begin
        pending <= 1'b1;
        fresh <= 1'b0;
      end
    end
  end

  // The configuration bus has no reset, as explained above.
  pb_clock_gate u_answer_gate (
    .clk       (hclk),
    .enable    (ahb_raise),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    config_bus <= {reg_enable, reg_tail_threshold, reg_admit_threshold};
  end

  // The snapshot copy takes its reset values through its gated clock, which
  // runs in every cycle of hresetn.
  pb_clock_gate u_snap_gate (
    .clk       (hclk),
    .enable    ((ahb_raise && !left_over) || hreset),
    .scan_en   (scan_en),
    .gated_clk (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    if (hreset) begin
      for (int s = 0; s < SLICES; s++) begin
        snap_free_count[s] <= 9'(CHUNKS);
      end
      {snap_discards, snap_double_frees, snap_drops, snap_frame_errors} <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        snap_free_count[s] <= snapshot_bus[s*9 +: 9];
      end
      {snap_discards, snap_double_frees, snap_drops, snap_frame_errors} <= snapshot_bus[SLICES*9 +: 64];
    end
  end

endmodule
