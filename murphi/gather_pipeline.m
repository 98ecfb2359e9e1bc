-- SIZES
const
  SLICES: 2;
  REQUESTERS: 4;         -- port 0 tag 0, port 0 tag 1, port 1, port 2
  OTHERS: 1;             -- ports 1 to OTHERS that send one chunk request each
  BEATS: 4;              -- beats of a full chunk, reserved per chunk request
  CHUNKS: 2;             -- most chunks in a packet
  DEPTH: 15;             -- RETURN_DEPTH of port 0
  CREDIT_MAX: 2;         -- credits the cluster holds
  GATHERS: 2;            -- gathers port 0 takes in a run
  WRITES: 1;             -- macro writes on slice 0 in a run
  RESET_MAX: 1;          -- cycles from the first edge to a reset's end

type
  slice_t: 0..SLICES-1;
  requester_t: 0..REQUESTERS-1;
  tag_t: 0..1;
  lane_t: 0..1;
  beat_t: 0..BEATS-1;
  beats_t: 1..BEATS;
  skip_t: 0..BEATS-1;
  slot_t: 0..DEPTH-1;
  room_t: 0..DEPTH;
  credit_t: 0..CREDIT_MAX;
  reset_t: 0..RESET_MAX;
  gather_t: 0..GATHERS-1;
  gathers_t: 0..GATHERS;
  position_t: 0..CHUNKS-1;
  entries_t: 0..2;
  -- A link read: 0 and 1 are a full chunk linked to slice 0 or 1, 2 to 5 an
  -- end chunk of 1 to 4 beats.
  shape_t: 0..5;

  -- A chunk request from xq to the read. The gather, position and slot
  -- fields belong to port 0 only.
  chunk_r: record
    valid: boolean;
    requester: requester_t;
    slice: slice_t;
    gather: gather_t;
    position: position_t;
    slot: slot_t;
  end;

  beat_r: record
    valid: boolean;
    requester: requester_t;
    gather: gather_t;
    position: position_t;
    beat: beat_t;
    slot: slot_t;
    last: boolean;       -- xd_end, last beat of the packet
  end;

  link_r: record
    valid: boolean;
    requester: requester_t;
    gather: gather_t;
    position: position_t;
    last: boolean;
    beats: beats_t;
    next: slice_t;
  end;

  -- SLICE READ-OUT
  lane_r: record
    count: entries_t;
    queue: array[entries_t] of chunk_r;   -- entry 2 is never used
    ready: boolean;      -- xg_ready
    free: boolean;       -- lane_free
    starting: boolean;   -- starting_q
    sending: boolean;
    beat: beat_t;
    beats: beats_t;
    last: boolean;
    requester: requester_t;
    gather: gather_t;
    position: position_t;
    slot: slot_t;
  end;

  slice_r: record
    pending: array[requester_t] of chunk_r;   -- arbiter request registers
    last: requester_t;                        -- round-robin, last granted
    grant: chunk_r;                           -- grant_q
    lanes: array[lane_t] of lane_r;
    read_last: lane_t;                        -- macro arbiter, last lane read
    reading: chunk_r;                         -- reading_port, _tag, _slot
    xd: array[lane_t] of beat_r;
    xl: link_r;
  end;

  -- GATHER PORT 0
  request_r: record
    valid: boolean;
    tag: tag_t;
    slice: slice_t;      -- slice of the head pointer
    gather: gather_t;
  end;

  context_r: record
    busy: boolean;
    wanting: boolean;
    waiting: boolean;
    gather: gather_t;
    position: position_t;
    next: slice_t;       -- slice of the pointer held while wanting
    chunk_slot: slot_t;  -- first slot of the chunk in flight
  end;

  slot_state_t: enum { empty, reserved, full };
  slot_r: record
    state: slot_state_t;
    tag: tag_t;
    gather: gather_t;
    position: position_t;
    beat: beat_t;
    last: boolean;
    skip: skip_t;
  end;

  order_r: record
    inside: boolean;     -- a packet of this tag has begun and not ended
    gather: gather_t;
    position: position_t;
    beat: beat_t;
  end;

