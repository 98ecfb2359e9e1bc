// Gather reads of the slice, sent as beats on two lanes and as link entries to the walkers.
module pb_readout
  import pb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // GRANTS IN
  input  logic                 xg_valid,
  input  logic [SLICE_W-1:0]   xg_port,
  input  logic                 xg_tag,
  input  logic [INDEX_W-1:0]   xg_index,
  input  logic                 xg_free,
  input  logic [SLOT_W-1:0]    xg_slot,
  output logic [1:0]           xg_ready,

  // MACRO ARBITER
  output logic [1:0]           read_valid,   // per lane, lane free for the beats
  output logic [2*INDEX_W-1:0] read_index,
  input  logic [1:0]           read_grant,
  input  logic [CHUNK_W-1:0]   read_data,
  input  logic [LINK_W-1:0]    read_link,

  // FREE MAP
  output logic                 free_valid,
  output logic [INDEX_W-1:0]   free_index,

  // BEATS OUT
  output logic [1:0]           xd_valid,
  output logic [2*SLICE_W-1:0] xd_port,
  output logic [1:0]           xd_tag,
  output logic [2*SLOT_W-1:0]  xd_slot,
  output logic [9:0]           xd_bytes,
  output logic [1:0]           xd_end,
  output logic [2*BEAT_W-1:0]  xd_data,

  // LINK ENTRIES OUT
  output logic                 xl_valid,
  output logic [SLICE_W-1:0]   xl_port,
  output logic                 xl_tag,
  output logic [LINK_W-1:0]    xl_link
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
    logic [SLICE_W-1:0] port;
    logic               tag;
    logic [INDEX_W-1:0] index;
    logic               free;
    logic [SLOT_W-1:0]  slot;
  } grant_t;

  grant_t             grant_q;
  logic               grant_valid_q;
  grant_t             issued;
  logic [SLICE_W-1:0] reading_port;      // the read whose data leaves the macros
  logic               reading_tag;
  logic [SLOT_W-1:0]  reading_slot;
  logic [1:0]         reading_lane;
  link_t              link;
  logic [2:0]         link_beats;

  // GRANT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid_q <= 1'b0;
    end else begin
      grant_valid_q <= xg_valid;
    end
  end

  always_ff @(posedge clk) begin
    grant_q <= '{port: xg_port, tag: xg_tag, index: xg_index, free: xg_free, slot: xg_slot};
  end

  // LANES
  // Each lane holds up to two grants. A read starts only when its lane sends
  // the last beat of the previous chunk in that cycle, or is idle, because the
  // first beat of a read leaves in the cycle after it.
  grant_t             head [2];
  logic [1:0]         read_start;

  assign link = read_link;
  assign link_beats = beats_of(link.bytes);

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    logic                  arriving;
    logic                  from_queue;
    logic                  push;
    logic                  pop;
    logic [1:0]            count;
    logic [1:0]            count_next;
    grant_t                queue [2];
    logic                  starting_q;     // read issued in the previous cycle
    logic                  sending;        // beats 1 to 3 of a chunk
    logic [1:0]            beat;
    logic [2:0]            beats;
    logic [6:0]            bytes;
    logic                  last;
    logic [SLICE_W-1:0]    port;
    logic                  tag;
    logic [SLOT_W-1:0]     slot;
    logic                  lane_free;      // a read may start in this cycle
    logic                  final_beat;
    logic [3*BEAT_W-1:0]   held;           // beats 1 to 3 of the chunk
    logic                  held_clk;
    logic                  beat_clk;
    logic [BEAT_W-1:0]     beat_data;
    logic [BEAT_W-1:0]     beat_out;

    // GRANT QUEUE
    assign arriving = grant_valid_q && grant_q.port[1] == lane[0];
    assign from_queue = count != 2'd0;
    assign head[lane] = from_queue ? queue[0] : grant_q;
    assign final_beat = sending && {1'b0, beat} == beats - 3'd1;
    assign read_valid[lane] = (from_queue || arriving) && lane_free;
    assign read_index[lane*INDEX_W +: INDEX_W] = head[lane].index;
    assign read_start[lane] = read_grant[lane];
    assign pop = read_start[lane] && from_queue;
    assign push = arriving && !(read_start[lane] && !from_queue);
    assign count_next = count - 2'(pop) + 2'(push);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= 2'd0;
      end else begin
        count <= count_next;
      end
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        queue[0] <= queue[1];
      end
      if (push && count_next == 2'd1) begin
        queue[0] <= grant_q;
      end
      if (push && count_next == 2'd2) begin
        queue[1] <= grant_q;
      end
    end

    // A grant in this cycle shows only in the next, so ready stays low unless
    // the queue can take that one and one more.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        xg_ready[lane] <= 1'b0;
      end else begin
        xg_ready[lane] <= (count_next + 2'(xg_ready[lane])) < 2'd2;
      end
    end

    // BEAT STATE
    // The lane is free in the next cycle when no read starts now and the
    // chunk in flight sends its last beat in that cycle at the latest.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        starting_q <= 1'b0;
        sending <= 1'b0;
        lane_free <= 1'b0;
      end else begin
        if (read_start[lane]) begin
          lane_free <= 1'b0;
        end else if (starting_q) begin
          lane_free <= link_beats <= 3'd2;
        end else if (sending) begin
          lane_free <= final_beat || {1'b0, beat} + 3'd2 == beats;
        end else begin
          lane_free <= 1'b1;
        end
        starting_q <= read_start[lane];
        if (starting_q) begin
          sending <= link_beats != 3'd1;
        end else if (final_beat) begin
          sending <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (starting_q) begin
        beat <= 2'd1;
        beats <= link_beats;
        bytes <= link.bytes;
        last <= link.last;
        port <= reading_port;
        tag <= reading_tag;
        slot <= slot_add(reading_slot, SLOT_W'(1));
      end else if (sending) begin
        beat <= beat + 2'd1;
        slot <= slot_add(slot, SLOT_W'(1));
      end
    end

    // CHUNK HOLDING REGISTER
    pb_clock_gate u_held_gate (
      .clk       (clk),
      .enable    (starting_q),
      .scan_en   (scan_en),
      .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held <= read_data[CHUNK_W-1:BEAT_W];
    end

    // BEAT OUTPUT
    // The first beat is taken from the macro output directly, so that it
    // leaves one cycle earlier and the return slots are held one cycle less.
    always_comb begin
      beat_data = held[BEAT_W-1:0];
      if (beat == 2'd2) begin
        beat_data = held[2*BEAT_W-1:BEAT_W];
      end
      if (beat == 2'd3) begin
        beat_data = held[3*BEAT_W-1:2*BEAT_W];
      end
      if (starting_q) begin
        beat_data = read_data[BEAT_W-1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        xd_valid[lane] <= 1'b0;
      end else begin
        xd_valid[lane] <= starting_q || sending;
      end
    end

    always_ff @(posedge clk) begin
      if (starting_q) begin
        xd_port[lane*SLICE_W +: SLICE_W] <= reading_port;
        xd_tag[lane] <= reading_tag;
        xd_slot[lane*SLOT_W +: SLOT_W] <= reading_slot;
        xd_bytes[lane*5 +: 5] <= link_beats == 3'd1 ? link.bytes[4:0] : 5'd16;
        xd_end[lane] <= link.last && link_beats == 3'd1;
      end else begin
        xd_port[lane*SLICE_W +: SLICE_W] <= port;
        xd_tag[lane] <= tag;
        xd_slot[lane*SLOT_W +: SLOT_W] <= slot;
        xd_bytes[lane*5 +: 5] <= final_beat ? 5'(bytes - {beat, 4'd0}) : 5'd16;
        xd_end[lane] <= last && final_beat;
      end
    end

    pb_clock_gate u_beat_gate (
      .clk       (clk),
      .enable    (starting_q || sending),
      .scan_en   (scan_en),
      .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_out <= beat_data;
    end

    assign xd_data[lane*BEAT_W +: BEAT_W] = beat_out;

    assign reading_lane[lane] = starting_q;

    // A read never starts while its lane still has beats to send, and the
    // queue never holds more than two grants.
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) read_grant[lane] |-> lane_free);
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) count_next <= 2'd2);

  end

  // READ IN FLIGHT
  assign issued = read_start[1] ? head[1] : head[0];

  always_ff @(posedge clk) begin
    if (|read_start) begin
      reading_port <= issued.port;
      reading_tag <= issued.tag;
      reading_slot <= issued.slot;
    end
  end

  // FREE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= |read_start && issued.free;
    end
  end

  always_ff @(posedge clk) begin
    free_index <= issued.index;
  end

  // LINK ENTRY OUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xl_valid <= 1'b0;
    end else begin
      xl_valid <= |reading_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (|reading_lane) begin
      xl_port <= reading_port;
      xl_tag <= reading_tag;
      xl_link <= link;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(read_grant[0] && read_grant[1]));

endmodule
