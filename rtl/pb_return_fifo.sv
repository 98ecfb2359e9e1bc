// Return queue of the gather port: beats land in reserved slots and leave in order against credits.
module pb_return_fifo
  import pb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // BEATS IN, ONE INPUT PER TAG
  input  logic [1:0]           xr_valid,
  input  logic [2*SLOT_W-1:0]  xr_slot,
  input  logic [9:0]           xr_bytes,
  input  logic [1:0]           xr_end,
  input  logic [2*BEAT_W-1:0]  xr_data,

  // WALKER
  output logic [SLOT_W-1:0]    free_slots,
  output logic [SLOT_W-1:0]    next_slot,
  output logic                 running,
  input  logic [1:0]           reserve,
  input  logic [1:0]           giveback,
  input  logic [2*SLOT_W-1:0]  giveback_slot,
  input  logic [3:0]           giveback_skip,

  // CLUSTER SIDE
  output logic                 gth_valid,
  output logic [BEAT_W-1:0]    gth_data,
  output logic                 gth_tag,
  output logic                 gth_last,
  output logic [4:0]           gth_bytes,
  input  logic                 gth_credit
);

  // ASSERTION ENABLE
  // From a random start rst_n can read high before the slice has been reset,
  // and the reset pipeline can pulse it for one or two edges before the pin's
  // reset arrives. The checks wait until it has been low at three edges in a
  // row. Only the assertions read reset_seen, so synthesis leaves no cell.
  logic [1:0] reset_before;   // rst_n low at the last two edges
  logic       reset_seen;

  initial begin
    reset_before = 2'b00;
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    reset_before <= {reset_before[0], !rst_n};
    if (!rst_n && &reset_before) begin
      reset_seen <= 1'b1;
    end
  end

  typedef struct packed {
    logic [4:0]        bytes;
    logic              last;
    logic              tag;
    logic [BEAT_W-1:0] data;
  } beat_t;

  logic [1:0]          beat_valid_q;
  logic [SLOT_W-1:0]   beat_slot_q [2];
  beat_t               beat_q [2];
  logic                credit_q;
  logic [CREDIT_W-1:0] credits;
  logic [SLOT_W-1:0]   head;
  logic [RETURN_DEPTH-1:0] filled;
  beat_t               stored [RETURN_DEPTH];
  logic [1:0]          skip [RETURN_DEPTH];
  logic [RETURN_DEPTH-1:0] at_head;
  logic                head_filled;
  logic [1:0]          head_skip;
  beat_t               head_beat;
  logic [1:0]          head_hit;
  logic                available;
  logic                pop;
  beat_t               leaving;
  logic [SLOT_W-1:0]   passed;             // slots freed by a pop
  logic [SLOT_W-1:0]   reserved;
  logic [SLOT_W-1:0]   unreserved;         // slots free before this cycle's pop
  logic                output_clk;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 2'b00;
      credit_q <= 1'b0;
    end else begin
      beat_valid_q <= xr_valid;
      credit_q <= gth_credit;
    end
  end

  for (genvar tag = 0; tag < 2; tag++) begin : g_input
    always_ff @(posedge clk) begin
      beat_slot_q[tag] <= xr_slot[tag*SLOT_W +: SLOT_W];
      beat_q[tag].bytes <= xr_bytes[tag*5 +: 5];
      beat_q[tag].last <= xr_end[tag];
      beat_q[tag].tag <= tag[0];
      beat_q[tag].data <= xr_data[tag*BEAT_W +: BEAT_W];
    end
  end

  // SLOTS
  for (genvar s = 0; s < RETURN_DEPTH; s++) begin : g_slot

    logic [1:0] written;
    logic       slot_clk;
    logic       leaves;
    beat_t      held;

    assign written[0] = beat_valid_q[0] && beat_slot_q[0] == SLOT_W'(s);
    assign written[1] = beat_valid_q[1] && beat_slot_q[1] == SLOT_W'(s);
    assign at_head[s] = head == SLOT_W'(s);
    assign leaves = pop && at_head[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        filled[s] <= 1'b0;
        skip[s] <= 2'd0;
      end else begin
        filled[s] <= (filled[s] || |written) && !leaves;
        if (giveback[0] && giveback_slot[SLOT_W-1:0] == SLOT_W'(s)) begin
          skip[s] <= giveback_skip[1:0];
        end else if (giveback[1] && giveback_slot[2*SLOT_W-1:SLOT_W] == SLOT_W'(s)) begin
          skip[s] <= giveback_skip[3:2];
        end else if (leaves) begin
          skip[s] <= 2'd0;
        end
      end
    end

    pb_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (|written),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      held <= written[1] ? beat_q[1] : beat_q[0];
    end

    assign stored[s] = held;

    // Each slot takes one beat between its reservation and its turn to leave.
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(written[0] && written[1]));
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) |written |-> !filled[s]);

  end

  // HEAD
  // A beat that arrives for the head slot leaves from the input register, one
  // cycle before it could leave from the slot.
  assign head_hit[0] = beat_valid_q[0] && beat_slot_q[0] == head;
  assign head_hit[1] = beat_valid_q[1] && beat_slot_q[1] == head;

  always_comb begin
    head_filled = 1'b0;
    head_skip = 2'd0;
    head_beat = '0;
    for (int s = 0; s < RETURN_DEPTH; s++) begin
      head_filled = head_filled | (at_head[s] && filled[s]);
      head_skip = head_skip | (at_head[s] ? skip[s] : 2'd0);
      head_beat = head_beat | (at_head[s] ? stored[s] : '0);
    end
  end

  assign available = head_filled || |head_hit;
  assign pop = available && credits != '0;
  assign passed = pop ? SLOT_W'(head_skip) + SLOT_W'(1) : '0;

  always_comb begin
    leaving = head_beat;
    if (!head_filled && head_hit[0]) begin
      leaving = beat_q[0];
    end
    if (!head_filled && head_hit[1]) begin
      leaving = beat_q[1];
    end
  end

  // RESERVATION
  // Slots that the head passes in this cycle can be reserved in the same
  // cycle, which takes one cycle off every slot's turn.
  assign free_slots = unreserved + passed;
  assign reserved = SLOT_W'({reserve[0] && reserve[1], reserve[0] ^ reserve[1], 2'b00});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      next_slot <= '0;
      unreserved <= SLOT_W'(RETURN_DEPTH);
    end else begin
      head <= slot_add(head, passed);
      next_slot <= slot_add(next_slot, reserved);
      unreserved <= free_slots - reserved;
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      credits <= '0;
    end else begin
      running <= 1'b1;
      if (credit_q && !pop && credits != CREDIT_W'(CREDIT_MAX)) begin
        credits <= credits + CREDIT_W'(1);
      end
      if (pop && !credit_q) begin
        credits <= credits - CREDIT_W'(1);
      end
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gth_valid <= 1'b0;
    end else begin
      gth_valid <= pop;
    end
  end

  pb_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    gth_data <= leaving.data;
    gth_tag <= leaving.tag;
    gth_last <= leaving.last;
    gth_bytes <= leaving.bytes;
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) reserved <= free_slots);

endmodule