var
  slices: array[slice_t] of slice_r;

  block_reset: reset_t;
  cluster_reset: reset_t;
  ready_seen: boolean;
  gathers_taken: gathers_t;
  gathers_started: gathers_t;
  gathers_done: gathers_t;
  others_sent: array[2..3] of boolean;
  writes: 0..WRITES;
  stall: 0..2;                     -- before, during and after the credit stall
  done: boolean;

  -- walker
  gth_req_ready: boolean;
  ready_q: boolean;                -- gth_req_ready of the last cycle
  request_q: request_r;            -- accepted at the pins last cycle
  count: entries_t;
  queue: array[entries_t] of request_r;
  contexts: array[tag_t] of context_r;
  prefer_tag1: boolean;
  link_q: array[tag_t] of link_r;
  xq: array[tag_t] of chunk_r;

  -- return multiplexers and return queue
  xr: array[tag_t] of beat_r;
  beat_q: array[tag_t] of beat_r;
  slots: array[slot_t] of slot_r;
  head: slot_t;
  next_slot: slot_t;
  unreserved: room_t;
  running: boolean;
  credit_q: boolean;
  credits: credit_t;
  orders: array[tag_t] of order_r;

-- FUNCTIONS
function lane_of(r: requester_t): lane_t;
begin
  if r = 3 then return 1; else return 0; endif;
end;

function slot_add(s: slot_t; n: 0..DEPTH): slot_t;
begin
  return (s + n) % DEPTH;
end;

function beats_of(h: shape_t): beats_t;
begin
  if h < 2 then return BEATS; else return h - 1; endif;
end;

procedure clear_chunk(var c: chunk_r);
begin
  c.valid := false;
  undefine c.requester;
  undefine c.slice;
  undefine c.gather;
  undefine c.position;
  undefine c.slot;
end;

procedure clear_beat(var b: beat_r);
begin
  b.valid := false;
  undefine b.requester;
  undefine b.gather;
  undefine b.position;
  undefine b.beat;
  undefine b.slot;
  undefine b.last;
end;

procedure clear_link(var l: link_r);
begin
  l.valid := false;
  undefine l.requester;
  undefine l.gather;
  undefine l.position;
  undefine l.last;
  undefine l.beats;
  undefine l.next;
end;

procedure clear_request(var r: request_r);
begin
  r.valid := false;
  undefine r.tag;
  undefine r.slice;
  undefine r.gather;
end;

procedure clear_sending(var l: lane_r);
begin
  l.sending := false;
  undefine l.beat;
  undefine l.beats;
  undefine l.last;
  undefine l.requester;
  undefine l.gather;
  undefine l.position;
  undefine l.slot;
end;

procedure clear_slot(var s: slot_r);
begin
  s.state := empty;
  undefine s.tag;
  undefine s.gather;
  undefine s.position;
  undefine s.beat;
  undefine s.last;
  s.skip := 0;
end;

function arriving(s: slice_t; l: lane_t): boolean;
begin
  return slices[s].grant.valid & lane_of(slices[s].grant.requester) = l;
end;

-- read_valid of pb_readout
function read_valid(s: slice_t; l: lane_t): boolean;
begin
  return (slices[s].lanes[l].count > 0 | arriving(s, l)) & slices[s].lanes[l].free;
end;

function starting(s: slice_t): boolean;
begin
  return slices[s].lanes[0].starting | slices[s].lanes[1].starting;
end;

-- The link entry read with a chunk. An end chunk is forced at the last
-- position of port 0's packets, and the other ports' chunks are end chunks
-- of any length.
function shape_allowed(s: slice_t; h: shape_t): boolean;
begin
  if !starting(s) then return h = 0; endif;
  if slices[s].reading.requester > 1 then return h = 2 | h = 5; endif;
  return h >= 2 | slices[s].reading.position < CHUNKS - 1;
