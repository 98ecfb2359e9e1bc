Skate-PB verification
=====================

The top-level testbench (``skate_pb_tb``) drives every port of ``skate_pb``
as its neighbours would and checks what comes back against a reference model
written from Skate-PB interface alone. It has twelve runs, each named by its
plusargs. Sign-off builds the bench with Verilator and runs each entry from
the project root, and the same runs pass in the four-state simulator. The
source list is ``tb/files.f``, with the slice's SRAM overwrite models from
``tb/models``.

Bench
-----

We keep the agents simple and put the checking in one place, the model
package (``tb/pb_model.sv``).

- The ingress driver sends 512-bit beats with ``in_valid`` held until taken.
  Packets come from directed lists or from a generator (random cluster,
  length profile, gaps, malformed packets). Beat data are a hash of a beat
  key, so the model stores keys rather than bytes.
- The queue manager takes descriptors with a chosen ready rate, checks that a
  waiting descriptor holds its fields, and hands each packet to the agent of
  its cluster.
- Each of the eight cluster agents (``tb/pb_cluster_agent.sv``) reads headers,
  at most two open, and gathers with two tags. It returns its full credit (16
  by default) only after it has seen ``c<i>_gth_req_ready`` high after reset,
  then one credit per beat. A freeing gather is requested only after every
  other read of the packet has returned. A request goes to the tag with fewer
  beats still to come, because it waits for the context of its tag. An agent
  normally runs through the block's reset. A test can hold it in a reset of
  its own, which may end before or after ``rst_n``, and can cap the credits
  it returns.
- The AHB-Lite master runs pipelined transfers on ``hclk``.

The model follows each accepted beat through the framing rules, admission and
tail placement, and predicts the descriptor, the chunk byte counts and data,
the counters and the free count of every slice. It cannot see which slice a
tail chunk went to, so placement is checked through the free counts at quiet
points. Free counts are kept as bounds: a free is certain only some cycles
after the last beat of its gather. When the bounds leave an admission or a
placement open, the model marks the packet as possibly dropped and settles it
by the next descriptor, and it stops checking per-slice counts until the
buffer is empty again. Drops, frame errors, discards and double frees are
always checked exactly at quiet points.

Checked at the ports:

- every descriptor in packet order: length, cluster, error, head slice equal
  to the cluster, and a head that no stored packet still holds;
- every gather beat: data of its valid bytes, byte count, last flag, tag,
  order within the tag, and no beat of the other tag inside a chunk;
- every header response against the head chunk of its packet, in request
  order;
- beats never exceed the credits returned, and never more than 63 credits;
- ``desc_valid`` held with its fields until taken;
- readies low and valids low from the fourth edge after a reset falls to the
  eighth edge after it rises, every ready back within 64 ``clk`` plus 8
  ``hclk`` cycles, and none while the core waits for its settings;
- with the queue manager stopped, ingress takes the beats of exactly 16
  packets, the next SOP beat and the beat behind it;
- the rates that Skate-PB interface states: every back-to-back write window
  at 100%, the slowest port under full load at 85% or more, a port alone at
  99% or more, and at 95% or more when one slice holds every chunk;
- ``hreadyout`` high during ``hresetn``, no control output unknown after
  reset, ``scan_out`` at 0.

A failed check prints ``BENCH FAIL`` with its reason. Each run has a
watchdog on its cycle count, and the last line of a passing run is
``BENCH PASS``.

Throughput figures
------------------

============================ ================================================
Figure                       Measured as
============================ ================================================
write_pct                    beats taken per cycle while 1,500 chunks of
                             128 to 2,048-byte packets are sent back to back
gather_pct                   beats per cycle of the slowest port while every
                             port has a request waiting and ingress runs at
                             full rate, until the first port runs dry
gather_solo_pct              beats per cycle of port 5 alone over twelve
                             2,048-byte packets, two in flight, credits never
                             short, leaving out the first and last 64 beats
