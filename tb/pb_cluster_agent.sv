module pb_cluster_agent #(
  parameter int ID = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cluster_rst_n,     // the cluster's own reset
  output logic         hdr_req_valid,
  input  logic         hdr_req_ready,
  output logic [7:0]   hdr_req_index,
  input  logic         hdr_rsp_valid,
  input  logic [511:0] hdr_rsp_data,
  output logic         gth_req_valid,
  input  logic         gth_req_ready,
  output logic [10:0]  gth_req_head,
  output logic         gth_req_free,
  output logic         gth_req_tag,
  input  logic         gth_valid,
  input  logic [127:0] gth_data,
  input  logic         gth_tag,
  input  logic         gth_last,
  input  logic [4:0]   gth_bytes,
  output logic         gth_credit
);
  import pb_model_pkg::*;

  typedef struct {
    pb_packet packet;
    bit free;
    bit unchecked;
    bit then_free;
    int chunk;
    int beat;
    int received;
  } request_t;

  pb_random rng;
  string who;

  pb_packet header_queue[$];       // one entry per header read still to issue
  pb_packet header_open[$];        // accepted reads in order, null when unchecked
  pb_packet header_request;
  request_t gather_queue[$];
  request_t gather_request;
  request_t in_flight[2][$];
  pb_packet free_packet[$];
  longint free_due[$];

  int low_edges = 0;
  int own_low_edges = 0;
  int high_edges = 0;
  bit armed = 0;
  bit settling = 0;                    // within 8 cycles of the end of a full-length reset
  int credit = 0;                      // credits the port holds, as counted here
  int owed = 0;                        // credits still to return
  bit credit_started = 0;
  bit chunk_open = 0;
  bit chunk_tag = 0;
  bit next_tag = 0;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed, 100 + ID);
    who = $sformatf("port %0d", ID);
    hdr_req_valid = 0;
    hdr_req_index = 0;
    gth_req_valid = 0;
    gth_req_head = 0;
    gth_req_free = 0;
    gth_req_tag = 0;
    gth_credit = 0;
  end

  // RESET
  function automatic void clear();
    header_queue.delete();
    header_open.delete();
    header_request = null;
    gather_queue.delete();
    in_flight[0].delete();
    in_flight[1].delete();
    free_packet.delete();
    free_due.delete();
    directed[ID].delete();
    credit = 0;
    owed = 0;
    credit_started = 0;
    chunk_open = 0;
    next_tag = 0;
  endfunction

  function automatic void check_quiet(string when);
    if (hdr_req_ready !== 1'b0 || gth_req_ready !== 1'b0)
      fail($sformatf("%s accepts a request %s", who, when));
    if (hdr_rsp_valid !== 1'b0 || gth_valid !== 1'b0)
      fail($sformatf("%s sends a response %s", who, when));
  endfunction

  // HEADER READS
  function automatic void header_response();
    pb_packet p;
    logic [511:0] mask;
    if (header_open.size() == 0) begin
      fail($sformatf("%s header response with no read open", who));
      return;
    end
    p = header_open.pop_front();
    if (p == null)
      return;
    mask = byte_mask(p.bytes[0]);
    if ((hdr_rsp_data & mask) !== (p.head_data() & mask))
      fail($sformatf("%s header read of %s returned %h, expected %h", who, p.name(),
                     hdr_rsp_data & mask, p.head_data() & mask));
    p.header_pending--;
    if (p.header_pending == 0)
      plan_gather(p);
  endfunction

  function automatic void plan_gather(pb_packet p);
    request_t r;
    r.packet = p;
    r.unchecked = 0;
    r.chunk = 0;
    r.beat = 0;
    r.received = 0;
    r.free = !p.plain_first;
    r.then_free = p.plain_first;
    gather_queue.push_back(r);
  endfunction

  function automatic void take_packet(pb_packet p);
    int reads = 0;
    if (rng.chance(header_pct))
      reads = rng.range(1, 2);
    p.plain_first = rng.chance(plain_pct);
    p.header_pending = reads;
    for (int i = 0; i < reads; i++)
      header_queue.push_back(p);
    if (reads == 0)
      plan_gather(p);
  endfunction

  // GATHER BEATS
  function automatic void gather_beat();
    request_t r;
    pb_packet p;
    int t = gth_tag;
    int beats_in_chunk;
    int bytes;
    bit last;
    logic [127:0] mask;
    beats[ID]++;
    if (first_beat[ID] < 0)
      first_beat[ID] = cycle;
    last_beat[ID] = cycle;
    if (record_beats[ID])
      beat_cycles[ID].push_back(cycle);
    credit--;
    if (credit < 0)
      fail($sformatf("%s sent a beat with no credit", who));
    owed++;
    if (in_flight[t].size() == 0) begin
      fail($sformatf("%s beat on tag %0d with no gather open", who, t));
      return;
    end
    r = in_flight[t][0];
    if (r.unchecked) begin
      chunk_open = 0;
      if (gth_last)
        void'(in_flight[t].pop_front());
      return;
    end
    if (chunk_open && chunk_tag != t)
      fail($sformatf("%s beat of tag %0d inside a chunk of tag %0d", who, t, chunk_tag));
    p = r.packet;
    beats_in_chunk = (p.bytes[r.chunk] + 15) / 16;
    bytes = p.beat_bytes(r.chunk, r.beat);
    last = r.chunk == p.chunks() - 1 && r.beat == beats_in_chunk - 1;
    mask = byte_mask(bytes);
    if (record_beats[ID] && r.beat == 0) begin
      chunk_start_t start;
      start.cycle = cycle;
      start.tag = t;
      start.packet = p.id;
      start.chunk = r.chunk;
      start.beats = beats_in_chunk;
      chunk_starts[ID].push_back(start);
    end
    if (gth_bytes != bytes || gth_last != last)
      fail($sformatf("%s beat %0d of chunk %0d of %s has %0d bytes, last %0d, expected %0d, %0d",
                     who, r.beat, r.chunk, p.name(), gth_bytes, gth_last, bytes, last));
    else if ((gth_data & mask) !== (p.beat_data(r.chunk, r.beat) & mask))
      fail($sformatf("%s beat %0d of chunk %0d of %s is %h, expected %h", who, r.beat, r.chunk,
                     p.name(), gth_data & mask, p.beat_data(r.chunk, r.beat) & mask));
    if (r.beat == beats_in_chunk - 1) begin
      r.chunk++;
      r.beat = 0;
      chunk_open = 0;
    end else begin
      r.beat++;
      chunk_open = 1;
      chunk_tag = t;
    end
    r.received++;
    in_flight[t][0] = r;
    if (last || gth_last) begin
      void'(in_flight[t].pop_front());
      chunk_open = 0;
      gathers_done[ID]++;
      if (r.free) begin
        free_packet.push_back(p);
        free_due.push_back(cycle + FREE_SETTLE);
      end else if (r.then_free) begin
        r.free = 1;
        r.then_free = 0;
        r.chunk = 0;
        r.beat = 0;
        r.received = 0;
        gather_queue.push_back(r);
      end
    end
  endfunction

  function automatic void gather_accepted();
    request_t r = gather_request;
    in_flight[gth_req_tag].push_back(r);
    if (record_beats[ID])
      request_cycles[ID].push_back(cycle);
    if (r.free && r.packet != null)
      model.free_start(r.packet);
  endfunction

  // A request waits for the context of its tag, so it goes to the tag with
  // the fewer beats still to come.
  function automatic int quicker_tag();
    int remaining[2];
    for (int t = 0; t < 2; t++) begin
      remaining[t] = 0;
      foreach (in_flight[t][i])
        if (!in_flight[t][i].unchecked)
          remaining[t] += in_flight[t][i].packet.beats() - in_flight[t][i].received;
    end
    if (remaining[0] == remaining[1])
      return next_tag;
    return remaining[0] < remaining[1] ? 0 : 1;
  endfunction

  function automatic void next_gather();
    request_t r;
    int tag;
    if (directed[ID].size() > 0) begin
      gather_t g = directed[ID].pop_front();
      r.packet = g.packet;
      r.free = g.free;
      r.unchecked = g.unchecked;
      r.then_free = 0;
      r.chunk = 0;
      r.beat = 0;
      r.received = 0;
      tag = g.tag;
    end else if (gather_queue.size() > 0 && !rng.chance(request_gap_pct)) begin
      r = gather_queue.pop_front();
      tag = -1;
    end else begin
      gth_req_valid <= 0;
      return;
    end
    if (tag < 0) begin
      if (alternate_tags)
        tag = quicker_tag();
      else
        tag = rng.below(2);
      next_tag = !tag;
    end
    gather_request = r;
    gth_req_valid <= 1;
    gth_req_head <= r.packet.head;
    gth_req_free <= r.free;
    gth_req_tag <= tag;
  endfunction

  function automatic void next_header();
    if (header_open.size() >= 2 || header_queue.size() == 0 || rng.chance(request_gap_pct)) begin
      hdr_req_valid <= 0;
      return;
    end
    header_request = header_queue.pop_front();
    hdr_req_valid <= 1;
    hdr_req_index <= header_request.head[7:0];
  endfunction

  // CLOCKED AGENT
  // The checks follow the block's reset, the requests and credits the
  // cluster's own, which may end a few cycles before or after it.
  always @(posedge clk) begin
    if (!cluster_rst_n) begin
      own_low_edges++;
      if (own_low_edges == 1)
        clear();
    end else begin
      own_low_edges = 0;
    end

    if (!cluster_rst_n) begin
      if (!rst_n) begin
        low_edges++;
        high_edges = 0;
        if (low_edges == 1)
          clear();
        if (low_edges >= 5) begin
          armed = 1;
          check_quiet("in reset");
        end
      end else begin
        high_edges++;
        if (high_edges == 1) begin
          settling = low_edges >= 5;
          low_edges = 0;
        end
        if (high_edges <= 8 && settling)
          check_quiet($sformatf("%0d cycles after rst_n rose", high_edges));
      end
      gth_req_valid <= 0;
      gth_credit <= 0;
      hdr_req_valid <= 0;
    end else if (!rst_n) begin
      low_edges++;
      high_edges = 0;
      if (low_edges == 1)
        clear();
      if (low_edges >= 5) begin
        armed = 1;
        check_quiet("in reset");
      end
      gth_req_valid <= 0;
      gth_credit <= 0;
      if (first_access && low_edges >= 5) begin
        header_request = null;
        hdr_req_valid <= 1;
        hdr_req_index <= rng.below(256);
      end else begin
        hdr_req_valid <= 0;
      end
    end else begin
      high_edges++;
      if (high_edges == 1) begin
        settling = low_edges >= 5;
        low_edges = 0;
      end
      if (high_edges <= 8 && settling)
        check_quiet($sformatf("%0d cycles after rst_n rose", high_edges));
      if (armed && $isunknown({hdr_req_ready, gth_req_ready, hdr_rsp_valid, gth_valid}))
        fail($sformatf("%s has an unknown control output", who));

      // responses and beats
      if (hdr_rsp_valid)
        header_response();
      if (gth_valid)
        gather_beat();
      credit += gth_credit;
      if (credit > 63)
        fail($sformatf("%s was given more than 63 credits", who));

      // frees that have settled
      while (free_due.size() > 0 && free_due[0] <= cycle) begin
        void'(free_due.pop_front());
        model.free_done(free_packet.pop_front());
      end

      // new packets
      if (gather_on[ID] && model.inbox[ID].size() > 0)
        take_packet(model.inbox[ID].pop_front());

      // header port
      if (hdr_req_valid && hdr_req_ready) begin
        header_open.push_back(header_request);
        next_header();
      end else if (!hdr_req_valid) begin
        next_header();
      end

      // gather port
      if (gth_req_valid && gth_req_ready) begin
        gather_accepted();
        next_gather();
      end else if (!gth_req_valid) begin
        next_gather();
      end

      // credits
      if (!credit_started && gth_req_ready) begin
        credit_started = 1;
        owed += full_credit[ID];
      end
      if (credit_started && credit_more[ID] > 0) begin
        owed += credit_more[ID];
        credit_more[ID] = 0;
      end
      if (owed > 0 && !credit_stop[ID] && credit_budget[ID] != 0 && rng.chance(credit_pct[ID])) begin
        owed--;
        if (credit_budget[ID] > 0)
          credit_budget[ID]--;
        gth_credit <= 1;
      end else begin
        gth_credit <= 0;
      end
    end

    loaded[ID] = model.inbox[ID].size() > 0 || header_queue.size() > 0 || gather_queue.size() > 0
                 || gth_req_valid;
    agent_idle[ID] = header_queue.size() == 0 && header_open.size() == 0 && gather_queue.size() == 0
                     && in_flight[0].size() == 0 && in_flight[1].size() == 0 && free_due.size() == 0
                     && directed[ID].size() == 0 && !gth_req_valid && !(hdr_req_valid && header_request != null)
                     && (!gather_on[ID] || model.inbox[ID].size() == 0);
  end

  // Beats still expected on a tag, for tests that wait on one gather.
  function automatic int open_on(int tag);
    return in_flight[tag].size();
  endfunction

endmodule
