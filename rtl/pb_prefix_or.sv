// Inclusive prefix OR of a power-of-two vector, built as a Kogge-Stone or Brent-Kung network.
module pb_prefix_or
  import pb_pkg::*;
#(
  parameter int LEVELS = INDEX_W,
  parameter int KIND = FREEMAP_PREFIX
) (
  input  logic [(1<<LEVELS)-1:0] in,
  output logic [(1<<LEVELS)-1:0] out   // out[i] is the OR of in[i:0]
);

  localparam int WIDTH = 1 << LEVELS;

  if (KIND == PREFIX_BRENT_KUNG) begin : g_brent_kung

    // An up-sweep of LEVELS steps, then a down-sweep of LEVELS-1 steps
    localparam int STEPS = 2 * LEVELS - 1;
    logic [STEPS:0][WIDTH-1:0] stage;

    assign stage[0] = in;

    for (genvar step = 0; step < STEPS; step++) begin : g_step
      localparam bit UP = step < LEVELS;
      localparam int SPAN = UP ? (1 << step) : (1 << (STEPS - 1 - step));
      for (genvar i = 0; i < WIDTH; i++) begin : g_bit
        localparam bit COMBINE = UP ? ((i + 1) % (2 * SPAN) == 0)
                                    : ((i + 1) % (2 * SPAN) == SPAN && i >= 3 * SPAN - 1);
        if (COMBINE) begin : g_node
          assign stage[step+1][i] = stage[step][i] | stage[step][i-SPAN];
        end else begin : g_pass
          assign stage[step+1][i] = stage[step][i];
        end
      end
    end

    assign out = stage[STEPS];

  end else begin : g_kogge_stone

    logic [LEVELS:0][WIDTH-1:0] stage;

    assign stage[0] = in;

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int SPAN = 1 << level;
      for (genvar i = 0; i < WIDTH; i++) begin : g_bit
        if (i >= SPAN) begin : g_node
          assign stage[level+1][i] = stage[level][i] | stage[level][i-SPAN];
        end else begin : g_pass
          assign stage[level+1][i] = stage[level][i];
        end
      end
    end

    assign out = stage[LEVELS];

  end

endmodule
