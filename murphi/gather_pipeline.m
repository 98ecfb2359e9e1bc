-- SIZES
const
  SLICES: 2;
  REQUESTERS: 4;         -- port 0 tag 0, port 0 tag 1, port 1, port 2
  BEATS: 4;              -- beats of a full chunk
  DEPTH: 8;              -- return slots of port 0
  CREDIT_MAX: 2;
  RESET_MAX: 3;
  GATHERS: 2;            -- gathers port 0 takes in a run          -- cycles from the first edge to a reset's end

type
  slice_t: 0..SLICES-1;
  requester_t: 0..REQUESTERS-1;
  tag_t: 0..1;
  lane_t: 0..1;
  beat_t: 0..BEATS-1;
  beats_t: 1..BEATS;
  busy_t: 0..BEATS-1;
  slot_t: 0..DEPTH-1;
  room_t: 0..DEPTH;
  credit_t: 0..CREDIT_MAX;
  reset_t: 0..RESET_MAX;
  shape_t: enum { middle, end_short };   -- an end chunk of one beat

  -- CROSSBAR
  chunk_r: record        -- a chunk request as it moves from walker to read
    valid: boolean;
    requester: requester_t;
    slice: slice_t;
    base: slot_t;        -- first reserved slot, port 0 only
    parity: boolean;     -- chunk number mod 2, port 0 only
    shape: shape_t;
  end;

  hold_r: record         -- read data streaming onto one lane
    remaining: 0..BEATS;
    requester: requester_t;
    beat: beat_t;
    beats: beats_t;
    base: slot_t;
    parity: boolean;
    last: boolean;
  end;

  beat_r: record
    valid: boolean;
    requester: requester_t;
    slot: slot_t;
    parity: boolean;
    beat: beat_t;
    last: boolean;       -- last beat of the packet's end chunk
  end;

  link_r: record
    valid: boolean;
    requester: requester_t;
    last: boolean;
    beats: beats_t;
  end;

  slice_r: record
    arbiter: array[requester_t] of chunk_r;
    pointer: requester_t;      -- round-robin start
    granted: boolean;          -- granted last cycle
    grant: chunk_r;            -- xg
    ready: array[lane_t] of boolean;   -- xg_ready
    read: chunk_r;             -- macro output stage
    busy: array[lane_t] of busy_t;
    hold: array[lane_t] of hold_r;
    beats: array[lane_t] of beat_r;    -- xd
    link: link_r;              -- xl
  end;

  -- GATHER PORT 0
  context_state_t: enum { idle, forming, waiting };
  context_r: record
    state: context_state_t;
    slice: slice_t;            -- slice of the next chunk, once chosen
    shape: shape_t;
    parity: boolean;
    base: slot_t;              -- first slot of the chunk in flight
  end;

  slot_state_t: enum { empty, reserved, full, skip };
  slot_r: record
    state: slot_state_t;
    tag: tag_t;
    parity: boolean;
    beat: beat_t;
    last: boolean;
  end;

  order_r: record
    parity: boolean;
    beat: beat_t;
  end;

var
  slices: array[slice_t] of slice_r;

  block_reset: reset_t;        -- cycles until the slice's reset ends
  cluster_reset: reset_t;
  port_ready: boolean;         -- gth_req_ready
  ready_seen: boolean;         -- the cluster has seen it since reset
  gathers_taken: 0..GATHERS;
  done: boolean;
  others_sent: array[2..3] of boolean;   -- ports 1 and 2 send one chunk request each

  request_valid: boolean;      -- one-entry request register
  request_tag: tag_t;
  contexts: array[tag_t] of context_r;
  requests: array[tag_t] of chunk_r;   -- xq, one lane per tag
  links: array[tag_t] of link_r;       -- link entries registered in the walker

  spine: array[tag_t] of beat_r;       -- return multiplexer outputs
  inputs: array[tag_t] of beat_r;      -- registered in the port's slice
  slots: array[slot_t] of slot_r;
  read: slot_t;
  write: slot_t;
  room: room_t;
  credit: credit_t;
  credit_input: boolean;
  orders: array[tag_t] of order_r;

-- HELPERS
function lane_of(r: requester_t): lane_t;
begin
  if r = 3 then return 1; else return 0; endif;
end;

function beats_of(s: shape_t): beats_t;
begin
  if s = end_short then return 1; else return BEATS; endif;
end;

function slot_add(s: slot_t; n: 0..DEPTH): slot_t;
begin
  return (s + n) % DEPTH;
end;

procedure clear_chunk(var c: chunk_r);
begin
  c.valid := false;
  undefine c.requester;
  undefine c.slice;
  undefine c.base;
  undefine c.parity;
  undefine c.shape;
