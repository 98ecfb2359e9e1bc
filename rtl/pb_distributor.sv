// Chunk placement, pointer queues, free counts, admission and the write bus head.
module pb_distributor
  import pb_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        rst_n_pin, // assertions only
  input  logic                        scan_en,

  // CONFIGURATION
  input  logic [SLICES-1:0]           cfg_enable,
  input  logic [8:0]                  cfg_tail_threshold,
  input  logic [11:0]                 cfg_admit_threshold,

  // INGRESS BEAT
  input  logic                        beat_valid,
  input  beat_kind_t                  beat_kind,
  input  logic                        beat_close,
  input  logic                        beat_error,
  input  logic [6:0]                  beat_bytes,
  input  logic [7:0]                  beat_chunks,
  input  logic [2:0]                  beat_cluster,
  output logic                        beat_accept,
  output logic                        beat_admitted,

  // POINTER SUPPLY, AFTER THE SPINE STAGES
  input  logic [SLICES-1:0]           ptr_valid,
  input  logic [INDEX_W-1:0]          ptr_index [SLICES],
  input  logic [SLICES-1:0]           ptr_freed,
  output logic [SLICES-1:0]           ptr_take,
  output logic [8:0]                  free_count [SLICES],

  // DESCRIPTOR CREDITS
  input  logic                        desc_release,

  // WRITE BUS, FIRST STAGE
  output logic [SLICES-1:0]           bus_valid,
  output logic [INDEX_W-1:0]          bus_index,
  output logic                        bus_zero,       // data of an inserted end chunk
  output link_t                       bus_link,
  output logic                        bus_desc_valid,
  output logic [POINTER_W-1:0]        bus_desc_head,
  output logic [LENGTH_W-1:0]         bus_desc_length,
  output logic [2:0]                  bus_desc_cluster,
  output logic                        bus_desc_error
);

  // ASSERTION ENABLE
  // From a random start reset can read low before it has acted, and the
  // reset pipeline can pulse it for one or two edges before the pin's reset
  // arrives. The checks wait until it has been high at three edges in a row.
  // Only the assertions read reset_seen, so synthesis leaves no cell.
  logic [1:0] reset_before;   // reset high at the last two edges
  logic       reset_seen;

  initial begin
    reset_before = 2'b00;
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    reset_before <= {reset_before[0], reset};
    if (reset && &reset_before) begin
      reset_seen <= 1'b1;
    end
  end

  // POINTER QUEUES
  // Counts, pointers and flags are computed early in the cycle for zero,
  // one and two pointers taken, and the late take count only selects among
  // them.
  logic [INDEX_W-1:0] queue_entry [SLICES][POINTER_QUEUE_DEPTH];
  logic [3:0]         queue_read [SLICES];
  logic [3:0]         queue_write [SLICES];
  logic [4:0]         queue_count [SLICES];
  logic [INDEX_W-1:0] queue_first [SLICES];
  logic [INDEX_W-1:0] queue_second [SLICES];
  logic [SLICES-1:0]  queue_one;        // at least one pointer
  logic [SLICES-1:0]  queue_two;        // at least two pointers
  logic [1:0]         taken [SLICES];   // pointers taken this cycle, 0 to 2

  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    logic [4:0] filled;
    logic [4:0] count_by_taken [4];
    logic [3:0] read_by_taken [4];
    logic [3:0] one_by_taken;
    logic [3:0] two_by_taken;

    for (genvar e = 0; e < POINTER_QUEUE_DEPTH; e++) begin : g_entry
      logic entry_clk;
      logic [INDEX_W-1:0] stored;

      pb_clock_gate u_gate (
        .clk       (clk),
        .enable    (ptr_valid[s] && (queue_write[s] == 4'(e))),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= ptr_index[s];
      end

      assign queue_entry[s][e] = stored;
    end

    assign filled = queue_count[s] + {4'd0, ptr_valid[s]};

    for (genvar k = 0; k < 3; k++) begin : g_by_taken
      assign count_by_taken[k] = filled - 5'(k);
      assign read_by_taken[k] = queue_read[s] + 4'(k);
      assign one_by_taken[k] = (filled > 5'(k));
      assign two_by_taken[k] = (filled > 5'(k + 1));
    end

    // Never more than two pointers are taken in a cycle.
    assign count_by_taken[3] = count_by_taken[2];
    assign read_by_taken[3] = read_by_taken[2];
    assign one_by_taken[3] = one_by_taken[2];
    assign two_by_taken[3] = two_by_taken[2];

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_read[s] <= '0;
        queue_write[s] <= '0;
        queue_count[s] <= '0;
        queue_one[s] <= 1'b0;
        queue_two[s] <= 1'b0;
      end else begin
        queue_read[s] <= read_by_taken[taken[s]];
        queue_write[s] <= queue_write[s] + {3'b000, ptr_valid[s]};
        queue_count[s] <= count_by_taken[taken[s]];
        queue_one[s] <= one_by_taken[taken[s]];
        queue_two[s] <= two_by_taken[taken[s]];
      end
    end

    assign queue_first[s] = queue_entry[s][queue_read[s]];
    assign queue_second[s] = queue_entry[s][queue_read[s] + 4'd1];

    // The slice holds one credit per queue entry, so a full queue never
    // receives a pointer. The assertions here also wait for the reset pin,
    // because from a random start the synchronized reset is not yet asserted
    // at the first edges.
    assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0 || rst_n_pin !== 1'b1)
      !(ptr_valid[s] && (queue_count[s] == 5'(POINTER_QUEUE_DEPTH))));
    assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0 || rst_n_pin !== 1'b1) taken[s] != 2'd3);
  end

  // FREE COUNTS
  logic [SLICES-1:0] at_least_1;
  logic [SLICES-1:0] at_least_2;
  logic [SLICES-1:0] at_threshold;
  logic [SLICES-1:0] above_threshold;

  for (genvar s = 0; s < SLICES; s++) begin : g_count
    logic [8:0] freed;
    logic [8:0] count_by_taken [4];
    logic [3:0] at_or_above;     // count + freed at least threshold + k
    logic [3:0] nonzero;         // count + freed above k

    assign freed = free_count[s] + {8'd0, ptr_freed[s]};

    for (genvar k = 0; k < 4; k++) begin : g_compare
      assign at_or_above[k] = ({1'b0, freed} >= {1'b0, cfg_tail_threshold} + 10'(k));
      assign nonzero[k] = (freed > 9'(k));
    end

    for (genvar k = 0; k < 3; k++) begin : g_by_taken
      assign count_by_taken[k] = freed - 9'(k);
    end

    assign count_by_taken[3] = count_by_taken[2];

    always_ff @(posedge clk) begin
      if (reset) begin
        free_count[s] <= 9'(CHUNKS);
        at_least_1[s] <= 1'b1;
        at_least_2[s] <= 1'b1;
        at_threshold[s] <= 1'b0;
        above_threshold[s] <= 1'b0;
      end else begin
        free_count[s] <= count_by_taken[taken[s]];
        at_least_1[s] <= nonzero[taken[s]];
        at_least_2[s] <= nonzero[taken[s] + 2'd1];
        at_threshold[s] <= at_or_above[taken[s]];
        above_threshold[s] <= at_or_above[taken[s] + 2'd1];
      end
    end
  end

  // ENABLES AND ADMISSION TOTAL
  // The free total of the enabled slices takes two cycles: two half sums,
  // then the total compared with the threshold plus each number of pointers
  // (0 to 4) that the two cycles may have taken. Frees of the last two
  // cycles are not counted, which only errs toward dropping. A head waits
  // while the enable set differs from the one that the total was summed
  // over.
  logic [SLICES-1:0] enable;
  logic [SLICES-1:0] enable_summed [2];
  logic              open;
  logic              open_next;
  logic [10:0]       half_sum [2];
  logic [10:0]       half_sum_q [2];
  logic [11:0]       sum;
  logic [4:0]        sum_ok;
  logic [1:0]        taken_total;
  logic [1:0]        taken_total_q [2];
  logic [2:0]        taken_recent;
  logic              sum_stale;
  logic              total_ok;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_sum[h] = '0;
      for (int s = 4 * h; s < 4 * h + 4; s++) begin
        if (enable[s]) begin
          half_sum[h] = half_sum[h] + {2'd0, free_count[s]};
        end
      end
    end
  end

  assign sum = {1'b0, half_sum_q[0]} + {1'b0, half_sum_q[1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= '0;
      enable_summed <= '{default: '0};
      half_sum_q <= '{default: '0};
      sum_ok <= '0;
      taken_total_q <= '{default: '0};
    end else begin
      if (!open_next) begin
        enable <= cfg_enable;
      end
      enable_summed[0] <= enable;
      enable_summed[1] <= enable_summed[0];
      half_sum_q <= half_sum;
      for (int k = 0; k < 5; k++) begin
        sum_ok[k] <= ({1'b0, sum} >= {1'b0, cfg_admit_threshold} + 13'(k));
      end
      taken_total_q[0] <= taken_total;
      taken_total_q[1] <= taken_total_q[0];
    end
  end

  assign taken_recent = {1'b0, taken_total_q[0]} + {1'b0, taken_total_q[1]};
  always_comb begin
    case (taken_recent)
      3'd0:    total_ok = sum_ok[0];
      3'd1:    total_ok = sum_ok[1];
      3'd2:    total_ok = sum_ok[2];
      3'd3:    total_ok = sum_ok[3];
      default: total_ok = sum_ok[4];
    endcase
  end
  assign sum_stale = (enable_summed[1] != enable);

  // NEXT CHUNK CHOICE
  // A head beat takes its own pointer from slice in_cluster in the same
  // cycle, so that slice must have one pointer more to be chosen again.
  // The choices after a head and after a tail are made side by side, and
  // the beat kind only selects between them.
  logic [2:0]           head_slice;
  logic                 is_head;
  logic                 is_tail;
  logic                 is_insert;
  logic [SLICES-1:0]    head_self;
  logic [SLICES-1:0]    head_pick;
  logic [SLICES-1:0]    tail_pick;
  logic                 head_ready;
  logic                 tail_ready;
  logic [SLICES-1:0]    next_pick;
  logic [2:0]           next_slice;
  logic                 next_ready;
  logic [INDEX_W-1:0]   next_index;
  logic [2:0]           current_slice;
  logic [INDEX_W-1:0]   current_index;
  logic [POINTER_W-1:0] packet_head;
  logic [2:0]           packet_cluster;

  // One-hot of the first slice in mask after from, with from itself last.
  // The order test depends on from alone, so each slice's blocking term is
  // one level of AND-OR over the mask.
  function automatic logic [SLICES-1:0] first_after(input logic [2:0] from, input logic [SLICES-1:0] mask);
    logic [SLICES-1:0] result;
    for (int s = 0; s < SLICES; s++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < SLICES; j++) begin
        if ((3'(j) - from - 3'd1) < (3'(s) - from - 3'd1)) begin
          blocked = blocked | mask[j];
        end
      end
      result[s] = mask[s] && !blocked;
    end
    return result;
  endfunction

  assign head_slice = beat_cluster;
  assign is_head = beat_kind == BEAT_HEAD;
  assign is_tail = beat_kind == BEAT_TAIL;
  assign is_insert = beat_kind == BEAT_INSERT;
  assign head_self = SLICES'(1) << head_slice;

  always_comb begin
    logic [SLICES-1:0] head_first;
    logic [SLICES-1:0] head_any;
    logic [SLICES-1:0] tail_first;
    logic [SLICES-1:0] tail_any;

    head_first = enable & ((head_self & above_threshold & at_least_2) | (~head_self & at_threshold & at_least_1));
    head_any = enable & ((head_self & at_least_2) | (~head_self & at_least_1));
    tail_first = enable & at_threshold & at_least_1;
    tail_any = enable & at_least_1;
    head_pick = first_after(head_slice, (head_first != '0) ? head_first : head_any);
    tail_pick = first_after(current_slice, (tail_first != '0) ? tail_first : tail_any);
  end

  assign head_ready = |(head_pick & ((head_self & queue_two) | (~head_self & queue_one)));
  assign tail_ready = |(tail_pick & queue_one);
  assign next_pick = is_head ? head_pick : tail_pick;
  assign next_ready = is_head ? head_ready : tail_ready;

  always_comb begin
    next_slice = '0;
    next_index = '0;
    for (int s = 0; s < SLICES; s++) begin
      next_slice = next_slice | ({3{next_pick[s]}} & 3'(s));
      if (is_head && head_self[s]) begin
        next_index = next_index | ({INDEX_W{next_pick[s]}} & queue_second[s]);
      end else begin
        next_index = next_index | ({INDEX_W{next_pick[s]}} & queue_first[s]);
      end
    end
  end

  // ACCEPTANCE
  logic [4:0] desc_outstanding;
  logic [4:0] desc_released;
  logic       desc_room;
  logic       admit;
  logic       write;
  logic       take_head;
  logic       take_next;

  assign admit = enable[head_slice] && at_least_1[head_slice] && total_ok;

  always_comb begin
    case (beat_kind)
      BEAT_HEAD:
        beat_accept = desc_room && !sum_stale
                      && (!admit || (queue_one[head_slice] && (beat_close || next_ready)));
      BEAT_TAIL:
        beat_accept = beat_close || next_ready;
      default:
        beat_accept = 1'b1;
    endcase
  end

  assign beat_admitted = admit;
  assign write = beat_valid && beat_accept && ((is_head && admit) || is_tail || is_insert);
  assign take_head = write && is_head;
  assign take_next = write && !is_insert && !beat_close;

  for (genvar s = 0; s < SLICES; s++) begin : g_taken
    assign taken[s] = {1'b0, take_head && head_self[s]} + {1'b0, take_next && next_pick[s]};
  end

  assign taken_total = {1'b0, take_head} + {1'b0, take_next};

  assign desc_released = desc_outstanding - {4'd0, desc_release};

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_outstanding <= '0;
      desc_room <= 1'b1;
    end else if (take_head) begin
      desc_outstanding <= desc_released + 5'd1;
      desc_room <= (desc_released != 5'(DESC_CREDITS - 1));
    end else begin
      desc_outstanding <= desc_released;
      desc_room <= (desc_released != 5'(DESC_CREDITS));
    end
  end

  // PACKET STATE
  assign open_next = write ? (!is_insert && !beat_close) : open;

  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
      current_slice <= '0;
      current_index <= '0;
      packet_head <= '0;
      packet_cluster <= '0;
    end else begin
      open <= open_next;
      if (take_next) begin
        current_slice <= next_slice;
        current_index <= next_index;
      end
      if (take_head) begin
        packet_head <= {head_slice, queue_first[head_slice]};
        packet_cluster <= head_slice;
      end
    end
  end

  // POINTER TAKES
  // Two pointers of one slice can be taken in one cycle, and ptr_take
  // returns one per cycle, so the surplus waits here.
  logic [1:0] take_owed [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_take
    logic [1:0] owed_by_taken [4];
    logic [3:0] send_by_taken;

    for (genvar k = 0; k < 3; k++) begin : g_by_taken
      logic [2:0] due;

      assign due = {1'b0, take_owed[s]} + 3'(k);
      assign owed_by_taken[k] = 2'(due - {2'b00, due != 3'd0});
      assign send_by_taken[k] = (due != 3'd0);
    end

    assign owed_by_taken[3] = owed_by_taken[2];
    assign send_by_taken[3] = send_by_taken[2];

    always_ff @(posedge clk) begin
      if (reset) begin
        take_owed[s] <= '0;
        ptr_take[s] <= 1'b0;
      end else begin
        take_owed[s] <= owed_by_taken[taken[s]];
        ptr_take[s] <= send_by_taken[taken[s]];
      end
    end

    assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0 || rst_n_pin !== 1'b1) take_owed[s] != 2'd3);
  end

  // WRITE BUS HEAD
  logic [2:0]          write_slice;
  logic [INDEX_W-1:0]  write_index;
  link_t               write_link;

  assign write_slice = is_head ? head_slice : current_slice;
  assign write_index = is_head ? queue_first[head_slice] : current_index;

  always_comb begin
    if (beat_close) begin
      write_link.next_slice = '0;
      write_link.next_index = '0;
      write_link.bytes = beat_bytes;
      write_link.last = 1'b1;
    end else begin
      write_link.next_slice = next_slice;
      write_link.next_index = next_index;
      write_link.bytes = 7'd64;
      write_link.last = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bus_valid <= '0;
      bus_zero <= 1'b0;
      bus_desc_valid <= 1'b0;
    end else begin
      bus_valid <= write ? (SLICES'(1) << write_slice) : '0;
      bus_zero <= is_insert;
      bus_desc_valid <= write && beat_close;
    end
  end

  // Data fields load in every cycle and are qualified by the valid bits.
  always_ff @(posedge clk) begin
    bus_index <= write_index;
    bus_link <= write_link;
    bus_desc_head <= is_head ? {head_slice, queue_first[head_slice]} : packet_head;
    bus_desc_length <= {beat_chunks, 6'd0} + {7'd0, beat_bytes};
    bus_desc_cluster <= is_head ? head_slice : packet_cluster;
    bus_desc_error <= beat_error;
  end

endmodule