write_single_pct             beats taken per cycle in bursts of 64-byte
                             packets for one cluster, 200 for clusters 7 and
                             0 and 100 for each other cluster, least of all
gather_short_pct             as gather_pct, with 1- and 2-chunk packets
gather_one_slice_min_pct     beats per cycle of one port alone over eight
                             512-byte packets held by one slice, from the
                             first beat to the last, least over both lanes of
                             every slice
============================ ================================================

The workload run prints the first three and ``FIGURE cycles``. Every other
run prints its cycle count too.

Runs
----

=============================== ========================================== ==================
Run                             Checks                                     Covers
=============================== ========================================== ==================
``+test=workload +seed=1``      port 5 alone, a backlog written back to    R1, R2, R5
                                back, all ports loaded at full ingress,
                                then mixed traffic with header reads and
                                plain gathers; write_pct, gather_pct,
                                gather_solo_pct
``+test=solo +seed=2``          each port alone in turn, every beat of     R2, R3, R5
                                both tags scored, then each slice alone
                                read on both lanes, then the lane spacing,
                                start on the end link and two-slice
                                gather cases, then eight and four ports
                                sharing one slice
``+test=short +seed=3``         1- and 2-chunk packets to all clusters,    R1
                                every port loaded at full ingress
``+test=single +seed=4``        bursts of 64-byte packets for clusters 0   R4, R12, R17
                                to 7 written at one per cycle, header
                                reads waiting behind them, every slice
                                filled to its last chunk, each chunk freed
                                alone and taken again, chunks freed in
                                patterns, a packet that stalls for
                                chunks
``+test=framing +seed=5``       every row of the Framing table, SOP        R8, R18
                                inside a packet, beats outside one, 16,383
                                and 16,384 bytes, 256 chunks without EOP,
                                a 256th chunk with EOP and 100 bytes,
                                errors inside a dropped packet
``+test=admission +seed=6``     head slice disabled and full, enabled      R9, R17
                                total below ADMIT_THRESHOLD, slices
                                disabled mid-packet, tail threshold and
                                fallback, port 3 without credit at full
                                ingress
``+test=registers +seed=7``     reset values, masks, STATUS after a write  Registers,
                                and polled, read-only and unmapped         AHB-Lite slave
                                writes, ERROR for each other size, idle,
                                busy and stalled cycles, counters, then
                                DROPS driven to its limit and past it
``+test=reset_core +seed=8``    ``rst_n`` alone at 8 cycles in traffic,    R7, R15, Resets
                                port 2 idle and port 5 mid-packet, first
                                access on each port, both ports resume,
                                then the clusters leaving their own
                                reset apart from ``rst_n``
``+test=reset_ahb +seed=9``     one and two writes then ``hresetn`` alone  R6, Resets
                                in traffic, first read after it, a write
                                during it, counters kept, then reads of a
                                moving count after a long ``hresetn``
``+test=reset_both +seed=10``   ``rst_n`` started in each of 16 ``clk``    R6, Resets
                                cycles after a write, ``hresetn`` and both
                                in each of 8 ``hclk`` cycles, both in
                                traffic, core held while the AHB side
                                stays in reset
``+test=directed +seed=11``     three and eight ports on one slice,        R3, R12, R13, R16
                                three requests waiting on one tag, two
                                gathers of one packet then the freeing
                                one, double free, rewrite of freed chunks,
                                second free after reuse, a second free of
                                every chunk then a refill, a full
                                descriptor queue stopping ingress, then
                                the give-back, three-port and write
                                stall gather cases
``+test=random +seed=12``       random lengths, gaps, malformed packets,   all rules
                                back-pressure, credits from 1 to 63, tags
                                and settings
=============================== ========================================== ==================

The cycle counts below come from sign-off's bench check at commit 6897da2,
and the wall times from our Verilator run of the bench on the mended RTL.
The twelve runs take 12.1 s in Verilator, against 7.4 s before the DROPS,
grant, free and snapshot phases were added. Most of the rise is the DROPS
phase of the registers run.