end;

procedure clear_beat(var b: beat_r);
begin
  b.valid := false;
  undefine b.requester;
  undefine b.slot;
  undefine b.parity;
  undefine b.beat;
  undefine b.last;
end;

procedure clear_link(var l: link_r);
begin
  l.valid := false;
  undefine l.requester;
  undefine l.last;
  undefine l.beats;
end;

procedure clear_hold(var h: hold_r);
begin
  h.remaining := 0;
  undefine h.requester;
  undefine h.beat;
  undefine h.beats;
  undefine h.base;
  undefine h.parity;
  undefine h.last;
end;

procedure clear_slot(var s: slot_r);
begin
  s.state := empty;
  undefine s.tag;
  undefine s.parity;
  undefine s.beat;
  undefine s.last;
end;

procedure clear_context(var c: context_r);
begin
  c.state := idle;
  undefine c.slice;
  undefine c.shape;
  undefine c.parity;
  undefine c.base;
end;

function port_quiet(): boolean;
begin
  if request_valid | room != DEPTH then return false; endif;
  for t: tag_t do
    if contexts[t].state != idle then return false; endif;
  endfor;
  return true;
end;

-- WALKER CHOICES
-- The slice and shape of a context's next chunk stand in for the link table.
-- A packet has at most two chunks.
function needs_choice(t: tag_t): boolean;
begin
  return (contexts[t].state != idle | (request_valid & request_tag = t))
         & isundefined(contexts[t].slice);
end;

ruleset t: tag_t; s: slice_t; h: shape_t do
  rule "choose next chunk"
    needs_choice(t) & (h = middle -> contexts[t].state = idle)
  ==>
  begin
    contexts[t].slice := s;
    contexts[t].shape := h;
  end;
end;

