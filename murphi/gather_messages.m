-- SIZES
const
  PORTS: 2;
  SLICES: 2;
  INDICES: 1;            -- chunks per slice
  CHUNKS: 2;
  PACKETS: 2;            -- packet numbers live at once
  MAX_CHUNKS: 2;
  BEATS: 2;              -- beats of a full chunk, reserved per chunk request
  DEPTH: 3;              -- return slots per port
  READERS: 2;            -- open gathers of one packet
  GATHERS: 3;            -- open gathers in all

type
  port_t: scalarset(PORTS);
  slice_t: 0..SLICES-1;
  chunk_t: 0..CHUNKS-1;  -- pointer, slice * INDICES + index
  tag_t: scalarset(2);
  packet_t: scalarset(PACKETS);
  position_t: 0..MAX_CHUNKS-1;
  length_t: 0..MAX_CHUNKS;
  beat_t: 0..BEATS-1;
  beats_t: 1..BEATS;
  slot_t: 0..DEPTH-1;
  used_t: 0..DEPTH;

  -- STORAGE
  chunk_r: record
    next: chunk_t;
    beats: beats_t;
    last: boolean;
    packet: packet_t;      -- data written into the chunk
    position: position_t;
  end;

  packet_state_t: enum { absent, writing, stored };
  packet_r: record
    state: packet_state_t;
    head: chunk_t;
    length: length_t;
    readers: 0..READERS;   -- gathers accepted and not yet complete
    freeing: boolean;      -- a freeing gather was accepted
    freed: length_t;       -- chunks freed so far
    cursor: chunk_t;       -- first chunk not yet freed
  end;

  -- GATHER PORT
  request_r: record
    valid: boolean;
    packet: packet_t;
    head: chunk_t;
    free: boolean;
    tag: tag_t;
  end;

  context_state_t: enum { idle, reserving, waiting };
  context_r: record
    state: context_state_t;
    packet: packet_t;
    position: position_t;
    chunk: chunk_t;
    free: boolean;
    base: slot_t;          -- first slot reserved for the chunk
  end;

  slot_state_t: enum { empty, reserved, full };
  slot_r: record
    state: slot_state_t;
    tag: tag_t;
    packet: packet_t;
    position: position_t;
    beat: beat_t;
    free: boolean;         -- the gather frees its chunks
    last: boolean;         -- set when the beat lands
    skip: 0..BEATS-1;      -- unused slots after this one
  end;

  fifo_r: record
    slots: array[slot_t] of slot_r;
    read: slot_t;
    write: slot_t;
    room: used_t;          -- slots free for reservation
  end;

  -- MESSAGES
  chunk_request_r: record
    valid: boolean;
    chunk: chunk_t;
    free: boolean;
    base: slot_t;
  end;

  data_message_r: record  -- the beats of one chunk, in order on one lane
    valid: boolean;
    held: boolean;         -- its link entry has not reached the walker yet
    tag: tag_t;
    packet: packet_t;
    position: position_t;
    beats: beats_t;
    last: boolean;
  end;

  link_message_r: record
    valid: boolean;
    next: chunk_t;
    beats: beats_t;
    last: boolean;
  end;

  -- CLUSTER
  order_r: record
    inside: boolean;       -- a packet's first beat has left, its last not yet
    packet: packet_t;
    position: position_t;
    beat: beat_t;
  end;

var
  memory: array[chunk_t] of chunk_r;
  free_map: array[chunk_t] of boolean;
  packets: array[packet_t] of packet_r;

  requests: array[port_t] of array[0..1] of request_r;   -- in acceptance order
  contexts: array[port_t] of array[tag_t] of context_r;
  fifos: array[port_t] of fifo_r;

  arbiters: array[slice_t] of array[port_t] of array[tag_t] of chunk_request_r;
  data_messages: array[port_t] of array[slot_t] of data_message_r;   -- by first slot
  link_messages: array[port_t] of array[tag_t] of link_message_r;

  orders: array[port_t] of array[tag_t] of order_r;

-- FUNCTIONS
function slice_of(c: chunk_t): slice_t;
begin
  return c / INDICES;
end;

function slot_add(s: slot_t; n: 0..DEPTH): slot_t;
begin
  return (s + n) % DEPTH;
end;

procedure clear_context(var c: context_r);
begin
  c.state := idle;
  undefine c.packet;
  undefine c.position;
  undefine c.chunk;
  undefine c.free;
  undefine c.base;
