// Simulation model of the kit's integrated clock gate, a low-phase latch and an AND.
module ICGx1_ASAP7_75t_R (
  GCLK,
  ENA,
  SE,
  CLK
);

  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg open;

  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & open;

endmodule
