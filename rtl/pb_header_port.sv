// Header read port of the cluster, answering chunk reads in request order.
module pb_header_port
  import pb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               port_enable,    // registered in the slice

  // CLUSTER SIDE
  input  logic               hdr_req_valid,
  output logic               hdr_req_ready,
  input  logic [INDEX_W-1:0] hdr_req_index,
  output logic               hdr_rsp_valid,
  output logic [CHUNK_W-1:0] hdr_rsp_data,

  // MACRO ARBITER
  output logic               read_valid,
  output logic [INDEX_W-1:0] read_index,
  input  logic               read_grant,
  input  logic [CHUNK_W-1:0] read_data
);

  logic               request_q;
  logic [INDEX_W-1:0] request_index_q;
  logic               ready_q;
  logic               accepted;
  logic [1:0]         count;
  logic [1:0]         count_next;
  logic [INDEX_W-1:0] queue [2];
  logic               from_queue;
  logic               push;
  logic               pop;
  logic               reading_q;
  logic               response_clk;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      request_q <= hdr_req_valid;
      ready_q <= hdr_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    request_index_q <= hdr_req_index;
  end

  assign accepted = request_q && ready_q;

  // REQUEST QUEUE
  // The registered request goes to the macros at once when the queue is
  // empty, so the queue only holds requests that a write or a gather delayed.
  assign from_queue = count != 2'd0;
  assign read_valid = from_queue || accepted;
  assign read_index = from_queue ? queue[0] : request_index_q;
  assign pop = read_grant && from_queue;
  assign push = accepted && !(read_grant && !from_queue);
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
      queue[0] <= request_index_q;
    end
    if (push && count_next == 2'd2) begin
      queue[1] <= request_index_q;
    end
  end

  // READY
  // A request accepted in this cycle is seen only in the next, so ready is
  // kept low unless the queue can take it and one more.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_req_ready <= 1'b0;
    end else begin
      hdr_req_ready <= port_enable && (count_next + 2'(hdr_req_ready)) < 2'd2;
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      hdr_rsp_valid <= 1'b0;
    end else begin
      reading_q <= read_grant;
      hdr_rsp_valid <= reading_q;
    end
  end

  pb_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (reading_q),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    hdr_rsp_data <= read_data;
  end

endmodule