end;

function slices_quiet(): boolean;
begin
  for s: slice_t do
    alias x: slices[s] do
      if x.grant.valid | x.xl.valid then return false; endif;
      for r: requester_t do
        if x.pending[r].valid then return false; endif;
      endfor;
      for l: lane_t do
        if x.lanes[l].count != 0 | x.lanes[l].starting | x.lanes[l].sending
           | x.xd[l].valid then
          return false;
        endif;
      endfor;
    endalias;
  endfor;
  return true;
end;

function port_quiet(): boolean;
begin
  if request_q.valid | count != 0 | unreserved != DEPTH then return false; endif;
  for t: tag_t do
    if contexts[t].busy | link_q[t].valid | xq[t].valid | xr[t].valid
       | beat_q[t].valid then
      return false;
    endif;
  endfor;
  return true;
end;

-- INPUTS
-- Each of these rules sets a register as if its input had been taken at the
-- end of the last cycle, so it adds no state that a cycle could not reach.
ruleset request: 1..4 do
  rule "gather request"
    ready_q & !request_q.valid & gathers_taken < GATHERS
  ==>
  begin
    request_q.valid := true;
    request_q.tag := (request - 1) / 2;
    request_q.slice := (request - 1) % 2;
    request_q.gather := gathers_taken;
    gathers_taken := gathers_taken + 1;
  end;
end;

-- The cluster returns each credit as soon as it may, except in one stall of
-- any length.
rule "credit stall"
  stall < 2 & ready_seen
==>
begin
  stall := stall + 1;
end;

ruleset p: 2..OTHERS+1 do
  rule "chunk request of another port"
    block_reset = 0 & !others_sent[p]
  ==>
  begin
    others_sent[p] := true;
    slices[0].pending[p].valid := true;
  end;
end;