end;

procedure clear_slot(var s: slot_r);
begin
  s.state := empty;
  undefine s.tag;
  undefine s.packet;
  undefine s.position;
  undefine s.beat;
  undefine s.free;
  undefine s.last;
  s.skip := 0;
end;

procedure clear_request(var r: chunk_request_r);
begin
  r.valid := false;
  undefine r.chunk;
  undefine r.free;
  undefine r.base;
end;

procedure clear_packet(var p: packet_r);
begin
  p.state := absent;
  undefine p.head;
  undefine p.length;
  undefine p.readers;
  undefine p.freeing;
  undefine p.freed;
  undefine p.cursor;
end;

-- An empty ring is turned back to slot 0. No slot is referenced then, so
-- this changes no behaviour and keeps rotated copies out of the state space.
procedure settle(var f: fifo_r);
begin
  if f.room = DEPTH then
    f.read := 0;
    f.write := 0;
  endif;
end;

function chain_intact(p: packet_t): boolean;
var c: chunk_t;
begin
  if packets[p].freed = packets[p].length then return true; endif;
  c := packets[p].cursor;
  for k: position_t do
    if k >= packets[p].freed & k < packets[p].length then
      if free_map[c] then return false; endif;
      if isundefined(memory[c].packet) then return false; endif;
      if memory[c].packet != p | memory[c].position != k then return false; endif;
      if memory[c].last != (k = packets[p].length - 1) then return false; endif;
      if !memory[c].last then c := memory[c].next; endif;
    endif;
  endfor;
  return true;
end;

function port_idle(p: port_t): boolean;
begin
  if requests[p][0].valid | fifos[p].room != DEPTH then return false; endif;
  for t: tag_t do
    if contexts[p][t].state != idle | link_messages[p][t].valid then
      return false;
    endif;
  endfor;
  for s: slot_t do
    if data_messages[p][s].valid then return false; endif;
  endfor;
  return true;
end;

-- DISTRIBUTOR
-- A packet is written in one step. Its head goes to any free chunk, and each
-- tail chunk to the lowest free index of the next slice in rotation, or of
-- the next slice with a free chunk.
function next_chunk(c: chunk_t): chunk_t;
var s: slice_t;
begin
  for step: 1..SLICES do
    s := (slice_of(c) + step) % SLICES;
    for i: 0..INDICES-1 do
      if s * INDICES + i < CHUNKS & free_map[s * INDICES + i] then
        return s * INDICES + i;
      endif;
    endfor;
  endfor;
  error "no free chunk for a tail";
end;

function open_gathers(): 0..PACKETS*READERS;
var n: 0..PACKETS*READERS;
begin
  n := 0;
  for k: packet_t do
    if packets[k].state = stored then n := n + packets[k].readers; endif;
  endfor;
  return n;
end;

function free_chunks(): 0..CHUNKS;
var n: 0..CHUNKS;
begin
  n := 0;
  for c: chunk_t do
    if free_map[c] then n := n + 1; endif;
  endfor;
  return n;
end;

ruleset k: packet_t; h: chunk_t; n: 1..MAX_CHUNKS; b: beats_t do
  rule "write packet"
    packets[k].state = absent & free_map[h] & free_chunks() >= n
  ==>
  var c: chunk_t;
  begin
    c := h;
    for i: position_t do
      if i < n then
        free_map[c] := false;
        memory[c].packet := k;
        memory[c].position := i;
        if i = n - 1 then
          memory[c].beats := b;
          memory[c].last := true;
        else
          memory[c].next := next_chunk(c);
          memory[c].beats := BEATS;
          memory[c].last := false;
          c := memory[c].next;
        endif;
      endif;
    endfor;
    packets[k].state := stored;
    packets[k].head := h;
    packets[k].length := n;
    packets[k].readers := 0;
    packets[k].freeing := false;
    packets[k].freed := 0;
    packets[k].cursor := h;
  end;
end;

-- CLUSTER REQUESTS
-- A freeing gather is issued only when no other gather of the packet is
-- open, and nothing reads the packet after it, as the interface requires.
ruleset p: port_t; k: packet_t; t: tag_t; f: boolean do
  rule "cluster gather"
    !requests[p][1].valid & packets[k].state = stored & !packets[k].freeing
    & packets[k].readers < READERS & (f -> packets[k].readers = 0)
    & open_gathers() < GATHERS
  ==>
  begin
    alias r: requests[p][requests[p][0].valid ? 1 : 0] do
      r.valid := true;
      r.packet := k;
      r.head := packets[k].head;
      r.free := f;
      r.tag := t;
    endalias;
    packets[k].readers := packets[k].readers + 1;
    if f then packets[k].freeing := true; endif;
  end;
