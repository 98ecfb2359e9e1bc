Gather protocol models
======================

A gather request names a packet by its head pointer. Up to two accepted
requests wait in front of the two walker contexts and start in acceptance
order, each once the context of its tag is idle. A waiting request may start
in the cycle in which its context takes the link entry of its last packet's
end chunk. The context then walks the chain. For each chunk it reserves four
return slots, sends a chunk request to the arbiter of the slice that holds the
chunk, and waits for the link entry. The arbiter grants one registered request
per cycle among those whose lane shows ``xg_ready``. The slice holds up to two
grants per lane, so ``xg_ready`` means room for one more grant, and a grant
made in a cycle that the slice cannot see yet is always taken. A lane starts a
read once its previous chunk is sending its last beat, so reads on one lane
are spaced by the beat count of the chunk before (at least two cycles). The
slice sends the beats over the lane and the port's return multiplexer of that
tag into the reserved slots, and sends the link entry to the walker one
register stage ahead of the first beat. Beats leave the return queue in
reservation order, one per credit.

A chunk of fewer than four beats gives back its unused slots by a mark. When
the link entry arrives, the walker writes the number of unused slots into the
skip field of the chunk's last used slot. When that beat leaves, the head
passes the unused slots with it and they count as free in that cycle. The walker
may reserve slots that the head passes in the same cycle. The write pointer
never moves back.

We checked this protocol with two Murphi models. ``make -C murphi model``
generates each verifier with rumur, compiles it with ``cc -O2 -mcx16`` and
runs it with a limit of five minutes. The target fails if rumur or the compiler
is missing, if a model reports an error, or if a model runs out of time. It is
not part of CI.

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
                    packet, chunk and beat number), the slot must be reserved
                    and empty, and a slot is emptied when its beat leaves. A
                    give-back mark must land on the last used slot of its own
                    chunk, and every slot the head passes with a mark must be
                    an unused slot of that chunk.
Order               Beats of one tag leave in chain order: chunk by chunk,
                    beat by beat, and a packet starts with its head beat.
                    Packets start in acceptance order.
Grants              No grant is lost or overwritten. A lane never holds more
                    than two grants, a request never arrives at a full request
                    register, and a read never starts on a lane that still
                    sends a chunk.
Deadlock freedom    In the messages model, from every reachable state a state
                    is reachable in which every accepted gather has completed
                    (rumur ``liveness``). The pipeline model, whose runs end,
                    reports every state other than a completed run from which
                    no cycle changes the state.
=================== ===========================================================

Both models treat a message or register write that the receiving state does
not expect as an error: a link entry for a context that is not waiting, a
request into a full arbiter register, a grant into a full lane, a beat for a
slot that is not reserved, two beats or two link entries for one tag of a port
in one cycle, and a read toward a lane that still carries a chunk.

Messages model
--------------

``murphi/gather_messages.m`` models the cluster, the two waiting requests, the
two walker contexts, the slice arbiters, the slices with their link table and
free bitmap, the distributor and the return queue as atomic steps that
exchange messages. Every message can be delayed by any number of steps, so
link entries, chunk data and read-out race in every order the design allows.

============ ===== ========================================================
Size         Value Note
============ ===== ========================================================
Ports        2     two tags and two waiting requests each
Slices       2     one chunk each
Packets      2     of one or two chunks, tail chunks rotate across slices
Beats        2     per full chunk, so one reservation is two slots
Return slots 3     the smallest depth at which a reservation wraps
Open gathers 3     at most two per packet, one of them freeing
============ ===== ========================================================

What we decided while writing it:

- The cluster obeys the interface. A freeing gather is accepted only while no
  other gather of the packet is open, and no gather of the packet follows it.
- The arbiter may grant any registered request. This covers round-robin order
  and every other order.
- The beats of one chunk travel as one message, since they use one lane in
  order. Read-out still races with beats of other chunks.
- A chunk's beats land only after its link entry has reached the walker. The
  give-back mark depends on this, because a mark written after its beat has
  left would never be read and the unused slots would stay reserved. In the
  built design the link entry path is one register shorter than the beat
  path, and the pipeline model checks the mark against the head in every
  cycle.
- A packet is written in one step into free chunks, with its head in any free
  chunk and each tail chunk in the next slice in rotation.
- When the return queue is empty its pointers go back to slot 0. No slot is
  referenced then, so no behaviour changes.

It leaves out:

- packets of three chunks and more than one chunk per slice. With three
  chunks and two ports the first version of the model did not finish within
  five minutes.
- header reads, writes racing with reads of the same chunk (the interface
  leaves that order free), the second freeing gather that the interface does
  not allow, the pointer queue and admission.

Pipeline model
--------------