-- CLOCK
ruleset write0: boolean; other1: boolean; other2: boolean;
        gather: 0..2; give: boolean do
  rule "clock"
    forall t: tag_t do !needs_choice(t) endforall
    & (write0 -> slices[0].grant.valid)
    & (other1 -> (block_reset = 0 & !others_sent[2]))
    & (other2 -> (block_reset = 0 & !others_sent[3]))
    & (gather != 0 -> (port_ready & !request_valid & gathers_taken < GATHERS))
    & (give -> (ready_seen & credit + (credit_input ? 1 : 0) < CREDIT_MAX))
  ==>
  var writing: array[slice_t] of boolean;
      grant: chunk_r;
      lane: lane_t;
      r: requester_t;
      t: tag_t;
      hit: boolean;
      left: boolean;
      start: boolean;
      taken: 0..DEPTH;
      base: slot_t;
      room_before: room_t;
      write_before: slot_t;
      next_state: array[tag_t] of context_state_t;
      xq: array[tag_t] of chunk_r;
  begin
    writing[0] := write0;
    writing[1] := false;

    -- RESET
    if cluster_reset > 0 then
      cluster_reset := cluster_reset - 1;
    elsif port_ready then
      ready_seen := true;
    endif;

    if block_reset > 0 then
      if credit_input then error "credit lost in reset"; endif;
      credit_input := give;
      block_reset := block_reset - 1;
      port_ready := false;
      return;
    endif;

    room_before := room;
    write_before := write;

    -- RETURN QUEUE READ-OUT
    left := false;
    if slots[read].state = skip then
      clear_slot(slots[read]);
      read := slot_add(read, 1);
      room := room + 1;
    elsif slots[read].state = full & credit > 0 then
      alias d: slots[read]; o: orders[slots[read].tag] do
        if d.parity != o.parity | d.beat != o.beat then
          error "beat out of chain order";
        endif;
        if d.last then
          o.parity := false;
          o.beat := 0;
        elsif d.beat = BEATS - 1 then
          o.parity := !o.parity;
          o.beat := 0;
        else
          o.beat := o.beat + 1;
        endif;
        clear_slot(d);
      endalias;
      read := slot_add(read, 1);
      room := room + 1;
      left := true;
    endif;

    if credit_input then
      if credit = CREDIT_MAX then error "credit count overflows"; endif;
      credit := credit + 1;
    endif;
    if left then credit := credit - 1; endif;
    credit_input := give;

    -- RETURN QUEUE WRITE PORTS
    for t: tag_t do
      alias b: inputs[t] do
        if b.valid then
          alias d: slots[b.slot] do
            if d.state != reserved | d.tag != t | d.parity != b.parity
               | d.beat != b.beat then
              error "beat does not match its reserved slot";
            endif;
            d.state := full;
            d.last := b.last;
          endalias;
        endif;
      endalias;
      inputs[t] := spine[t];
    endfor;

    -- RETURN MULTIPLEXERS
    for t: tag_t do
      clear_beat(spine[t]);
    endfor;
    for s: slice_t do
      alias b: slices[s].beats[0] do
        if b.valid & b.requester <= 1 then
          t := b.requester;
          if spine[t].valid then
            error "two beats for one tag of a port in one cycle";
          endif;
          spine[t] := b;
        endif;
      endalias;
    endfor;

    -- CHUNK REQUESTS
    xq := requests;
    for t: tag_t do
      clear_chunk(requests[t]);
    endfor;

    -- WALKER
    -- Reservations and give-backs use the registered pointers. When a
    -- reservation and a give-back fall in one cycle, the give-back is left
    -- to read-out as skipped slots.
    start := request_valid & contexts[request_tag].state = idle;
    taken := 0;
    for t: tag_t do
      alias c: contexts[t]; l: links[t] do
        if l.valid & c.state != waiting then
          error "link entry for a context that is not waiting";
        endif;
        if (c.state = forming | (l.valid & !l.last) | (start & request_tag = t))
           & room_before - taken >= BEATS then
          base := slot_add(write_before, taken);
          for i: beat_t do
            alias d: slots[slot_add(base, i)] do
              if d.state != empty then error "reserved slot is not empty"; endif;
              d.state := reserved;
              d.tag := t;
              d.beat := i;
            endalias;
          endfor;
          requests[t].valid := true;
          requests[t].requester := t;
          requests[t].slice := c.slice;
          requests[t].base := base;
          requests[t].shape := c.shape;
          c.base := base;
          undefine c.slice;
          undefine c.shape;
          taken := taken + BEATS;
          next_state[t] := waiting;
        elsif l.valid & !l.last | (start & request_tag = t) then
          next_state[t] := forming;
        else
          next_state[t] := c.state;
        endif;
      endalias;
    endfor;
    write := slot_add(write_before, taken);
    room := room - taken;

    for t: tag_t do
      alias c: contexts[t]; l: links[t] do
        if start & request_tag = t then
          c.parity := false;
        elsif l.valid & !l.last then
          c.parity := !c.parity;
        endif;
        if requests[t].valid then
          requests[t].parity := c.parity;
          for i: beat_t do
            slots[slot_add(c.base, i)].parity := c.parity;
          endfor;
        endif;
        if l.valid & l.last then
          if taken = 0 & slot_add(c.base, BEATS) = write_before then
            for i: beat_t do
              if i >= l.beats then clear_slot(slots[slot_add(c.base, i)]); endif;
            endfor;
            write := slot_add(c.base, l.beats);
            room := room + BEATS - l.beats;
          else
            for i: beat_t do
              if i >= l.beats then slots[slot_add(c.base, i)].state := skip; endif;
            endfor;
          endif;
          clear_context(c);
        else
          c.state := next_state[t];
          if c.state = forming then undefine c.base; endif;
        endif;
      endalias;
    endfor;
    if start then
      request_valid := false;
      undefine request_tag;
    endif;

    for t: tag_t do
      clear_link(links[t]);
    endfor;
    for s: slice_t do
      alias l: slices[s].link do
        if l.valid & l.requester <= 1 then
          if links[l.requester].valid then
            error "two link entries for one context";
          endif;
          links[l.requester] := l;
        endif;
      endalias;
    endfor;

    -- SLICES
    for s: slice_t do
      alias x: slices[s] do
        -- Lanes
        for l: lane_t do
          clear_beat(x.beats[l]);
          alias h: x.hold[l] do
            if h.remaining > 0 then
              x.beats[l].valid := true;
              x.beats[l].requester := h.requester;
              x.beats[l].beat := h.beat;
              x.beats[l].last := h.last & h.beat = h.beats - 1;
              if h.requester <= 1 then
                x.beats[l].slot := slot_add(h.base, h.beat);
                x.beats[l].parity := h.parity;
              endif;
              if h.remaining = 1 then
                clear_hold(h);
              else
                h.remaining := h.remaining - 1;
                h.beat := h.beat + 1;
              endif;
            endif;
          endalias;
        endfor;

        -- Macro output
        clear_link(x.link);
        if x.read.valid then
          lane := lane_of(x.read.requester);
          if x.hold[lane].remaining != 0 then
            error "lane already carries a chunk";
          endif;
          x.hold[lane].remaining := beats_of(x.read.shape);
          x.hold[lane].requester := x.read.requester;
          x.hold[lane].beat := 0;
          x.hold[lane].beats := beats_of(x.read.shape);
          if x.read.requester <= 1 then
            x.hold[lane].base := x.read.base;
            x.hold[lane].parity := x.read.parity;
          endif;
          x.hold[lane].last := x.read.shape != middle;
          x.link.valid := true;
          x.link.requester := x.read.requester;
          x.link.last := x.read.shape != middle;
          x.link.beats := beats_of(x.read.shape);
        endif;

        -- Macro access, writes first
        for l: lane_t do
          if x.busy[l] > 0 then x.busy[l] := x.busy[l] - 1; endif;
        endfor;
        clear_chunk(x.read);
        if x.grant.valid & !writing[s] & x.busy[lane_of(x.grant.requester)] = 0 then
          x.read := x.grant;
          x.busy[lane_of(x.grant.requester)] := BEATS - 1;
          clear_chunk(x.grant);
        endif;

        -- Arbiter
        hit := false;
        if !x.granted then
          for i: requester_t do
            r := (x.pointer + i) % REQUESTERS;
            if !hit & x.arbiter[r].valid & x.ready[lane_of(r)] then
              hit := true;
              grant := x.arbiter[r];
              clear_chunk(x.arbiter[r]);
              x.pointer := (r + 1) % REQUESTERS;
            endif;
          endfor;
        endif;
        x.granted := hit;

        -- The slice cannot see a grant until it is registered, so xg_ready
        -- looks only at xg and the lane counters.
        for l: lane_t do
          x.ready[l] := !x.grant.valid & x.busy[l] <= 1;
        endfor;

        if hit then
          if x.grant.valid then error "grant into a full xg"; endif;
          x.grant := grant;
        endif;
      endalias;
    endfor;

    -- ARBITER REGISTERS
    for s: slice_t do
      for t: tag_t do
        if xq[t].valid & xq[t].slice = s then
          if slices[s].arbiter[t].valid then
            error "arbiter register already holds a request";
          endif;
          slices[s].arbiter[t] := xq[t];
        endif;
      endfor;
    endfor;

    -- OTHER PORTS
    if other1 then
      others_sent[2] := true;
      slices[0].arbiter[2].valid := true;
      slices[0].arbiter[2].requester := 2;
      slices[0].arbiter[2].slice := 0;
      slices[0].arbiter[2].shape := middle;
    endif;
    if other2 then
      others_sent[3] := true;
      slices[0].arbiter[3].valid := true;
      slices[0].arbiter[3].requester := 3;
      slices[0].arbiter[3].slice := 0;
      slices[0].arbiter[3].shape := middle;
    endif;

    -- An empty ring is turned back to slot 0. No slot is referenced then,
    -- so this changes no behaviour and keeps rotated copies out of the
    -- state space.
    if room = DEPTH then
      read := 0;
      write := 0;
    endif;

    -- GATHER REQUEST
    if gather != 0 then
      gathers_taken := gathers_taken + 1;
      request_valid := true;
      request_tag := gather - 1;
    endif;
    port_ready := true;
  end;