end;

-- WALKER
ruleset p: port_t; t: tag_t do
  rule "context start"
    requests[p][0].valid & requests[p][0].tag = t & contexts[p][t].state = idle
  ==>
  begin
    contexts[p][t].state := reserving;
    contexts[p][t].packet := requests[p][0].packet;
    contexts[p][t].position := 0;
    contexts[p][t].chunk := requests[p][0].head;
    contexts[p][t].free := requests[p][0].free;
    requests[p][0] := requests[p][1];
    requests[p][1].valid := false;
    undefine requests[p][1].packet;
    undefine requests[p][1].head;
    undefine requests[p][1].free;
    undefine requests[p][1].tag;
  end;

  rule "context request"
    contexts[p][t].state = reserving & fifos[p].room >= BEATS
  ==>
  var base: slot_t;
  begin
    alias c: contexts[p][t]; f: fifos[p] do
      base := f.write;
      for i: beat_t do
        if f.slots[slot_add(base, i)].state != empty then
          error "reserved slot is not empty";
        endif;
        f.slots[slot_add(base, i)].state := reserved;
        f.slots[slot_add(base, i)].tag := t;
        f.slots[slot_add(base, i)].packet := c.packet;
        f.slots[slot_add(base, i)].position := c.position;
        f.slots[slot_add(base, i)].beat := i;
        f.slots[slot_add(base, i)].free := c.free;
      endfor;
      f.write := slot_add(base, BEATS);
      f.room := f.room - BEATS;
      c.base := base;
      c.state := waiting;
      alias r: arbiters[slice_of(c.chunk)][p][t] do
        if r.valid then
          error "arbiter register already holds a request";
        endif;
        r.valid := true;
        r.chunk := c.chunk;
        r.free := c.free;
        r.base := base;
      endalias;
    endalias;
  end;

  rule "link arrives"
    link_messages[p][t].valid
  ==>
  begin
    alias c: contexts[p][t]; f: fifos[p]; m: link_messages[p][t] do
      if c.state != waiting then
        error "link entry for a context that is not waiting";
      endif;

      -- The last used slot is marked with the number of unused slots after
      -- it, and read-out passes them with that beat.
      alias d: f.slots[slot_add(c.base, m.beats - 1)] do
        if d.state = empty | d.tag != t | d.packet != c.packet
           | d.position != c.position then
          error "give-back mark on a slot of another chunk";
        endif;
        d.skip := BEATS - m.beats;
      endalias;
      data_messages[p][c.base].held := false;

      if m.last then
        clear_context(c);
      else
        c.chunk := m.next;
        c.position := c.position + 1;
        c.state := reserving;
        undefine c.base;
      endif;
      m.valid := false;
      undefine m.next;
      undefine m.beats;
      undefine m.last;
    endalias;
  end;
end;

-- CROSSBAR AND SLICES
ruleset s: slice_t; p: port_t; t: tag_t do
  rule "grant and read"
    arbiters[s][p][t].valid
  ==>
  var c: chunk_t;
      k: packet_t;
  begin
    alias r: arbiters[s][p][t] do
      c := r.chunk;
      if free_map[c] | isundefined(memory[c].packet) then
        error "gather read of a free chunk";
      endif;

      alias m: data_messages[p][r.base] do
        if m.valid then error "two chunks for one slot in flight"; endif;
        m.valid := true;
        m.held := true;
        m.tag := t;
        m.packet := memory[c].packet;
        m.position := memory[c].position;
        m.beats := memory[c].beats;
        m.last := memory[c].last;
      endalias;

      if link_messages[p][t].valid then
        error "second link entry for one context";
      endif;
      link_messages[p][t].valid := true;
      link_messages[p][t].beats := memory[c].beats;
      link_messages[p][t].last := memory[c].last;
      if !memory[c].last then
        link_messages[p][t].next := memory[c].next;
      endif;

      if r.free then
        k := memory[c].packet;
        if packets[k].cursor != c then
          error "chunk freed out of chain order";
        endif;
        packets[k].freed := packets[k].freed + 1;
        if !memory[c].last then
          packets[k].cursor := memory[c].next;
        endif;
        free_map[c] := true;
        undefine memory[c];
      endif;

      clear_request(r);
    endalias;
  end;
