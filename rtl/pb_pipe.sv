// Register stages for a signal group that crosses the spine.
module pb_pipe #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage [STAGES+1];

  assign stage[0] = d;

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    always_ff @(posedge clk) begin
      if (reset) begin
        stage[i+1] <= '0;
      end else begin
        stage[i+1] <= stage[i];
      end
    end
  end

  assign q = stage[STAGES];

endmodule
