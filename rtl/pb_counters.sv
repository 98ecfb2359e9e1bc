// Event counters shown in the AHB registers.
module pb_counters
  import pb_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               frame_error,
  input  logic               drop,
  input  logic               discard,
  input  logic [SLICES-1:0]  double_free,
  output logic [15:0]        frame_errors,
  output logic [15:0]        drops,
  output logic [15:0]        double_frees,
  output logic [15:0]        discards
);

  logic [3:0] double_free_count;
  logic       drops_full;           // DROPS has reached 0xFFFF

  always_comb begin
    double_free_count = '0;
    for (int s = 0; s < SLICES; s++) begin
      double_free_count = double_free_count + {3'd0, double_free[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_errors <= '0;
      drops <= '0;
      double_frees <= '0;
      discards <= '0;
      drops_full <= 1'b0;
    end else begin
      frame_errors <= frame_errors + {15'd0, frame_error};
      drops <= drops + {15'd0, drop && !drops_full};
      drops_full <= drops_full || drops == 16'hFFFF || (drops == 16'hFFFE && drop);
      double_frees <= double_frees + {12'd0, double_free_count};
      discards <= discards + {15'd0, discard};
    end
  end

endmodule