end;

-- RETURN FIFO
ruleset p: port_t; s: slot_t do
  rule "chunk arrives"
    data_messages[p][s].valid & !data_messages[p][s].held
  ==>
  begin
    alias m: data_messages[p][s] do
      for i: beat_t do
        if i < m.beats then
          alias d: fifos[p].slots[slot_add(s, i)] do
            if d.state != reserved | d.tag != m.tag | d.packet != m.packet
               | d.position != m.position | d.beat != i then
              error "beat does not match its reserved slot";
            endif;
            d.state := full;
            d.last := m.last & i = m.beats - 1;
          endalias;
        endif;
      endfor;
      m.valid := false;
      undefine m.held;
      undefine m.tag;
      undefine m.packet;
      undefine m.position;
      undefine m.beats;
      undefine m.last;
    endalias;
  end;
end;

ruleset p: port_t do
  rule "beat leaves"
    fifos[p].slots[fifos[p].read].state = full
  ==>
  var k: packet_t;
      passed: 1..BEATS;
  begin
    alias f: fifos[p]; d: fifos[p].slots[fifos[p].read];
          o: orders[p][d.tag] do
      k := d.packet;
      if o.inside then
        if d.packet != o.packet
           | !((d.position = o.position & d.beat = o.beat + 1)
               | (d.position = o.position + 1 & d.beat = 0
                  & o.beat = BEATS - 1)) then
          error "beat out of chain order";
        endif;
      elsif d.position != 0 | d.beat != 0 then
        error "packet does not start with its head beat";
      endif;

      if d.last then
        o.inside := false;
        undefine o.packet;
        undefine o.position;
        undefine o.beat;
        packets[k].readers := packets[k].readers - 1;
        if d.free then
          if packets[k].freed != packets[k].length then
            error "freeing gather ended with chunks still held";
          endif;
          clear_packet(packets[k]);
        endif;
      else
        o.inside := true;
        o.packet := k;
        o.position := d.position;
        o.beat := d.beat;
      endif;

      passed := d.skip + 1;
      for i: 1..BEATS-1 do
        if i < passed then
          alias u: f.slots[slot_add(f.read, i)] do
            if u.state != reserved | u.tag != d.tag | u.packet != d.packet
               | u.position != d.position | u.beat != d.beat + i then
              error "skipped slot is not an unused beat of the chunk";
            endif;
            clear_slot(u);
          endalias;
        endif;
      endfor;
      clear_slot(d);
      f.read := slot_add(f.read, passed);
      f.room := f.room + passed;
      settle(f);
    endalias;
  end;
end;

-- START
startstate
begin
  for c: chunk_t do
    undefine memory[c];
    free_map[c] := true;
  endfor;
  for k: packet_t do
    clear_packet(packets[k]);
  endfor;

  for p: port_t do
    for e: 0..1 do
      requests[p][e].valid := false;
      undefine requests[p][e].packet;
      undefine requests[p][e].head;
      undefine requests[p][e].free;
      undefine requests[p][e].tag;
    endfor;
    for t: tag_t do
      clear_context(contexts[p][t]);
      link_messages[p][t].valid := false;
      undefine link_messages[p][t].next;
      undefine link_messages[p][t].beats;
      undefine link_messages[p][t].last;
      orders[p][t].inside := false;
      undefine orders[p][t].packet;
      undefine orders[p][t].position;
      undefine orders[p][t].beat;
      for s: slice_t do
        clear_request(arbiters[s][p][t]);
      endfor;
    endfor;
    for s: slot_t do
      clear_slot(fifos[p].slots[s]);
      data_messages[p][s].valid := false;
      undefine data_messages[p][s].held;
      undefine data_messages[p][s].tag;
      undefine data_messages[p][s].packet;
      undefine data_messages[p][s].position;
      undefine data_messages[p][s].beats;
      undefine data_messages[p][s].last;
    endfor;
    fifos[p].read := 0;
    fifos[p].write := 0;
    fifos[p].room := DEPTH;
  endfor;
end;

-- PROPERTIES
invariant "ownership"
  forall k: packet_t do
    packets[k].state = stored -> chain_intact(k)
  endforall;

invariant "no chunk lost"
  forall c: chunk_t do
    !free_map[c] -> !isundefined(memory[c].packet)
  endforall;

liveness "every gather completes"
  forall p: port_t do port_idle(p) endforall;