``murphi/gather_pipeline.m`` steps the gather path of the RTL one clock at a
time. Each firing of the clock rule is one cycle, and every register takes its
value from the state before the cycle, as in the RTL. The model keeps the
registers of ``pb_walker`` (``request_valid_q`` and ``ready_q`` as one
accepted request, the queue of two, ``busy``, ``wanting``, ``waiting``,
``chunk_slot``, ``prefer_tag1``, ``link_q``, ``xq``), of
``pb_return_fifo`` (``beat_q``, ``filled`` and ``skip`` of every slot,
``head``, ``next_slot``, ``unreserved``, ``credit_q``, ``credits``,
``running``), the request registers, ``last`` and the grant of
``pb_xbar_arbiter``, of ``pb_readout`` (``grant_q``, each lane's queue of two,
``xg_ready``, ``lane_free``, ``starting_q``, ``sending``, the beat counters,
``reading_*``, ``xd``, ``xl``), the lane turn of ``pb_macro_arbiter``, and the
beat register of ``pb_return_mux``. Combinational paths are taken in the same
cycle: the grant from the request registers and ``xg_ready``, the macro read
from the lane queues, the link entry through the return multiplexer, and the
free count the walker sees, which includes the slots the head passes.

===== ============================================================
Cycle Registered at the end of the cycle
===== ============================================================
0     slots reserved, request at ``xq``
1     request in the slice's arbiter register
2     round-robin grant at ``grant_q`` of the slice
3     macro read from the lane's queue or ``grant_q`` (a write takes
      the macros first)
4     link entry at ``xl``, first beat at ``xd``
5     link entry in the walker, first beat in ``xr``
6     give-back mark and next request, first beat in ``beat_q``
7     first beat in its slot or, at the head with a credit, out
===== ============================================================

============ ===== ========================================================
Size         Value Note
============ ===== ========================================================
Slices       2
Ports        2     port 0 in full with two tags, port 1 as a chunk
                   requester on lane 0 of slice 0
Beats        4     per full chunk, 1 to 4 for an end chunk
Return slots 15    RETURN_DEPTH, port 0
Credits      2     the most the cluster holds
Gathers      2     taken by port 0 in one run, of one or two chunks each
Writes       1     on slice 0, in any cycle in which a read waits
============ ===== ========================================================

What we decided while writing it:

- Port 1 sends one chunk request to slice 0 in any cycle. With port 0's two
  tags on slice 0 this gives three requesters on one lane, which is what it
  takes to fill a lane's two grants and drop ``xg_ready``.
- The link table is not modelled. The link entry of a read (full chunk to
  either slice, or end chunk of 1 to 4 beats) is chosen in the cycle the
  macro output is used. Each chunk is read once per gather, so this covers
  every table content.
- The cluster returns each credit as soon as it holds one, except in one stall
  of any start and length. The stall lets the return queue fill and block
  reservations. Credits returned at any time did not finish within five
  minutes.
- A gather request can be taken in any cycle in which ``c0_gth_req_ready`` is
  high, for either tag and a head in either slice.
- ``port_enable`` is high when ``rst_n`` ends. The slice leaves reset at the
  first edge and the cluster at the first or second, and the cluster returns
  credit only after it has seen ``c0_gth_req_ready`` high.
- When the return queue is empty and no context waits, ``head`` and
  ``next_slot`` go back to slot 0. No slot is referenced then, so no behaviour
  changes.

It leaves out the link table and free bitmap (ownership is left to the
messages model), the chunk data and byte counts, header reads, the pointer
queue, writes on slice 1, the return queues and walkers of the other ports,
and the AHB transfer that raises ``port_enable``. Two limits follow from the
five minutes:

- Port 0 takes two gathers, so only the first place of the waiting-request
  queue is used. With three gathers the run did not finish (4.5 million states
  and 1.1 million queued after 91 seconds). The second place is covered by
  the messages model.
- Port 2 and its lane 1 are in the model (``OTHERS`` set to 2) but out of the
  run. With them and three gathers the run did not finish either (7 million
  states and a million queued after 143 seconds). Lane 1 has the same logic
  as lane 0, and without it the macro arbiter only chooses between a waiting
  read and a write.
- Three requesters and one write cannot push a lane past two grants, even
  with an ``xg_ready`` that ignores the grant in flight. We checked this by
  running the model with that change, which found no error. The run therefore
  shows that grants are taken in the right order and never block, but not
  that the buffer is deep enough. That rests on an argument by induction: the
  arbiter grants toward a lane only while ``xg_ready`` is high, so the grant
  arriving in a cycle was made against the ``xg_ready`` of the cycle before.
  ``xg_ready`` is high only when the grants held after a cycle plus that
  ``xg_ready`` are below two, so the grants held after the next cycle are at
  most two for any number of requesters. The case gather_grant_write_stall,
  with four requesters on one lane and writes, tests it in the RTL.

Results
-------

================= ========== ============ ======== ===================
Model             States     Rules fired  Time     Result
================= ========== ============ ======== ===================
gather_messages   664,395    2,057,580    27 s     no error
gather_pipeline   6,198,156  11,609,977   207 s    no error
================= ========== ============ ======== ===================

Times are with two threads and leave out the compile. The pipeline model took
168 s to 207 s over two runs, which leaves little margin under five minutes. Because the link entry
now reaches the walker before the chunk's beats land, the messages model is
smaller than in its first version (1,032,306 states with one port), which made
room for the second port and a third open gather.

