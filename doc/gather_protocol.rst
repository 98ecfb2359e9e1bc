Gather protocol models
======================

A gather request names a packet by its head pointer. It waits in the port's
one-entry request register until the context of its tag is idle. The context
then walks the chain. For each chunk it reserves four return slots, sends a
chunk request to the slice that holds the chunk, and waits for the link entry.
The slice's arbiter grants one of its registered requests per cycle when the
lane toward the port is free. The slice reads data and link, frees the chunk if
the gather frees, sends the beats over the lane and the port's return
multiplexer of that tag into the reserved slots, and sends the link entry back
to the walker. Beats leave the return queue in reservation order, one per
credit.

We checked this protocol with two Murphi models before the RTL of the gather
path is written. ``make -C murphi model`` generates each verifier with rumur,
compiles it with ``cc -O2 -mcx16`` and runs it with a limit of five minutes.
The target fails if rumur or the compiler is missing, if a model reports an
error, or if a model runs out of time. It is not part of CI.

Properties
----------

=================== ===========================================================
Property            How it is checked
=================== ===========================================================
Ownership           A chunk is never both free and part of a stored packet.
                    Every stored packet's chain, from its first chunk not yet
                    freed, is walked through the link table in every state, and
                    each chunk must be allocated and hold that packet's data at
                    that position. A read of a free chunk is an error.
Data                Each beat lands in the slot reserved for it (same tag,
                    chunk and beat number), the slot must be reserved and
                    empty, and a slot is emptied when its beat leaves.
Order               Beats of one tag leave in chain order: chunk by chunk,
                    beat by beat, and a packet starts with its head beat.
Deadlock freedom    From every reachable state a state is reachable in which
                    every accepted gather has completed (rumur ``liveness``),
                    with credits always able to arrive. A state with no
                    enabled rule is also an error. The pipeline model, whose
                    runs end, instead reports every state other than a
                    completed run from which no cycle changes the state.
=================== ===========================================================

Both models treat a message or register write that the receiving state does
not expect as an error: a link entry for a context that is not waiting, a
request into a full arbiter register, a grant into a full ``xg``, a beat for a
slot that is not reserved, two beats for one tag of a port in one cycle, and a
read toward a lane that still carries a chunk.

Messages model
--------------

``murphi/gather_messages.m`` models the cluster, the request register, the
two walker contexts, the slice arbiters, the slices with their link table and
free bitmap, the distributor and the return queue as atomic steps that
exchange messages. Every message can be delayed by any number of steps, so
link entries, chunk data and read-out race in every order.

============ ===== ========================================================
Size         Value Note
============ ===== ========================================================
Ports        1     two tags
Slices       2     one chunk each
Packets      2     of one or two chunks, tail chunks rotate across slices
Beats        2     per full chunk, so one reservation is two slots
Return slots 3     the smallest depth at which a reservation wraps
Open gathers 2     at most two per packet, one of them freeing
============ ===== ========================================================

What we decided while writing it:

- The cluster obeys the interface. A freeing gather is accepted only while no
  other gather of the packet is open, and no gather of the packet follows it.
- The arbiter may grant any registered request. This covers round-robin order
  and every other order.
- The beats of one chunk travel as one message, since they use one lane in
  order. Read-out still races with beats of other chunks.
- A packet is written in one step into free chunks, with its head in any free
  chunk and each tail chunk in the next slice in rotation.
- When the return queue is empty its pointers go back to slot 0. No slot is
  referenced then, so no behaviour changes.

It leaves out:

- a second port. Ports share only the link table, the free bitmap and the
  arbiters, and the arbiter is already free to choose any order. With two
  ports the state space did not finish within five minutes (more than
  9 million states).
- packets of three chunks and more than one chunk per slice. With three
  chunks and two ports the state space did not finish either.
- header reads, writes racing with reads of the same chunk (the interface
  leaves that order free), the second freeing gather that the interface does
  not allow, the pointer queue and admission.

