// Reset synchronizers and the core reset pipeline to each slice region.
module pb_reset_sync (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       hclk,
  input  logic       hresetn,
  output logic       reset,          // core, west zone
  output logic [7:0] reset_region,   // core, beside each slice
  output logic [7:0] slice_rst_n,    // slice rst_n ports
  output logic       hreset
);

  logic core_run;
  logic ahb_run;

  // SYNCHRONIZERS
  pb_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_run)
  );

  pb_sync u_ahb_sync (
    .clk (hclk),
    .d   (hresetn),
    .q   (ahb_run)
  );

  assign reset = ~core_run;
  assign hreset = ~ahb_run;

  // PIPELINE FLOPS PER SLICE
  // Each slice and the spine logic beside it leave reset one cycle after the
  // west zone, so the reset never crosses the die within one cycle.
  always_ff @(posedge clk) begin
    reset_region <= {8{~core_run}};
  end

  assign slice_rst_n = ~reset_region;

endmodule