Counterexamples and specification changes
-----------------------------------------

The first two were found by the models as first written, before the RTL of
the gather path, on that earlier reading of the plan. The updated models
answer whether the built RTL has them.

Give-back of unused beats as a count
  The plan first had a short end chunk give back its unused beats to the free
  count of the return queue. The slots are a ring in reservation order, so
  the given-back slots are not at the write pointer. The messages model found
  a packet of one one-beat chunk on tag 1, reserved in slots 0 and 1, whose
  link entry returned before its beat had landed. The free count rose by one,
  tag 0's reservation took slots 2 and 0, and slot 0 was still waiting for
  tag 1's beat. The specification then moved the write pointer back for the
  newest reservation and left skipped slots to read-out otherwise. The RTL
  gives back by a mark on the last used slot only, and never moves the write
  pointer. Both models now model the mark and find no error, so the built RTL
  does not have this fault.

Grant into a full ``xg``
  The pipeline model as first written had one ``xg`` register per slice and an
  ``xg_ready`` that meant a free lane. In it, a grant waiting behind a write
  was overwritten by a second grant made from an ``xg_ready`` computed before
  the first grant was registered. The change it proposed, one grant every
  other cycle, was not built. The RTL buffers two grants per lane and lowers
  ``xg_ready`` only when a grant in flight could fill the second place, and the
  arbiter grants from the current cycle's ``xg_ready``. The updated pipeline
  model checks every lane against this buffer and finds no lost or overwritten
  grant, so the built RTL does not have this fault.

Credit returned before the counter leaves reset
  With a cluster that returns credit as soon as its own reset ends, the first
  pipeline model lost a credit when the cluster left reset before the slice.
  The interface requires the cluster to wait until it has seen
  ``c<i>_gth_req_ready`` high, and ``c<i>_gth_req_ready`` rises only after the
  credit counter runs. The updated model confirms that this is enough.

The updated models found no new counterexample, so they show no fault in the
built RTL. The cases below were updated or added for the behaviour that the
models were changed for.

Test cases
----------

These cases are for the top-level testbench. Each runs with the scoreboard of
every beat of both tags and the lane, grant queue and return-multiplexer
assertions.

================================ ============================================ =====================================
Name                             Stimulus                                     Expected outcome
================================ ============================================ =====================================
gather_giveback_wrap             Port 3 alone, credits held at 0. Tag 0       Every beat of every packet leaves
                                 gathers a packet whose end chunk holds 1 to  once, in chain order per tag, with
                                 16 bytes while tag 1 gathers a 4-chunk       its own data. No slot is written
                                 packet, then both tags gather more such      while it holds a beat, and the head
                                 packets. Credits then return one per cycle.  passes the unused slots together
                                 Repeat with the end chunk at 17, 33 and 49   with the chunk's last beat.
                                 bytes.
gather_grant_write_stall         Ports 0 and 1 gather packets held in slice   Every gather completes with all its
                                 5 on both tags. Ingress writes one chunk to  beats. Lane 0 of slice 5 holds two
                                 slice 5 in the cycle after a grant, with a   grants with ``xg_ready[0]`` low, no
                                 varied gap.                                  grant is lost, and no lane carries
                                                                              two chunks at once.
gather_lane_spacing              Port 0 and port 1 gather from slice 2 on     Reads on lane 0 of slice 2 start 2,
                                 lane 0, with end chunks of 1, 2, 3 and 4     2, 3 and 4 cycles after the one
                                 beats.                                       before, and the beats of successive
                                                                              chunks follow without overlap.
gather_start_on_end_link         Port 6, two gathers on tag 0 taken while     The second packet's first chunk
                                 tag 0 walks a packet, then one on tag 1.     request leaves in the cycle after
                                                                              the first packet's end link entry
                                                                              arrives. The tag 1 packet starts
                                                                              after it, in acceptance order, and
                                                                              ``c6_gth_req_ready`` is low while
                                                                              two requests wait.
gather_two_slices_one_port       Port 0 with tag 0 on a chain in slice 3 and  Both tags' beats are written in the
                                 tag 1 on a chain in slice 6, started so that same cycle through the two write
                                 their first beats reach the port in the same ports. The assertion of one beat per
                                 cycle.                                       tag per cycle never fires.
gather_three_ports_one_slice     Ports 0, 1 and 4, all on lane 0, request     Lane 0 of slice 5 holds two grants,
                                 chunks of slice 5 in three consecutive       ``xg_ready[0]`` falls and the third
                                 cycles, packets of full chunks.              request waits in its arbiter register
                                                                              until it rises. No grant is lost,
                                                                              the lane-overlap assertion never
                                                                              fires, and each port's beats keep
                                                                              its request order.
gather_credit_after_reset        ``rst_n`` released with the cluster model's  No credit is lost. Every port streams
                                 own reset ending 1 to 3 cycles before, on    its full credit of beats and then
                                 the same edge as, and after the block's.     resumes on each new credit.
                                 The cluster returns its full credit after
                                 it sees ``c<i>_gth_req_ready`` high, then
                                 gathers on every port.
================================ ============================================ =====================================