=============== ============ ============
Run             Cycles       Verilator
=============== ============ ============
workload        6,517        0.31 s
solo            25,629       1.24 s
short           3,211        0.16 s
single          56,968       2.86 s
framing         4,128        0.20 s
admission       10,173       0.57 s
registers       68,879       3.35 s
reset_core      8,951        0.50 s
reset_ahb       4,611        0.21 s
reset_both      16,289       0.75 s
directed        18,351       0.90 s
random          19,208       1.03 s
=============== ============ ============

Gather protocol cases
---------------------

Each counterexample and hazard of the gather models (Gather protocol models,
section Test cases) is a phase of an existing run. Every phase runs with the
full scoreboard, so data, byte counts, last flags, the order within each tag
and the rule that the tags interleave only at chunk boundaries are checked
throughout. Where a case names an event inside the block, such as a grant
held in a lane or two beats written in one cycle, the phase checks what
shows at the ports. The read-out's lane and grant queue assertions run in
the simulator in every run.

================================ ====================== ==============================================
Case                             Run, phase             Checked at the ports
================================ ====================== ==============================================
gather_giveback_wrap             ``test=directed``,     Port 3 takes four rounds of packets, each a
                                 give-back              256-byte packet that uses up its 16 credits,
                                                        then short-ended packets on tag 0 (end chunk
                                                        of 1 to 16 bytes, then 17, 33 and 49) and
                                                        4-chunk packets on tag 1. Exactly 16 beats
                                                        leave in the 300 cycles without credit. When
                                                        the credits return one per cycle, every beat
                                                        held in the return queue (the rest of the
                                                        chunk it stopped in and the three whole chunks
                                                        behind it, 9 to 12 beats) leaves in
                                                        consecutive cycles, and every gather
                                                        completes.
gather_three_ports_one_slice     ``test=directed``,     Ports 0, 1 and 4 ask for 512-byte packets of
                                 three ports            slice 5 together, one and two cycles apart,
                                                        two packets each on tag 0. Each port keeps its
                                                        request order, the first chunks arrive in
                                                        request order when the requests are apart, and
                                                        lane 0 carries at least 95% of a beat per
                                                        cycle to the three ports (100% in sign-off's
                                                        bench check at commit 6897da2).
gather_grant_write_stall         ``test=directed``,     Ports 0 and 1 gather four packets of slice 5
                                 write stall            on both tags in twelve rounds. Sixteen
                                                        single-chunk writes to slice 5 start 0 to 5
                                                        cycles after the first request is taken, with
                                                        0 to 3 idle cycles between them. No write
                                                        waits for ``in_ready``, and every gather
                                                        completes.
gather_lane_spacing              ``test=solo``, lane    Ports 0 and 1 free 32 packets of slice 2 whose
                                 spacing                end chunks have 1 to 4 beats, each port on tag
                                                        0 alone. Taken in arrival order over both
                                                        ports, no chunk starts sooner after the one
                                                        before than two cycles or the beat count of
                                                        that chunk. After a chunk of each beat count
                                                        from 1 to 4, the next chunk starts exactly 2,
                                                        2, 3 and 4 cycles later at least once.
gather_start_on_end_link         ``test=solo``, start   Port 6 takes two 512-byte packets on tag 0
                                 on end link            while tag 0 walks a 1,024-byte packet, then
                                                        one on tag 1. The second packet's first chunk
                                                        follows the first packet's last chunk at the
                                                        spacing of chunks within a packet (6 cycles).
                                                        The tag 1 request is not taken earlier than 4
                                                        cycles before the first packet's last chunk,
                                                        and its packet starts after the tag 0 packet
                                                        accepted before it.
gather_two_slices_one_port       ``test=solo``, two     Port 0 reads a 1,024-byte chain of slice 3 on
                                 slices                 tag 0 and one of slice 6 on tag 1, started 0
                                                        to 3 cycles apart in either order. The port
                                                        streams at least 95% of a beat per cycle from
                                                        its first beat to its last (100% in the same
                                                        run).
