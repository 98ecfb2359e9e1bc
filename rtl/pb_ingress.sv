// Ingress skid buffer, framing checks and open-packet tracking.
module pb_ingress
  import pb_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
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
  output logic [CHUNK_W-1:0] beat_data,
  input  logic               beat_accept,
  input  logic               beat_admitted,   // a head beat was admitted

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

  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_pointer] <= in_data;
      entry_sop[write_pointer] <= in_sop;
      entry_eop[write_pointer] <= in_eop;
      entry_bytes[write_pointer] <= in_bytes;
      entry_cluster[write_pointer] <= in_cluster;
      entry_in_range[write_pointer] <= (in_bytes != 7'd0) && (in_bytes <= 7'd64);
      entry_full[write_pointer] <= (in_bytes == 7'd64);
      entry_short[write_pointer] <= (in_bytes != 7'd0) && (in_bytes < 7'd64);
    end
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

  // PACKET STATE
  logic       open;         // an admitted packet is open
  logic       dropping;     // a dropped packet is open
  logic [7:0] chunks;       // chunks of the open or dropped packet so far

  logic       head_sop;
  logic       head_eop;
  logic [6:0] head_bytes;
  logic       head_in_range;
  logic       head_full;
  logic       head_short;
  logic       chunk_256;

  assign head_sop = entry_sop[read_pointer];
  assign head_eop = entry_eop[read_pointer];
  assign head_bytes = entry_bytes[read_pointer];
  assign head_in_range = entry_in_range[read_pointer];
  assign head_full = entry_full[read_pointer];
  assign head_short = entry_short[read_pointer];

  assign beat_valid = (occupancy != 2'd0) && port_ready;
  assign beat_data = entry_data[read_pointer];
  assign beat_cluster = entry_cluster[read_pointer];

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
  assign chunk_256 = !head_sop && (chunks == 8'd255);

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

  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
      dropping <= 1'b0;
      chunks <= '0;
    end else if (beat_valid && beat_accept) begin
      case (beat_kind)
        BEAT_HEAD: begin
          open <= beat_admitted && !beat_close;
          dropping <= !beat_admitted && !beat_close;
          chunks <= 8'd1;
        end
        BEAT_TAIL: begin
          open <= !beat_close;
          chunks <= chunks + 8'd1;
        end
        BEAT_INSERT: begin
          open <= 1'b0;
        end
        default: begin
          if (beat_close) begin
            dropping <= 1'b0;
          end
          chunks <= chunks + 8'd1;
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