Pipeline model
--------------

``murphi/gather_pipeline.m`` steps the slice and crossbar pipeline one clock
at a time. Each rule firing is one cycle. Every stage is a register that takes
its value from the stage before it, so values move exactly as in the plan's
chain walk. It holds the arbiter request registers, the round-robin pointers,
``xg``, ``xg_ready``, the macro output stage, the lane busy counters, the lane
hold registers, ``xd``, ``xl``, the walker's request and link registers, the
two return multiplexers, the port's input registers, the return slots with
their pointers, the credit count and its input register, and the reset exit.

===== ============================================================
Cycle Registered at the end of the cycle
===== ============================================================
0     macro read from ``xg`` (a write takes the macros first)
1     link entry at ``xl``, first beat at ``xd``, rest of the chunk
      in the lane's hold register
2     link entry in the walker, first beat in the spine register
3     next chunk request at ``xq``, slots reserved, first beat in
      the port's input register
4     request in the arbiter register, first beat in its slot
5     grant at ``xg``
===== ============================================================

============ ===== ========================================================
Size         Value Note
============ ===== ========================================================
Slices       2
Ports        3     port 0 in full with two tags, ports 1 and 2 as chunk
                   requesters toward slice 0
Lanes        2     ports 0 and 1 on lane 0, port 2 on lane 1
Beats        4     per full chunk, one beat for a short end chunk
Return slots 8     port 0, the smallest accepted depth
Credits      2     the most the cluster holds
Gathers      2     taken by port 0 in one run, of one or two chunks
Reset exit   1-3   cycles for the slice and 0-3 for the cluster
============ ===== ========================================================

What we decided while writing it:

- The lane busy counter is set to three when a read starts and counts down
  each cycle. A read toward a lane starts only at zero, so the next chunk's
  first beat follows the last beat of a full chunk. Short end chunks also
  hold the lane for four cycles.
- ``xg_ready[l]`` is a register. It is high when ``xg`` is empty and a read
  granted in the next cycle would find lane ``l`` free. It cannot include the
  grant being registered in the same cycle.
- Writes arrive unannounced and always win the macros. A granted read then
  waits in ``xg``.
- A reservation and a give-back use the registered ring pointers. When a
  reservation and a give-back of the other tag fall in one cycle, the
  give-back is done as skipped slots.
- Read-out removes one skipped slot per cycle.
- The walker reserves for tag 0 before tag 1 when both are ready in one
  cycle.

It leaves out the link table and the free bitmap (the slice and shape of each
chunk are chosen freely when the walker needs them, and ownership is left to
the messages model), the chunk data, header reads, the pointer queue, writes on
slice 1, and the return queues of ports 1 and 2 (their beats are followed as
far as the lanes). Ports 1 and 2 send one chunk request each, at any cycle. Port
0 takes two gathers of at most two chunks each. The unbounded version, with
ports 1 and 2 requesting again and again, did not finish within five minutes
(more than 11 million states).

Hazards checked by hand
~~~~~~~~~~~~~~~~~~~~~~~

- Two chunks for one port from different slices in one cycle. Port 0's two
  tags can each have a beat on lane 0 of slice 0 and slice 1 in the same
  cycle, and both are written through the two write ports. Two beats of one
  tag never meet, because a context requests its next chunk only after the
  link entry returns, three cycles after its last beat left ``xd``.
- Three ports granted on one slice in consecutive cycles. With ports 0, 1 and
  2 on slice 0, at most one chunk at a time streams on each lane. The third
  grant waits until a lane is free, so a slice never needs more than two
  beats per cycle.
- Credits after reset. The slice leaves reset one to three cycles after it
  starts and the cluster zero to three cycles after. The cluster returns its
  first credit only after it has seen ``c<i>_gth_req_ready`` high, which the
  block raises one cycle after its credit counter leaves reset. No credit
  reaches the counter while it is in reset in any order of the two exits.

Results
-------