gather_credit_after_reset        ``test=reset_core``,   In two rounds the block and all eight clusters
                                 clusters apart         are reset together, and each cluster leaves
                                                        its own reset from 3 cycles before to 4 cycles
                                                        after ``rst_n`` rises. Each port then sends
                                                        exactly 16 beats on its first credits, and one
                                                        more beat for each of three credits returned
                                                        one at a time.
================================ ====================== ==============================================

Grant, free and snapshot phases
-------------------------------

Three faults of release 1.3's RTL were mended in the gather crossbar's
grant, in the free map's test for a double free, and in the register
snapshot after ``hresetn`` (Skate-PB plan, Units). Sign-off takes at most
twelve runs, so each fault has a phase of an existing run, with the full
scoreboard running as in every other phase.

================================ ====================== ==============================================
Phase                            Run, phase             Checked at the ports
================================ ====================== ==============================================
ports sharing one slice          ``test=solo``, after   Eight 24-chunk packets are stored in slice 0
                                 the gather cases       (ENABLE 0x01, ADMIT_THRESHOLD 0), then the
                                                        defaults return. Every port is given 63
                                                        credits, so only the grant sets its rate. In
                                                        the first round all eight ports ask for six
                                                        gathers each, in the second ports 0 to 3 for
                                                        four each. From 40 cycles after the requests
                                                        until the first port has finished, every
                                                        port's rate must lie within 10% of the mean
                                                        of the round.
second free of free chunks       ``test=directed``,     With TAIL_THRESHOLD and ADMIT_THRESHOLD at 0,
                                 after the double free  two 128-chunk packets per cluster fill all
                                 cases                  2,048 chunks. Every packet is freed, then
                                                        freed a second time. DOUBLE_FREES must rise by
                                                        2,048 and every FREE_COUNT stay at 256. A
                                                        refill of exactly 2,048 chunks follows, then
                                                        two 10-chunk packets for clusters 0 and 7,
                                                        which the model predicts dropped. The
                                                        admitted packets are gathered and their data
                                                        checked.
reads after a long ``hresetn``   ``test=reset_ahb``,    One beat without SOP per ``clk`` cycle makes
                                 last phase             DISCARDS count one a cycle. ``hresetn`` is
                                                        held low for 40 ``hclk`` cycles, and 24 pairs
                                                        of STATUS and DISCARDS reads follow back to
                                                        back from the fifth ``hclk`` edge after it
                                                        rises. From the first DISCARDS read that is
                                                        not 0, and from the first STATUS read of 0,
                                                        each DISCARDS read must be at least the count
                                                        64 ``clk`` plus 8 ``hclk`` cycles before its
                                                        address edge and at most the count one
                                                        ``hclk`` cycle after that edge.
================================ ====================== ==============================================

A second free that is wrongly taken leaves a chunk counted free twice, so
the refill then fits more than 2,048 chunks and admits the two extra
packets over stored data.

We ran each phase on release 1.3's RTL (commit ffe3ffa) and on the mended
RTL, in the four-state simulator and in Verilator. Each fails on the old RTL
and passes on the mended one. The figures are the four-state simulator's.

================================ ============================================= =============================
Phase                            Release 1.3's RTL                             Mended RTL
================================ ============================================= =============================
ports sharing one slice          0.500 and 0.000 beats per cycle by turns with 0.249 to 0.252 with eight
                                 eight ports, 0.669 and 0.324 with four        ports, 0.497 to 0.503 with
                                                                               four
second free of free chunks       DOUBLE_FREES 1,925 where 2,053 is due, every  pass
                                 FREE_COUNT 272, both extra packets admitted
                                 (heads 0x0f0 and 0x7f1)
reads after a long ``hresetn``   DISCARDS 103 in read 3 with STATUS 1, where   DISCARDS 0 while STATUS is
                                 156 to 243 are fresh (112 in Verilator)       1, then 242 against a
                                                                               floor of 170