end;

-- COMPLETION
-- A run ends when both gathers have completed. This rule gives that state a
-- way out, so that any other state from which no cycle makes progress is
-- reported as a deadlock.
rule "run complete"
  gathers_taken = GATHERS & others_sent[2] & others_sent[3] & port_quiet()
  & block_reset = 0
==>
begin
  done := !done;
end;

-- START
ruleset b: 1..RESET_MAX; c: 0..RESET_MAX do
  startstate
  begin
    for s: slice_t do
      for r: requester_t do
        clear_chunk(slices[s].arbiter[r]);
      endfor;
      slices[s].pointer := 0;
      slices[s].granted := false;
      clear_chunk(slices[s].grant);
      clear_chunk(slices[s].read);
      for l: lane_t do
        slices[s].ready[l] := true;
        slices[s].busy[l] := 0;
        clear_hold(slices[s].hold[l]);
        clear_beat(slices[s].beats[l]);
      endfor;
      clear_link(slices[s].link);
    endfor;

    block_reset := b;
    cluster_reset := c;
    port_ready := false;
    ready_seen := false;
    gathers_taken := 0;
    done := false;
    others_sent[2] := false;
    others_sent[3] := false;

    request_valid := false;
    undefine request_tag;
    for t: tag_t do
      clear_context(contexts[t]);
      clear_chunk(requests[t]);
      clear_link(links[t]);
      clear_beat(spine[t]);
      clear_beat(inputs[t]);
      orders[t].parity := false;
      orders[t].beat := 0;
    endfor;
    for s: slot_t do
      clear_slot(slots[s]);
    endfor;
    read := 0;
    write := 0;
    room := DEPTH;
    credit := 0;
    credit_input := false;
  end;
end;

-- PROPERTIES
invariant "room matches the ring"
  room = DEPTH - ((write + DEPTH - read) % DEPTH)
  | (room = 0 & write = read);

