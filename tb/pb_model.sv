package pb_model_pkg;

  import pb_pkg::SLICES;
  import pb_pkg::CHUNKS;

  // REGISTER MAP
  localparam logic [11:0] REG_ENABLE = 12'h000;
  localparam logic [11:0] REG_TAIL = 12'h004;
  localparam logic [11:0] REG_ADMIT = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_FRAME_ERRORS = 12'h010;
  localparam logic [11:0] REG_DROPS = 12'h014;
  localparam logic [11:0] REG_DOUBLE_FREES = 12'h018;
  localparam logic [11:0] REG_DISCARDS = 12'h01C;
  localparam logic [11:0] REG_FREE_COUNT = 12'h020;

  localparam int DEFAULT_ENABLE = 'hFF;
  localparam int DEFAULT_TAIL = 16;
  localparam int DEFAULT_ADMIT = 256;
  localparam int MAX_CHUNKS = 256;
  localparam int DROPS_LIMIT = 'hFFFF;      // DROPS holds here, the other counters wrap
  localparam int TOTAL_CHUNKS = SLICES * CHUNKS;
  localparam int FREE_SETTLE = 16;          // clk cycles from a last beat until its frees are counted

  localparam int NO = 0;
  localparam int YES = 1;
  localparam int MAYBE = 2;

  localparam int IDLE = 0;
  localparam int STORING = 1;
  localparam int DROPPING = 2;

  // FAILURES
  int fails = 0;

  function automatic void fail(string reason);
    fails++;
    $error("BENCH FAIL %s", reason);
  endfunction

  // DATA
  function automatic logic [31:0] data_word(int unsigned key, int unsigned word);
    logic [31:0] h;
    h = key * 32'h9E3779B1 + word * 32'h85EBCA77 + 32'h27D4EB2F;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  function automatic logic [511:0] chunk_data(int unsigned key);
    logic [511:0] data;
    for (int w = 0; w < 16; w++)
      data[32*w +: 32] = data_word(key, w);
    return data;
  endfunction

  // Mask of the low bytes of a beat or chunk.
  function automatic logic [511:0] byte_mask(int bytes);
    logic [511:0] mask;
    mask = '0;
    for (int b = 0; b < bytes && b < 64; b++)
      mask[8*b +: 8] = 8'hFF;
    return mask;
  endfunction

  // RANDOM NUMBERS
  // Each agent keeps its own generator, so a run repeats in any simulator.
  class pb_random;
    logic [63:0] state;

    function new(int unsigned seed, int unsigned stream);
      state = {seed ^ 32'h9E3779B9, stream * 32'h85EBCA6B + 32'h1};
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      logic [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545F4914F6CDD1D;
      return product[63:32];
    endfunction

    function int below(int n);
      if (n <= 1)
        return 0;
      return int'(next() % n);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int pct);
      return below(100) < pct;
    endfunction
  endclass

  // PACKETS
  class pb_packet;
    int id = 0;
    int cluster = 0;
    int length = 0;
    bit error = 0;
    int admit = YES;           // or MAYBE until its descriptor settles it
    bit closed = 0;
    int bytes[$];              // per chunk, 1 to 64
    int unsigned keys[$];      // per chunk, the data of its ingress beat
    bit zero[$];               // per chunk, the 1-byte end chunk of value 0
    int slices[$];             // per chunk, -1 where the model cannot tell
    int head = -1;
    bit freeing = 0;
    bit freed = 0;
    int header_pending = 0;
    bit plain_first = 0;

    function int chunks();
      return bytes.size();
    endfunction

    function int beats();
      int total = 0;
      foreach (bytes[k])
        total += (bytes[k] + 15) / 16;
      return total;
    endfunction

    function string name();
      return $sformatf("packet %0d (cluster %0d, %0d bytes, head 0x%03h)", id, cluster, length, head);
    endfunction

    // Expected data of beat j of chunk k, and its byte count.
    function logic [127:0] beat_data(int k, int j);
      logic [127:0] data;
      if (zero[k])
        return '0;
      for (int w = 0; w < 4; w++)
        data[32*w +: 32] = data_word(keys[k], 4 * j + w);
      return data;
    endfunction

    function int beat_bytes(int k, int j);
      int remaining = bytes[k] - 16 * j;
      return remaining > 16 ? 16 : remaining;
    endfunction

    function logic [511:0] head_data();
      if (zero[0])
        return '0;
      return chunk_data(keys[0]);
    endfunction
  endclass

  // MODEL
  class pb_model;

    // configuration in force in the core
    bit [7:0] enable = DEFAULT_ENABLE;
    int tail = DEFAULT_TAIL;
    int admit = DEFAULT_ADMIT;
    bit config_known = 1;

    // Free counts as bounds: lo leaves out frees still in flight and
    // counts unsettled packets as stored, hi does the opposite.
    int lo[SLICES];
    int hi[SLICES];
    int total_lo = TOTAL_CHUNKS;
    int total_hi = TOTAL_CHUNKS;
    bit placement_known = 1;

    // ingress state
    int state = IDLE;
    pb_packet open;
    int open_chunks = 0;
    bit [7:0] open_enable = DEFAULT_ENABLE;
    int next_slice = -1;

    pb_packet expected[$];
    pb_packet by_head[2048];
    pb_packet inbox[SLICES][$];
    pb_packet stored[$];
    bit route = 1;

    // counters
    int frame_errors = 0;
    int drops = 0;
    int double_frees = 0;
    int discards = 0;
    int packets = 0;
    int maybes = 0;
    int descriptors = 0;
    int admitted = 0;

    function new();
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < SLICES; s++) begin
        lo[s] = CHUNKS;
        hi[s] = CHUNKS;
        inbox[s].delete();
      end
      total_lo = TOTAL_CHUNKS;
      total_hi = TOTAL_CHUNKS;
      placement_known = 1;
      state = IDLE;
      open = null;
      open_chunks = 0;
      next_slice = -1;
      expected.delete();
      stored.delete();
      foreach (by_head[i])
        by_head[i] = null;
      frame_errors = 0;
      drops = 0;
      double_frees = 0;
      discards = 0;
      maybes = 0;
    endfunction

    function void set_config(bit [7:0] new_enable, int new_tail, int new_admit);
      enable = new_enable;
      tail = new_tail;
      admit = new_admit;
      config_known = 1;
    endfunction

    function void lose_config();
      config_known = 0;
      placement_known = 0;
    endfunction

    // Start again from an empty buffer. Only valid once every packet is
    // gathered with free and the frees have settled.
    function void resync();
      settle();
      for (int s = 0; s < SLICES; s++) begin
        lo[s] = CHUNKS;
        hi[s] = CHUNKS;
      end
      total_lo = TOTAL_CHUNKS;
      total_hi = TOTAL_CHUNKS;
      placement_known = config_known;
    endfunction

    // At a quiet point every packet still waiting for a descriptor was
    // either dropped (if unsettled) or lost by the block.
    function void settle();
      while (expected.size() > 0) begin
        pb_packet p = expected.pop_front();
        if (p.admit == MAYBE)
          settle_packet(p, 0);
        else
          fail($sformatf("no descriptor for %s", p.name()));
      end
    endfunction

    function bit exact();
      return placement_known && config_known;
    endfunction

    // ADMISSION
    function int three(bit surely, bit surely_not);
      if (surely)
        return YES;
      if (surely_not)
        return NO;
      return MAYBE;
    endfunction

    function int admission(int cluster);
      int head_ok;
      int total_ok;
      int sum_lo = 0;
      int sum_hi = 0;
      if (!config_known)
        return MAYBE;
      if (!enable[cluster])
        return NO;
      if (placement_known)
        head_ok = three(lo[cluster] >= 1, hi[cluster] < 1);
      else
        head_ok = MAYBE;
      if (enable == 8'hFF) begin
        sum_lo = total_lo;
        sum_hi = total_hi;
      end else begin
        for (int s = 0; s < SLICES; s++)
          if (enable[s]) begin
            sum_lo += lo[s];
            sum_hi += hi[s];
          end
      end
      if (admit <= 0)
        total_ok = YES;
      else if (enable != 8'hFF && !placement_known)
        total_ok = MAYBE;
      else
        total_ok = three(sum_lo >= admit, sum_hi < admit);
      if (head_ok == NO || total_ok == NO)
        return NO;
      if (head_ok == YES && total_ok == YES)
        return YES;
      return MAYBE;
    endfunction

    // PLACEMENT
    // The slice of the next tail chunk after slice prev, or -1 for a stall.
    // sure is 0 when the free-count bounds leave the choice open.
    function int choose(int prev, bit [7:0] set, output bit sure);
      int q;
      sure = 0;
      if (!exact() || prev < 0)
        return -1;
      for (int i = 1; i <= SLICES; i++) begin
        int s = (prev + i) % SLICES;
        if (!set[s])
          continue;
        q = three(lo[s] >= tail && lo[s] >= 1, hi[s] < tail || hi[s] < 1);
        if (q == MAYBE)
          return -1;
        if (q == YES) begin
          sure = 1;
          return s;
        end
      end
      for (int i = 1; i <= SLICES; i++) begin
        int s = (prev + i) % SLICES;
        if (!set[s])
          continue;
        q = three(lo[s] >= 1, hi[s] < 1);
        if (q == MAYBE)
          return -1;
        if (q == YES) begin
          sure = 1;
          return s;
        end
      end
      return -1;
    endfunction

    function void take(int s, bit sure);
      total_lo--;
      if (open.admit == YES)
        total_hi--;
      if (sure && s >= 0 && open.admit == YES && placement_known) begin
        lo[s]--;
        hi[s]--;
      end else begin
        placement_known = 0;
      end
    endfunction

    function void add_chunk(int bytes, int unsigned key, bit zero);
      open.bytes.push_back(bytes);
      open.keys.push_back(key);
      open.zero.push_back(zero);
      open.slices.push_back(next_slice);
      open.length += bytes;
      open_chunks++;
    endfunction

    function void choose_next();
      bit sure;
      int prev = open.slices[open.slices.size() - 1];
      next_slice = choose(prev, open_enable, sure);
      take(next_slice, sure);
      if (!sure)
        next_slice = -1;
    endfunction

    function void close(bit error);
      open.closed = 1;
      open.error = error;
      if (error && open.admit == YES)
        frame_errors++;
      state = IDLE;
      open = null;
      next_slice = -1;
    endfunction

    function void start(int cluster);
      int decision = admission(cluster);
      packets++;
      open_chunks = 0;
      if (decision == NO) begin
        count_drop();
        state = DROPPING;
        open = null;
        return;
      end
      open = new();
      open.id = packets;
      open.cluster = cluster;
      open.admit = decision;
      if (decision == MAYBE)
        maybes++;
      else
        admitted++;
      open_enable = enable;
      state = STORING;
      expected.push_back(open);
      next_slice = cluster;
      take(cluster, 1);
    endfunction

    function void count_drop();
      if (drops < DROPS_LIMIT)
        drops++;
    endfunction

    // INGRESS
    // One accepted beat, in the order the block accepted them.
    function void beat(int unsigned key, bit sop, bit eop, int bytes, int cluster);
      bit closes;
      bit error;
      int count;
      if (state == STORING && sop) begin
        add_chunk(1, 0, 1);
        close(1);
      end else if (state == DROPPING && sop) begin
        state = IDLE;
      end
      if (state == IDLE) begin
        if (!sop) begin
          discards++;
          return;
        end
        start(cluster);
      end

      closes = 0;
      error = 0;
      count = bytes;
      if (open_chunks == MAX_CHUNKS - 1 && !(eop && bytes >= 1 && bytes <= 63)) begin
        closes = 1;
        error = 1;
        count = 63;
      end else if (eop) begin
        closes = 1;
        if (bytes == 0 || bytes > 64) begin
          error = 1;
          count = 64;
        end
      end else if (bytes != 64) begin
        closes = 1;
        error = 1;
        if (bytes == 0 || bytes > 64)
          count = 64;
      end

      if (state == DROPPING) begin
        open_chunks++;
        if (closes)
          state = IDLE;
        return;
      end
      add_chunk(count, key, 0);
      if (closes)
        close(error);
      else
        choose_next();
    endfunction

    function bit packet_open();
      return state != IDLE;
    endfunction

    // DESCRIPTORS
    function void settle_packet(pb_packet p, bit stored_now);
      maybes--;
      if (stored_now) begin
        p.admit = YES;
        admitted++;
        total_hi -= p.chunks();
        if (p.error)
          frame_errors++;
      end else begin
        count_drop();
        total_lo += p.chunks();
      end
    endfunction

    function pb_packet descriptor(int head, int length, int cluster, bit error);
      pb_packet p;
      forever begin
        bit match;
        if (expected.size() == 0) begin
          fail($sformatf("descriptor (head 0x%03h, %0d bytes, cluster %0d, error %0d) for no stored packet",
                         head, length, cluster, error));
          return null;
        end
        p = expected.pop_front();
        match = p.closed && p.cluster == cluster && p.length == length && p.error == error;
        if (p.admit == MAYBE) begin
          settle_packet(p, match);
          if (match)
            break;
          continue;
        end
        if (!match) begin
          fail($sformatf("descriptor (head 0x%03h, %0d bytes, cluster %0d, error %0d) where %s, error %0d was due",
                         head, length, cluster, error, p.name(), p.error));
          return null;
        end
        break;
      end
      descriptors++;
      p.head = head;
      if (head[10:8] != cluster)
        fail($sformatf("%s has its head in slice %0d", p.name(), head[10:8]));
      if (by_head[head] != null && !by_head[head].freeing)
        fail($sformatf("%s took the head of %s, which is still stored", p.name(), by_head[head].name()));
      by_head[head] = p;
      if (route)
        inbox[cluster].push_back(p);
      else
        stored.push_back(p);
      return p;
    endfunction

    // FREES
    // A freeing gather of a packet that is already freed, with its chunks
    // not yet reused, counts a double free for every chunk.
    function void free_start(pb_packet p);
      if (p.freed) begin
        double_frees += p.chunks();
        return;
      end
      if (p.freeing)
        return;
      p.freeing = 1;
      total_hi += p.chunks();
      if (placement_known)
        foreach (p.slices[k]) begin
          if (p.slices[k] < 0)
            placement_known = 0;
          else
            hi[p.slices[k]]++;
        end
    endfunction

    function void free_done(pb_packet p);
      if (p.freed)
        return;
      p.freed = 1;
      total_lo += p.chunks();
      if (placement_known)
        foreach (p.slices[k])
          if (p.slices[k] >= 0)
            lo[p.slices[k]]++;
      if (p.head >= 0 && by_head[p.head] == p)
        by_head[p.head] = null;
    endfunction

    function int live();
      int count = 0;
      foreach (by_head[i])
        if (by_head[i] != null)
          count++;
      return count;
    endfunction

    function int expected_free(int s);
      return lo[s];
    endfunction

  endclass

  pb_model model = new();

  // AGENT CONTROL
  bit gather_on[SLICES] = '{default: 0};
  bit credit_stop[SLICES] = '{default: 0};
  int full_credit[SLICES] = '{default: 0};
  int credit_pct[SLICES] = '{default: 0};
  int header_pct = 0;
  int plain_pct = 0;
  int request_gap_pct = 0;
  bit alternate_tags = 1;
  bit first_access = 0;          // hold a header read across a core reset

  // Directed gathers, taken before the cluster's own packets.
  typedef struct {
    pb_packet packet;
    bit free;
    int tag;                     // -1 for the agent's choice
    bit unchecked;               // beats of this request are not compared
  } gather_t;

  gather_t directed[SLICES][$];

  // AGENT STATUS
  bit agent_idle[SLICES] = '{default: 0};
  int beats[SLICES] = '{default: 0};
  int gathers_done[SLICES] = '{default: 0};
  longint first_beat[SLICES] = '{default: 0};
  longint last_beat[SLICES] = '{default: 0};
  bit loaded[SLICES] = '{default: 0};    // a further gather is waiting to be requested
  bit record_beats[SLICES] = '{default: 0};
  longint beat_cycles[SLICES][$];
  longint request_cycles[SLICES][$];      // accepted gather requests while recording
  int credit_budget[SLICES] = '{default: -1};   // credits still to return, -1 for no limit
  int credit_more[SLICES] = '{default: 0};      // credits to return once, beyond full_credit

  // First beat of every chunk while recording.
  typedef struct {
    longint cycle;
    int tag;
    int packet;
    int chunk;
    int beats;
  } chunk_start_t;

  chunk_start_t chunk_starts[SLICES][$];
  longint cycle = 0;

endpackage