================================ ============================================= =============================

The first failing lines on release 1.3's RTL, from Verilator:

.. code-block:: text

   ports 0xff on slice 0, beats per cycle over 1121 cycles: 0.500 0.000 0.500 0.000 0.500 0.000 0.500 0.000
   [21716000] %Error: pb_model.sv:38: Assertion failed in pb_model_pkg.fail: BENCH FAIL port 0 got 0.500 beats per cycle from slice 0 against a mean of 0.250 for ports 0xff: requests to one slice are granted in round-robin order

   [7408000] %Error: pb_model.sv:38: Assertion failed in pb_model_pkg.fail: BENCH FAIL buffer freed again, a free of a free chunk is ignored and counted: DOUBLE_FREES reads 1925, expected 2053

   [3870000] %Error: pb_model.sv:38: Assertion failed in pb_model_pkg.fail: BENCH FAIL long hresetn: DISCARDS reads 112 in read 3 (STATUS 1), a snapshot older than 64 clk plus 8 hclk cycles (fresh 156 to 244)

DROPS saturation
----------------

DROPS stops at 65,535 and holds there until ``rst_n`` clears it, while
FRAME_ERRORS, DOUBLE_FREES and DISCARDS wrap (Skate-PB interface,
Registers). The model counts drops up to 65,535 and no further.

The phase is the last one of ``+test=registers +seed=7``. That run already
reads the counters over AHB, and it ends with the default settings and an
empty buffer, so the model is exact and a core reset at its end disturbs no
other phase. It was the shortest run before the phase, so it is now only a
fifth longer than ``+test=single`` (table above).

Checked at the ports:

- With slice 5 disabled, single-beat packets (SOP and EOP, 1 byte) for
  cluster 5 are sent back to back until 65,534 drops have been counted.
- After the snapshot wait, DROPS reads exactly 0xFFFE, and the other counters
  and every FREE_COUNT match the model.
- Eight more such packets follow. The first takes DROPS to 0xFFFF and the
  other seven arrive in the seven cycles after it. The bench fails unless the
  eight beats are taken in eight consecutive cycles. After the snapshot wait,
  DROPS reads exactly 0xFFFF, and the other registers match the model.
- An admitted 200-byte packet, 300 more drops, a beat outside a packet and a
  packet closed by a framing error follow. Once the buffer has drained, DROPS
  reads 0xFFFF again while FRAME_ERRORS and DISCARDS have each counted one.
- After ``rst_n`` alone (8 cycles) and the snapshot wait, all four counters
  read 0.

The limit is crossed inside a burst rather than at a pause because a drop in
the cycle right after the count reaches 0xFFFF is the case that a saturation
taking effect one cycle late gets wrong. Sign-off's mutant check at commit
6897da2 drew that fault (``drops == 16'hFFFE`` stuck at 0 in
``pb_counters``), and this run caught it. In the bench check of the same
commit the 65,531 beats after the run's earlier drops were taken in 65,532
cycles.

On release 1.3's RTL (commit ffe3ffa), where DROPS wraps, the run fails at
the read at the limit in both simulators. Verilator printed:

.. code-block:: text

   65531 drops in 65532 cycles
   [64240000] %Error: pb_model.sv:38: Assertion failed in pb_model_pkg.fail: BENCH FAIL DROPS at its limit: DROPS reads 6, expected 65535

Readings of the specification
-----------------------------

Where Skate-PB interface leaves a point open, the bench takes the reading
below.

- A beat that closes its packet chooses no next chunk, so an idle and empty
  buffer shows 256 in every FREE_COUNT.
- A dropped packet is not open, so a SOP beat inside it ends the drop without
  an error chunk or a count.
- Chunk 1 is chosen with the head chunk already counted.
- A new ENABLE applies to the first SOP after STATUS reads 0 with no packet
  open.
- The first access after ``hresetn`` is made at the fifth ``hclk`` edge after
  it rises, since the reset may end as late as the fourth.
