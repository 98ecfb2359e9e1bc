// Ingress skid buffer, framing checks and open-packet tracking.
module pb_ingress
  import pb_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               port_ready,      // registers have arrived

  input  logic               in_valid,
  output logic               in_ready,
  input  logic [CHUNK_W-1:0] in_data,
  input  logic               in_sop,
  input  logic               in_eop,
  input  logic [6:0]         in_bytes,
  input  logic [2:0]         in_cluster,

  output logic               beat_valid,
  output beat_kind_t         beat_kind,
  output logic               beat_close,      // the beat ends its packet
  output logic               beat_error,      // closed by a framing error
  output logic [6:0]         beat_bytes,      // byte count of its chunk, 1 to 64
  output logic [7:0]         beat_chunks,     // chunks before it in the packet
  output logic [2:0]         beat_cluster,
  input  logic               beat_accept,
  input  logic               beat_admitted,   // a head beat was admitted
  output logic [CHUNK_W-1:0] accepted_data,   // data of the beat accepted a cycle ago

  output logic               frame_error,
  output logic               drop,
  output logic               discard
);

  // SKID BUFFER
  logic [CHUNK_W-1:0] entry_data [2];
  logic [1:0]         entry_sop;
  logic [1:0]         entry_eop;
  logic [6:0]         entry_bytes [2];
  logic [2:0]         entry_cluster [2];
  logic [1:0]         entry_in_range;   // bytes 1 to 64
  logic [1:0]         entry_full;       // bytes 64
  logic [1:0]         entry_short;      // bytes 1 to 63
  logic               write_pointer;
  logic               read_pointer;
  logic [1:0]         occupancy;
  logic               push;
  logic               pop;
  logic [1:0]         occupancy_next;

  assign push = in_valid & in_ready;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_clk;

    pb_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_pointer == 1'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [CHUNK_W-1:0] data;
    logic               sop;
    logic               eop;
    logic [6:0]         bytes;
    logic [2:0]         cluster;
    logic               in_range;
    logic               full;
    logic               short;

    always_ff @(posedge entry_clk) begin
      data <= in_data;
      sop <= in_sop;
      eop <= in_eop;
      bytes <= in_bytes;
      cluster <= in_cluster;
      in_range <= (in_bytes != 7'd0) && (in_bytes <= 7'd64);
      full <= (in_bytes == 7'd64);
      short <= (in_bytes != 7'd0) && (in_bytes < 7'd64);
    end

    assign entry_data[e] = data;
    assign entry_sop[e] = sop;
    assign entry_eop[e] = eop;
    assign entry_bytes[e] = bytes;
    assign entry_cluster[e] = cluster;
    assign entry_in_range[e] = in_range;
    assign entry_full[e] = full;
    assign entry_short[e] = short;
  end

  assign occupancy_next = occupancy + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      occupancy <= '0;
      in_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      occupancy <= occupancy_next;
      in_ready <= port_ready && (occupancy_next != 2'd2);
    end
  end

  // HEAD OF THE BUFFER
  // The fields that classify a beat are held in registers for the entry at
  // the read pointer, so the distributor's decision starts from flops.
  logic       head_sop;
  logic       head_eop;
  logic [6:0] head_bytes;
  logic       head_in_range;
  logic       head_full;
  logic       head_short;
  logic       stay_sop;
  logic       stay_eop;
  logic [6:0] stay_bytes;
  logic [2:0] stay_cluster;
  logic       stay_in_range;
  logic       stay_full;
  logic       stay_short;

  // The head after a pop is the other entry, or the beat pushed into it.
  // Without a pop it stays, unless the buffer was empty and takes the push.
  always_comb begin
    if (push && (write_pointer == read_pointer)) begin
      stay_sop = in_sop;
      stay_eop = in_eop;
      stay_bytes = in_bytes;
      stay_cluster = in_cluster;
      stay_in_range = (in_bytes != 7'd0) && (in_bytes <= 7'd64);
      stay_full = (in_bytes == 7'd64);
      stay_short = (in_bytes != 7'd0) && (in_bytes < 7'd64);
    end else begin
      stay_sop = head_sop;
      stay_eop = head_eop;
      stay_bytes = head_bytes;
      stay_cluster = beat_cluster;
      stay_in_range = head_in_range;
      stay_full = head_full;
      stay_short = head_short;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_sop <= 1'b0;
      head_eop <= 1'b0;
      head_bytes <= '0;
      beat_cluster <= '0;
      head_in_range <= 1'b0;
      head_full <= 1'b0;
      head_short <= 1'b0;
    end else if (!pop) begin
      head_sop <= stay_sop;
      head_eop <= stay_eop;
      head_bytes <= stay_bytes;
      beat_cluster <= stay_cluster;
      head_in_range <= stay_in_range;
      head_full <= stay_full;
      head_short <= stay_short;
    end else if (push) begin
      head_sop <= in_sop;
      head_eop <= in_eop;
      head_bytes <= in_bytes;
      beat_cluster <= in_cluster;
      head_in_range <= (in_bytes != 7'd0) && (in_bytes <= 7'd64);
      head_full <= (in_bytes == 7'd64);
      head_short <= (in_bytes != 7'd0) && (in_bytes < 7'd64);
    end else begin
      head_sop <= entry_sop[~read_pointer];
      head_eop <= entry_eop[~read_pointer];
      head_bytes <= entry_bytes[~read_pointer];
      beat_cluster <= entry_cluster[~read_pointer];
      head_in_range <= entry_in_range[~read_pointer];
      head_full <= entry_full[~read_pointer];
      head_short <= entry_short[~read_pointer];
    end
  end

  // PACKET STATE
  logic       open;         // an admitted packet is open
  logic       dropping;     // a dropped packet is open
  logic [7:0] chunks;       // chunks of the open or dropped packet so far
  logic       chunk_255;    // chunks is 255
  logic       chunk_256;

  assign beat_valid = (occupancy != 2'd0) && port_ready;

  always_comb begin
    if (head_sop) begin
      beat_kind = open ? BEAT_INSERT : BEAT_HEAD;
    end else begin
      beat_kind = open ? BEAT_TAIL : BEAT_DISCARD;
    end
  end

  assign beat_chunks = (beat_kind == BEAT_HEAD) ? 8'd0 : chunks;

  // FRAMING
  // Only a head beat starts at chunk 0, so only a later beat can be the
  // 256th chunk of its packet.
  assign chunk_256 = !head_sop && chunk_255;

  always_comb begin
    beat_close = 1'b1;
    beat_error = 1'b1;
    beat_bytes = 7'd64;
    if (beat_kind == BEAT_INSERT) begin
      beat_bytes = 7'd1;
    end else if (chunk_256 && !(head_eop && head_short)) begin
      beat_bytes = 7'd63;
    end else if (head_eop) begin
      if (head_in_range) begin
        beat_error = 1'b0;
        beat_bytes = head_bytes;
      end
    end else if (!head_full) begin
      if (head_in_range) begin
        beat_bytes = head_bytes;
      end
    end else begin
      beat_close = 1'b0;
      beat_error = 1'b0;
    end
  end

  assign pop = beat_valid && beat_accept && (beat_kind != BEAT_INSERT);

  // ACCEPTED DATA
  // The skid entries serve as the first write-bus stage. A popped entry is
  // not written again in the cycle of its pop, because the buffer was either
  // full, with in_ready low, or pushing into the other entry.
  logic last_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_read <= 1'b0;
    end else begin
      last_read <= read_pointer;
    end
  end

  assign accepted_data = entry_data[last_read];

  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
      dropping <= 1'b0;
      chunks <= '0;
      chunk_255 <= 1'b0;
    end else if (beat_valid && beat_accept) begin
      case (beat_kind)
        BEAT_HEAD: begin
          open <= beat_admitted && !beat_close;
          dropping <= !beat_admitted && !beat_close;
          chunks <= 8'd1;
          chunk_255 <= 1'b0;
        end
        BEAT_TAIL: begin
          open <= !beat_close;
          chunks <= chunks + 8'd1;
          chunk_255 <= (chunks == 8'd254);
        end
        BEAT_INSERT: begin
          open <= 1'b0;
        end
        default: begin
          if (beat_close) begin
            dropping <= 1'b0;
          end
          chunks <= chunks + 8'd1;
          chunk_255 <= (chunks == 8'd254);
        end
      endcase
    end
  end

  // EVENT PULSES
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_error <= 1'b0;
      drop <= 1'b0;
      discard <= 1'b0;
    end else begin
      frame_error <= beat_valid && beat_accept && beat_error
                     && ((beat_kind == BEAT_TAIL) || (beat_kind == BEAT_INSERT)
                         || ((beat_kind == BEAT_HEAD) && beat_admitted));
      drop <= beat_valid && beat_accept && (beat_kind == BEAT_HEAD) && !beat_admitted;
      discard <= beat_valid && beat_accept && (beat_kind == BEAT_DISCARD) && !dropping;
    end
  end

endmodule
