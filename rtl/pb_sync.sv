// Two-flop synchronizer for one level crossing into the domain of clk.
module pb_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The first stage may go metastable, so it has no reset and is kept off
  // the scan chains.
  logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