- After ``rst_n`` no gather can be named in the first ready cycle, because
  the buffer is empty. The cluster returns its first credit in that cycle
  instead, and the ingress beat and a header read wait there.
- The 8 cycles after ``rst_n`` rises are the first 8 ``clk`` edges after
  the pin rises. No ready may be sampled high at any of them.
- When the descriptor credit runs out, the SOP beat that waits is taken at
  the port, and so is the beat behind it, since ``in_ready`` falls a cycle
  later.
- A port alone streams one beat per cycle wherever its packets are held,
  one slice included. The bench asks 95% there because the window holds
  the start and end of the stream.
- ``c<i>_gth_req_ready`` is high only while no accepted request waits, so
  two requests wait only when the second is taken in the cycle after the
  first. We read "can hold another request" that way, because ready is
  registered and falls a cycle after a request is taken. The bench checks
  that a third request is held back, not the cycle in which ready returns.
- Requests to one slice are granted in round-robin order, which we read as
  equal shares for ports that keep asking. With credits never short, every
  port's rate must lie within 10% of the mean of the ports that share the
  slice.
- The choice of index within a slice is free, so a slice may hold any of its
  free chunks ready for its next write. Such a chunk is still free, and a
  second free of it is a double free that sets nothing. The bench therefore
  frees every chunk a second time.
- After ``hresetn`` the counters read their reset values until the fresh
  transfer arrives, so a DISCARDS read of 0 while STATUS reads 1 passes.
  From the first read off 0, or once STATUS reads 0, every read must come
  from a fresh snapshot.

Limits of the bench
-------------------

- Tail placement is seen only as per-slice counts, not as chunk order.
- While free counts are uncertain (frees in flight near a threshold, or
  settings changing in traffic) admission and placement go unchecked until
  the buffer empties. Descriptors, data and counters stay checked.
- Header reads target head chunks only, and bytes beyond a chunk's byte count
  are not compared.
- The free patterns step through every power-of-two stride and every pair
  129 apart, each once. An input of the find-first network that is lost
  shows only when the lowest free chunk lies in its span and the next free
  chunk just past its node, so a pattern that the pointer queue happens to
  hold at that moment leaves that case out.
- The order in which a slice serves its header port and its two lanes is
  free, so nothing checks the turn order between reads.
- The gather cases see grants, ``xg_ready`` and the same-cycle writes of
  two return inputs only through their outcome at the ports. The phases
  sweep the request and write offsets so that the internal event falls in
  some round, but no round is known to hit it.
- The lane spacing is taken from the first beats at ports 0 and 1, which
  holds only while each port sees lane 0 of slice 2 at one latency. With
  both tags in use a chunk can wait in its port's return queue behind a
  chunk that was reserved before it but granted after it, which the
  gather protocol allows. The check then failed with ``+seed`` 21, 23, 24
  and 25 while the lane kept its spacing, so each port now gathers on one
  tag. The lane's spacing with both tags of a port in use is not checked.
- Not checked: the one-cycle ``in_ready`` drop on SOP inside a packet, the
  header latency of at least 3 cycles, the snapshot refresh period outside
  the long ``hresetn`` phase, the wrap of FRAME_ERRORS, DOUBLE_FREES and
  DISCARDS at 65,536 (each would take another 62 us), and scan shift.

Mutants
-------

Sign-off draws mutants at the top and in the slice. The top is simulated
from its RTL, so its draw reaches the slices as well. The slice's draw uses
this bench with the mutated slice as ``u_slice0``, so every run named below
also reaches slice 0.

========== ============================================ ========== =====================
Level      Run                                          All        Control
========== ============================================ ========== =====================
skate_pb   sign-off's coverage and mutant checks at     30 of 30   18 of 20, and 1 more
           commit 6897da2                                          proved equivalent
pb_slice   run record "Slice, first routed sign-off",   28 of 30   19 of 20
           section Signed off
========== ============================================ ========== =====================