-- CLOCK
-- One firing is one cycle. The parameters are the macro writes and the link
-- entry read in each slice.
ruleset write0: boolean; shape0: shape_t; shape1: shape_t do
  rule "clock"
    (write0 -> (writes < WRITES & (read_valid(0, 0) | read_valid(0, 1))))
    & shape_allowed(0, shape0) & shape_allowed(1, shape1)
  ==>
  var writing: array[slice_t] of boolean;
      shapes: array[slice_t] of shape_t;
      head_full: boolean;
      hit: boolean;
      hit_tag: tag_t;
      pop: boolean;
      passed: 0..BEATS;
      free_slots: room_t;
      leaving: slot_r;
      s: slot_t;
      old_xq: array[tag_t] of chunk_r;
      accepted: boolean;
      from_queue: boolean;
      first: request_r;
      head_valid: boolean;
      linked: array[tag_t] of boolean;
      start: array[tag_t] of boolean;
      wanted: array[tag_t] of boolean;
      reserve: array[tag_t] of boolean;
      slot: array[tag_t] of slot_t;
      pointer: array[tag_t] of chunk_r;
      taken: 0..2*BEATS;
      push: boolean;
      take: boolean;
      count_next: 0..3;
      grant: chunk_r;
      r: requester_t;
      read_start: array[lane_t] of boolean;
      issued: chunk_r;
      final: boolean;
      lane_next: 0..3;
  begin
    writing[0] := write0;
    writing[1] := false;
    if write0 then writes := writes + 1; endif;
    shapes[0] := shape0;
    shapes[1] := shape1;

    -- RESET
    if cluster_reset > 0 then
      cluster_reset := cluster_reset - 1;
    elsif gth_req_ready then
      ready_seen := true;
    endif;

    if block_reset > 0 then
      if credit_q then error "credit sent while the slice is in reset"; endif;
      block_reset := block_reset - 1;
      return;
    endif;

    -- RETURN QUEUE HEAD
    head_full := slots[head].state = full;
    hit := false;
    for t: tag_t do
      if beat_q[t].valid & beat_q[t].slot = head then
        hit := true;
        hit_tag := t;
      endif;
    endfor;
    pop := (head_full | hit) & credits > 0;
    passed := 0;

    if pop then
      if head_full then
        leaving := slots[head];
      else
        leaving := slots[head];
        leaving.last := beat_q[hit_tag].last;
      endif;
      alias o: orders[leaving.tag] do
        if o.inside then
          if leaving.gather != o.gather | leaving.position != o.position
             | leaving.beat != o.beat then
            error "beat out of chain order";
          endif;
        elsif leaving.position != 0 | leaving.beat != 0 then
          error "packet does not start with its head beat";
        endif;
        if leaving.last then
          o.inside := false;
          undefine o.gather;
          undefine o.position;
          undefine o.beat;
          gathers_done := gathers_done + 1;
        else
          o.inside := true;
          o.gather := leaving.gather;
          if leaving.beat = BEATS - 1 then
            if leaving.position = CHUNKS - 1 then
              error "beat after the last chunk of a packet";
            endif;
            o.position := leaving.position + 1;
            o.beat := 0;
          else
            o.position := leaving.position;
            o.beat := leaving.beat + 1;
          endif;
        endif;
      endalias;
      passed := leaving.skip + 1;
    endif;

    -- CREDITS
    if credit_q & !pop then
      if credits = CREDIT_MAX then error "credit count overflows"; endif;
      credits := credits + 1;
    endif;
    if pop & !credit_q then
      credits := credits - 1;
    endif;
    credit_q := ready_seen & stall != 1 & credits < CREDIT_MAX;

    -- RETURN QUEUE WRITE PORTS
    for t: tag_t do
      alias b: beat_q[t] do
        if b.valid then
          alias d: slots[b.slot] do
            if d.state != reserved | d.tag != t | d.gather != b.gather
               | d.position != b.position | d.beat != b.beat then
              error "beat does not match its reserved slot";
            endif;
            d.state := full;
            d.last := b.last;
          endalias;
        endif;
      endalias;
    endfor;

    -- Slots passed by the head are free for reservation in the same cycle.
    if pop then
      for i: 1..BEATS-1 do
        if i < passed then
          alias d: slots[slot_add(head, i)] do
            if d.state != reserved | d.tag != leaving.tag
               | d.gather != leaving.gather | d.position != leaving.position
               | d.beat != leaving.beat + i then
              error "skipped slot is not an unused beat of the chunk";
            endif;
            clear_slot(d);
          endalias;
        endif;
      endfor;
      clear_slot(slots[head]);
      head := slot_add(head, passed);
    endif;
    free_slots := unreserved + passed;

    -- RETURN MULTIPLEXERS
    for t: tag_t do
      beat_q[t] := xr[t];
      clear_beat(xr[t]);
    endfor;
    for x: slice_t do
      alias b: slices[x].xd[0] do
        if b.valid & b.requester <= 1 then
          if xr[b.requester].valid then
            error "two beats for one tag of a port in one cycle";
          endif;
          xr[b.requester] := b;
          undefine xr[b.requester].requester;
        endif;
      endalias;
    endfor;

    -- WALKER
    old_xq := xq;
    accepted := request_q.valid;
    from_queue := count != 0;
    if from_queue then first := queue[0]; else first := request_q; endif;
    head_valid := from_queue | accepted;

    for t: tag_t do
      alias c: contexts[t]; l: link_q[t] do
        if l.valid & !c.waiting then
          error "link entry for a context that is not waiting";
        endif;
        linked[t] := l.valid & c.waiting;
        if linked[t] & (l.gather != c.gather | l.position != c.position) then
          error "link entry of another chunk";
        endif;
        start[t] := head_valid & first.tag = t & (!c.busy | (linked[t] & l.last));
        wanted[t] := start[t] | (linked[t] & !l.last) | c.wanting;
        clear_chunk(pointer[t]);
        if start[t] then
          pointer[t].slice := first.slice;
          pointer[t].gather := first.gather;
          pointer[t].position := 0;
        elsif linked[t] & !l.last then
          pointer[t].slice := l.next;
          pointer[t].gather := c.gather;
          pointer[t].position := c.position + 1;
        elsif c.wanting then
          pointer[t].slice := c.next;
          pointer[t].gather := c.gather;
          pointer[t].position := c.position;
        endif;
      endalias;
    endfor;

    if start[0] | start[1] then
      if first.gather != gathers_started then
        error "packet started out of acceptance order";
      endif;
      gathers_started := gathers_started + 1;
    endif;

    -- Slot reservation, in turns when only one request fits
    if wanted[0] & wanted[1] then
      reserve[0] := free_slots >= 2 * BEATS | (free_slots >= BEATS & !prefer_tag1);
      reserve[1] := free_slots >= 2 * BEATS | (free_slots >= BEATS & prefer_tag1);
      if !(reserve[0] & reserve[1]) then prefer_tag1 := reserve[0]; endif;
    else
      for t: tag_t do
        reserve[t] := wanted[t] & free_slots >= BEATS;
      endfor;
    endif;
    slot[0] := next_slot;
    if reserve[0] then slot[1] := slot_add(next_slot, BEATS); else slot[1] := next_slot; endif;

    taken := 0;
    for t: tag_t do
      alias c: contexts[t]; l: link_q[t] do
        -- Unused beats: the last used slot is marked with the count to pass
        if linked[t] then
          s := slot_add(c.chunk_slot, l.beats - 1);
          alias d: slots[s] do
            if d.state = empty | d.tag != t | d.gather != c.gather
               | d.position != c.position | d.beat != l.beats - 1 then
              error "give-back mark on a slot of another chunk";
            endif;
            d.skip := BEATS - l.beats;
          endalias;
        endif;

        clear_chunk(xq[t]);
        if reserve[t] then
          for i: beat_t do
            alias d: slots[slot_add(slot[t], i)] do
              if d.state != empty then error "reserved slot is not empty"; endif;
              d.state := reserved;
              d.tag := t;
              d.gather := pointer[t].gather;
              d.position := pointer[t].position;
              d.beat := i;
            endalias;
          endfor;
          xq[t] := pointer[t];
          xq[t].valid := true;
          xq[t].requester := t;
          xq[t].slot := slot[t];
          taken := taken + BEATS;
        endif;

        if start[t] then
          c.busy := true;
        elsif linked[t] & l.last then
          c.busy := false;
        endif;
        c.wanting := wanted[t] & !reserve[t];
        if reserve[t] then
          c.waiting := true;
          c.chunk_slot := slot[t];
        elsif linked[t] then
          c.waiting := false;
          undefine c.chunk_slot;
        endif;
        if wanted[t] then
          c.gather := pointer[t].gather;
          c.position := pointer[t].position;
        elsif !c.busy then
          undefine c.gather;
          undefine c.position;
        endif;
        if c.wanting then
          c.next := pointer[t].slice;
        else
          undefine c.next;
        endif;
      endalias;
    endfor;
    next_slot := slot_add(next_slot, taken);
    unreserved := free_slots - taken;

    -- Request register and the queue in front of the contexts
    take := (start[0] | start[1]) & from_queue;
    push := accepted & !((start[0] | start[1]) & !from_queue);
    count_next := count - (take ? 1 : 0) + (push ? 1 : 0);
    if count_next > 2 then error "gather request queue overflows"; endif;
    if take then
      queue[0] := queue[1];
      clear_request(queue[1]);
    endif;
    if push then
      queue[count_next - 1] := request_q;
    endif;
    count := count_next;
    ready_q := gth_req_ready;
    gth_req_ready := running & count_next = 0;
    running := true;

    for t: tag_t do
      clear_link(link_q[t]);
    endfor;
    for x: slice_t do
      alias l: slices[x].xl do
        if l.valid then
          if link_q[l.requester].valid then
            error "two link entries for one context";
          endif;
          link_q[l.requester] := l;
          undefine link_q[l.requester].requester;
        endif;
      endalias;
    endfor;

    clear_request(request_q);

    -- SLICES
    for x: slice_t do
      alias y: slices[x] do
        -- Round-robin grant from the request registers and xg_ready
        clear_chunk(grant);
        for i: 1..REQUESTERS do
          r := (y.last + i) % REQUESTERS;
          if !grant.valid & y.pending[r].valid & y.lanes[lane_of(r)].ready then
            grant := y.pending[r];
            grant.requester := r;
            grant.slice := x;
          endif;
        endfor;

        -- Macro access, writes first, then the lanes in turn
        for l: lane_t do
          read_start[l] := false;
        endfor;
        if !writing[x] then
          if read_valid(x, 1 - y.read_last) then
            read_start[1 - y.read_last] := true;
          elsif read_valid(x, y.read_last) then
            read_start[y.read_last] := true;
          endif;
        endif;

        -- Beats and link entries out
        clear_link(y.xl);
        for l: lane_t do
          alias n: y.lanes[l]; b: y.xd[l] do
            clear_beat(b);
            if n.starting then
              if n.sending then error "lane already carries a chunk"; endif;
              b.valid := true;
              b.requester := y.reading.requester;
              if y.reading.requester <= 1 then
                b.gather := y.reading.gather;
                b.position := y.reading.position;
                b.beat := 0;
                b.slot := y.reading.slot;
                b.last := shapes[x] >= 2 & beats_of(shapes[x]) = 1;
                y.xl.valid := true;
                y.xl.requester := y.reading.requester;
                y.xl.gather := y.reading.gather;
                y.xl.position := y.reading.position;
                y.xl.last := shapes[x] >= 2;
                y.xl.beats := beats_of(shapes[x]);
                if shapes[x] < 2 then y.xl.next := shapes[x]; endif;
              endif;
              if read_start[l] then
                n.free := false;
              else
                n.free := beats_of(shapes[x]) <= 2;
              endif;
              if beats_of(shapes[x]) = 1 then
                clear_sending(n);
              else
                n.sending := true;
                n.beat := 1;
                n.beats := beats_of(shapes[x]);
                n.last := shapes[x] >= 2;
                n.requester := y.reading.requester;
                if y.reading.requester <= 1 then
                  n.gather := y.reading.gather;
                  n.position := y.reading.position;
                  n.slot := slot_add(y.reading.slot, 1);
                endif;
              endif;
            elsif n.sending then
              final := n.beat = n.beats - 1;
              b.valid := true;
              b.requester := n.requester;
              if n.requester <= 1 then
                b.gather := n.gather;
                b.position := n.position;
                b.beat := n.beat;
                b.slot := n.slot;
                b.last := n.last & final;
              endif;
              if read_start[l] then
                n.free := false;
              else
                n.free := final | n.beat + 2 = n.beats;
              endif;
              if final then
                clear_sending(n);
              else
                n.beat := n.beat + 1;
                if n.requester <= 1 then n.slot := slot_add(n.slot, 1); endif;
              endif;
            else
              n.free := !read_start[l];
            endif;
            n.starting := read_start[l];
          endalias;
        endfor;

        -- Read in flight
        clear_chunk(issued);
        for l: lane_t do
          if read_start[l] then
            if y.lanes[l].count > 0 then
              issued := y.lanes[l].queue[0];
            else
              issued := y.grant;
            endif;
            y.read_last := l;
          endif;
        endfor;
        y.reading := issued;

        -- Grant queues, two entries a lane
        for l: lane_t do
          alias n: y.lanes[l] do
            from_queue := n.count > 0;
            take := read_start[l] & from_queue;
            push := arriving(x, l) & !(read_start[l] & !from_queue);
            lane_next := n.count - (take ? 1 : 0) + (push ? 1 : 0);
            if lane_next > 2 then error "grant lost, grant queue full"; endif;
            if take then
              n.queue[0] := n.queue[1];
              clear_chunk(n.queue[1]);
            endif;
            if push then
              n.queue[lane_next - 1] := y.grant;
            endif;
            n.count := lane_next;
            n.ready := lane_next + (n.ready ? 1 : 0) < 2;
          endalias;
        endfor;

        -- Grant register and request registers
        y.grant := grant;
        if grant.valid then
          clear_chunk(y.pending[grant.requester]);
          y.last := grant.requester;
        endif;
        for t: tag_t do
          if old_xq[t].valid & old_xq[t].slice = x then
            if y.pending[t].valid then
              error "chunk request into a full request register";
            endif;
            y.pending[t] := old_xq[t];
            undefine y.pending[t].requester;
            undefine y.pending[t].slice;
          endif;
        endfor;
      endalias;
    endfor;

    -- An empty ring is turned back to slot 0. No slot is referenced then,
    -- so this changes no behaviour and keeps rotated copies out of the
    -- state space.
    if unreserved = DEPTH & !contexts[0].waiting & !contexts[1].waiting then
      head := 0;
      next_slot := 0;
    endif;
  end;