================= ========== ============ ======== ===================
Model             States     Rules fired  Time     Result
================= ========== ============ ======== ===================
gather_messages   1,032,306  3,541,384    21 s     no error
gather_pipeline   7,410,669  22,937,729   201 s    no error
================= ========== ============ ======== ===================

Times are with two threads.

Counterexamples and specification changes
-----------------------------------------

Give-back of unused beats as a count
  Skate-PB plan had a short end chunk give back its unused beats to the free
  count of the return queue. The slots are a ring in reservation order, so
  the given-back slots are not at the write pointer. The messages model found
  a packet of one one-beat chunk on tag 1, reserved in slots 0 and 1, whose
  link entry returned before its beat had landed. The free count rose by one,
  tag 0's reservation took slots 2 and 0, and slot 0 was still waiting for
  tag 1's beat. The rule is now: unused beats go back at once only when
  the chunk holds the newest reservation, by moving the write pointer back.
  Otherwise the slots are marked skipped and read-out releases them when it
  reaches them.

Grant into a full ``xg``
  The pipeline model found that a slice's single ``xg`` register can be
  overwritten. Port 2 was granted on slice 0, a write took the macros in the
  next cycle so the read waited in ``xg``, and in that cycle the arbiter
  granted port 1, because ``xg_ready`` was computed before the first grant
  was registered. Port 1's grant overwrote port 2's and port 2's context
  would have waited forever. The arbiter now grants at most every other
  cycle on one slice, and ``xg_ready`` is low while ``xg`` holds a grant. A
  full chunk holds its lane for four cycles, so one read every two cycles
  still fills both lanes.

Credit returned before the counter leaves reset
  With a cluster that returns credit as soon as its own reset ends, the
  pipeline model loses a credit when the cluster leaves reset before the
  slice, whose reset passes one more register. The interface already
  requires the cluster to wait until it has seen ``c<i>_gth_req_ready`` high,
  and the model confirms that this is enough.

Test cases
----------

These cases are for the top-level testbench. Each runs with the scoreboard of
every beat of both tags and the lane and return-multiplexer assertions.

================================ ============================================ =====================================
Name                             Stimulus                                     Expected outcome
================================ ============================================ =====================================
gather_giveback_wrap             Port 3 alone, credits held at 0. Tag 0       Every beat of every packet leaves
                                 gathers a packet whose end chunk holds 1 to  once, in chain order per tag, with
                                 16 bytes while tag 1 gathers a 4-chunk       its own data. No slot is written
                                 packet, then both tags gather more such      while it holds a beat.
                                 packets. Credits then return one per cycle.
                                 Repeat with the end chunk at 17, 33 and 49
                                 bytes.
gather_grant_write_stall         Ports 0, 1 and 2 gather packets held in      Every gather completes with all its
                                 slice 5. Ingress writes one chunk to slice 5 beats. At most one grant per two
                                 in the cycle after each grant, with a        cycles on slice 5, and no lane
                                 varied gap.                                  carries two chunks at once.
gather_two_slices_one_port       Port 0 with tag 0 on a chain in slice 3 and  Both tags' beats are written in the
                                 tag 1 on a chain in slice 6, started so that same cycle through the two write
                                 their first beats reach the port in the same ports. The assertion of one beat per
                                 cycle.                                       tag per cycle never fires.
gather_three_ports_one_slice     Ports 1, 2 and 3 request chunks of slice 5   The third grant waits for a free
                                 in three consecutive cycles, packets of      lane. Lane-overlap assertion never
                                 full chunks.                                 fires, and each port's beats keep its
                                                                              request order.
gather_credit_after_reset        ``rst_n`` released with the cluster model's  No credit is lost. Every port streams
                                 own reset ending 1 to 3 cycles before, on    its full credit of beats and then
                                 the same edge as, and after the block's.     resumes on each new credit.
                                 The cluster returns its full credit after
                                 it sees ``c<i>_gth_req_ready`` high, then
                                 gathers on every port.
================================ ============================================ =====================================