The slice's figures predate the mended RTL and the four phases above.
Mutants with other ``--seed`` values were not run. In the top's run every
mutant drawn in ``pb_freemap``, ``pb_config_sync``, ``pb_xbar_arbiter`` and
``pb_counters``, the four modules that changed, was caught. The two
survivors are one fault in slices 2 and 4, the inverted clear of
``waiting`` at ``rtl/pb_walker.sv`` line 216. It is the first of the
survivors below that no test can catch.

The same run covered 1,005 of 1,006 lines (99.90%) and 381 of 382 branches
(99.74%). The one point left is the default arm at
``rtl/pb_distributor.sv`` line 255, which picks the admission margin when
four pointers were taken in the two cycles before.

Earlier draws left the mutants below alive, and the run beside each now
catches them.

=============================================== ===================================
Survivor                                        Run that catches it
=============================================== ===================================
find-first prefix network, a node inverted or   ``test=single``: each slice filled
stuck at 1 (a chunk handed out twice, or one    from empty to its last chunk,
lost)                                           then emptied to 256
find-first prefix network, one OR input stuck   ``test=single``: the free patterns
at 0 (a chunk lost)                             and the stall when the slice runs
                                                short
find-first index tree, a leaf or inner node     ``test=single``: each chunk freed
bit (a chunk in use handed out, or one lost)    alone in a full slice
``port_enable_q`` stuck at 1 in the slice       every run: no ready in the first
                                                8 edges after ``rst_n``
read-out lane held one cycle after its last     ``test=short`` and
beat                                            ``test=solo``: the stated rates
return-queue credit decrement                   ``test=reset_core``,
                                                ``test=admission``,
                                                ``test=random``
tail beat taken with no chunk for the next one  ``test=single``: the packet that
                                                stalls for chunks
second waiting header read lost in slice 6      ``test=single``: gapped bursts
                                                under header reads
=============================================== ===================================

These survive, and no test can catch them:

- A walker context that takes a link entry while it waits for none (the
  ``linked`` term of ``busy``, or ``waiting`` never cleared). A port's link
  entries come only for chunks that its contexts requested, and each
  context has one chunk open at a time, so no input reaches the difference.
- The beat count of a link entry with a byte count of 0. Every written
  chunk holds 1 to 64 bytes, and a gather of a chunk that holds no packet is
  undefined.
- The macro arbiter's turn after a lane 0 read. The order between reads is
  free, and the rates hold either way.

Gate simulation
---------------

Sign-off repeats every run on the synthesized and the final netlist of each
level, from three random starts and from all ones. At the top the slices are
simulated from their RTL, and the slice's own runs place its netlist in this
bench as ``u_slice0``, so the slice's assertions run at both levels.

A slice's ``rst_n`` is driven by the top's reset pipeline flop, and no input
of the slice is known from time 0. At a random start the two synchronizer
flops and the region flop hold random values, so for up to three edges
``rst_n`` can be low and high in any order before the pin's reset arrives,
while the top's logic around the slice still runs on a random state. Each
module with assertions therefore sets a flag (``reset_seen``) once its own
reset has been asserted at three clock edges in a row, and its assertions
are disabled until then. A run of three reset edges is always the real
reset, since a pulse from the random start is at most two edges long before
the real reset follows. The top's modules also keep their guard on the
``rst_n`` pin. Only assertions read the flag, so synthesis removes it and
the netlists are the same as without it.

- Nothing is checked before the third edge of the first reset. Sign-off
  judges no output before reset has acted either. The bench holds every
  reset for at least 8 cycles.
- The flag hides no fault after reset. A read-out that queues a grant which
  it also starts at once trips the return queue's slot check 465 ns into the
  workload run on the top's synthesized netlist, from each of three random
  starts, and the return multiplexer's check at 462 ns in the four-state
  simulator.
- A gate simulation run that fails on a design fault stays in
  ``signoff/pending`` as a listed miss, with the failing line of its report,
  until the RTL is fixed. It is never cleared by widening a guard.
