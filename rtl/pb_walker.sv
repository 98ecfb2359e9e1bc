// Chain walker of the gather port: the request register and one context per tag.
module pb_walker
  import pb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_enable,    // registered in the slice
  input  logic                 running,        // credit counter out of reset

  // GATHER REQUESTS
  input  logic                 gth_req_valid,
  output logic                 gth_req_ready,
  input  logic [POINTER_W-1:0] gth_req_head,
  input  logic                 gth_req_free,
  input  logic                 gth_req_tag,

  // LINK ENTRIES IN, ONE PER TAG
  input  logic [1:0]           xr_link_valid,
  input  logic [2*LINK_W-1:0]  xr_link,

  // CHUNK REQUESTS OUT, ONE LANE PER TAG
  output logic [1:0]           xq_valid,
  output logic [2*SLICE_W-1:0] xq_slice,
  output logic [2*INDEX_W-1:0] xq_index,
  output logic [1:0]           xq_free,
  output logic [2*SLOT_W-1:0]  xq_slot,

  // RETURN SLOTS
  input  logic [SLOT_W-1:0]    free_slots,
  input  logic [SLOT_W-1:0]    next_slot,
  output logic [1:0]           reserve,
  output logic [1:0]           giveback,
  output logic [2*SLOT_W-1:0]  giveback_slot,
  output logic [3:0]           giveback_skip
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
    logic [POINTER_W-1:0] head;
    logic                 free;
    logic                 tag;
  } request_t;

  request_t     request_q;
  logic         request_valid_q;
  logic         ready_q;
  logic         accepted;
  request_t     queue [2];
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         from_queue;
  request_t     head;
  logic         head_valid;
  logic         push;
  logic         pop;
  logic [1:0]   link_valid_q;
  link_t        link_q [2];
  logic [1:0]   start;
  logic [1:0]   wanted;
  logic         room_one;
  logic         room_two;
  logic         prefer_tag1;
  logic [SLOT_W-1:0] slot [2];     // first reserved slot of each tag's request

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      ready_q <= 1'b0;
      link_valid_q <= 2'b00;
    end else begin
      request_valid_q <= gth_req_valid;
      ready_q <= gth_req_ready;
      link_valid_q <= xr_link_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_q <= '{head: gth_req_head, free: gth_req_free, tag: gth_req_tag};
    link_q[0] <= xr_link[LINK_W-1:0];
    link_q[1] <= xr_link[2*LINK_W-1:LINK_W];
  end

  assign accepted = request_valid_q && ready_q;

  // REQUEST REGISTER
  // The registered request starts its context at once when nothing waits
  // before it. Otherwise it waits, in order, until its context is idle.
  assign from_queue = count != 2'd0;
  assign head = from_queue ? queue[0] : request_q;
  assign head_valid = from_queue || accepted;
  assign pop = |start && from_queue;
  assign push = accepted && !(|start && !from_queue);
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
      queue[0] <= request_q;
    end
    if (push && count_next == 2'd2) begin
      queue[1] <= request_q;
    end
  end

  // A request taken in this cycle shows only in the next, so ready falls one
  // cycle after it and the queue can hold that one and one more.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gth_req_ready <= 1'b0;
    end else begin
      gth_req_ready <= port_enable && running && count_next == 2'd0;
    end
  end

  // SLOT RESERVATION
  // Each chunk request reserves four beats. When both contexts ask and only
  // one fits, they take turns.
  assign room_one = free_slots >= SLOT_W'(4);
  assign room_two = free_slots >= SLOT_W'(8);

  always_comb begin
    reserve = 2'b00;
    if (wanted == 2'b11) begin
      reserve[0] = room_two || (room_one && !prefer_tag1);
      reserve[1] = room_two || (room_one && prefer_tag1);
    end else begin
      reserve = wanted & {2{room_one}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_tag1 <= 1'b0;
    end else if (wanted == 2'b11 && reserve != 2'b11) begin
      prefer_tag1 <= reserve[0];
    end
  end

  assign slot[0] = next_slot;
  assign slot[1] = reserve[0] ? slot_add(next_slot, SLOT_W'(4)) : next_slot;

  // CONTEXTS
  for (genvar tag = 0; tag < 2; tag++) begin : g_context

    logic                 busy;
    logic                 wanting;        // holds the next pointer, not yet requested
    logic                 waiting;        // chunk requested, link entry not yet in
    logic                 free;
    logic [POINTER_W-1:0] next;
    logic [SLOT_W-1:0]    chunk_slot;
    logic                 linked;
    logic [2:0]           beats;
    logic [POINTER_W-1:0] pointer;

    // A packet may start in the cycle that the end chunk's link entry is in.
    assign linked = link_valid_q[tag] && waiting;
    assign start[tag] = head_valid && head.tag == tag[0] && (!busy || (linked && link_q[tag].last));
    assign beats = beats_of(link_q[tag].bytes);
    assign wanted[tag] = start[tag] || (linked && !link_q[tag].last) || wanting;

    always_comb begin
      pointer = next;
      if (linked) begin
        pointer = {link_q[tag].next_slice, link_q[tag].next_index};
      end
      if (start[tag]) begin
        pointer = head.head;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy <= 1'b0;
        wanting <= 1'b0;
        waiting <= 1'b0;
      end else begin
        if (start[tag]) begin
          busy <= 1'b1;
        end else if (linked && link_q[tag].last) begin
          busy <= 1'b0;
        end
        wanting <= wanted[tag] && !reserve[tag];
        if (reserve[tag]) begin
          waiting <= 1'b1;
        end else if (linked) begin
          waiting <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (start[tag]) begin
        free <= head.free;
      end
      if (wanted[tag]) begin
        next <= pointer;
      end
      if (reserve[tag]) begin
        chunk_slot <= slot[tag];
      end
    end

    // CHUNK REQUEST
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        xq_valid[tag] <= 1'b0;
      end else begin
        xq_valid[tag] <= reserve[tag];
      end
    end

    // The fields load in every cycle, and xq_valid marks the request.
    always_ff @(posedge clk) begin
      xq_slice[tag*SLICE_W +: SLICE_W] <= pointer[POINTER_W-1:INDEX_W];
      xq_index[tag*INDEX_W +: INDEX_W] <= pointer[INDEX_W-1:0];
      xq_free[tag] <= start[tag] ? head.free : free;
      xq_slot[tag*SLOT_W +: SLOT_W] <= slot[tag];
    end

    // UNUSED BEATS
    // A chunk of fewer than four beats marks its last slot with the number of
    // slots after it to pass over, so the return queue skips them in order.
    assign giveback[tag] = linked;
    assign giveback_slot[tag*SLOT_W +: SLOT_W] = slot_add(chunk_slot, SLOT_W'(beats - 3'd1));
    assign giveback_skip[tag*2 +: 2] = 2'(3'd4 - beats);

    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(wanting && waiting));

  end

endmodule