end;

-- COMPLETION
-- A run ends when every gather has left. This rule gives that state a way
-- out, so that any other state from which no cycle makes progress is
-- reported as a deadlock.
rule "run complete"
  gathers_done = GATHERS & block_reset = 0
  & forall p: 2..OTHERS+1 do others_sent[p] endforall
  & port_quiet() & slices_quiet()
==>
begin
  done := !done;
end;

-- START
ruleset b: 1..RESET_MAX; c: 0..RESET_MAX do
  startstate
  begin
    for x: slice_t do
      for r: requester_t do
        clear_chunk(slices[x].pending[r]);
      endfor;
      slices[x].last := REQUESTERS - 1;
      clear_chunk(slices[x].grant);
      for l: lane_t do
        slices[x].lanes[l].count := 0;
        for e: entries_t do
          clear_chunk(slices[x].lanes[l].queue[e]);
        endfor;
        slices[x].lanes[l].ready := true;
        slices[x].lanes[l].free := true;
        slices[x].lanes[l].starting := false;
        clear_sending(slices[x].lanes[l]);
        clear_beat(slices[x].xd[l]);
      endfor;
      slices[x].read_last := 1;
      clear_chunk(slices[x].reading);
      clear_link(slices[x].xl);
    endfor;

    block_reset := b;
    cluster_reset := c;
    ready_seen := false;
    gathers_taken := 0;
    gathers_started := 0;
    gathers_done := 0;
    others_sent[2] := false;
    others_sent[3] := false;
    writes := 0;
    stall := 0;
    done := false;

    gth_req_ready := false;
    ready_q := false;
    clear_request(request_q);
    count := 0;
    for e: entries_t do
      clear_request(queue[e]);
    endfor;
    for t: tag_t do
      contexts[t].busy := false;
      contexts[t].wanting := false;
      contexts[t].waiting := false;
      undefine contexts[t].gather;
      undefine contexts[t].position;
      undefine contexts[t].next;
      undefine contexts[t].chunk_slot;
      clear_link(link_q[t]);
      clear_chunk(xq[t]);
      clear_beat(xr[t]);
      clear_beat(beat_q[t]);
      orders[t].inside := false;
      undefine orders[t].gather;
      undefine orders[t].position;
      undefine orders[t].beat;
    endfor;
    prefer_tag1 := false;
    for x: slot_t do
      clear_slot(slots[x]);
    endfor;
    head := 0;
    next_slot := 0;
    unreserved := DEPTH;
    running := false;
    credit_q := false;
    credits := 0;
  end;
end;

-- PROPERTIES
invariant "free count matches the ring"
  unreserved = DEPTH - ((next_slot + DEPTH - head) % DEPTH)
  | (unreserved = 0 & next_slot = head);

invariant "slots outside the ring are empty"
  forall x: slot_t do
    ((x + DEPTH - head) % DEPTH >= DEPTH - unreserved) -> slots[x].state = empty
  endforall;

