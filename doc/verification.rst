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
  beats still to come, because it waits for the context of its tag.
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
  second edge after it rises, every ready back within 64 ``clk`` plus 8
  ``hclk`` cycles, and none while the core waits for its settings;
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
write_single_pct             beats taken per cycle in bursts of 200 64-byte
                             packets for cluster 7 and for cluster 0
gather_short_pct             as gather_pct, with 1- and 2-chunk packets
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
``+test=solo +seed=2``          each port alone in turn, every beat of     R2, R5
                                both tags scored
``+test=short +seed=3``         1- and 2-chunk packets to all clusters,    R1
                                every port loaded at full ingress
``+test=single +seed=4``        bursts of 64-byte packets for cluster 7    R4
                                and cluster 0 written at one per cycle,
                                placement by free counts, reads after the
                                burst
``+test=framing +seed=5``       every row of the Framing table, SOP        R8, R18
                                inside a packet, beats outside one, 16,383
                                and 16,384 bytes, 256 chunks without EOP,
                                errors inside a dropped packet
``+test=admission +seed=6``     head slice disabled and full, enabled      R9, R17
                                total below ADMIT_THRESHOLD, slices
                                disabled mid-packet, tail threshold and
                                fallback, port 3 without credit at full
                                ingress
``+test=registers +seed=7``     reset values, masks, STATUS after a write  Registers,
                                and polled, read-only and unmapped         AHB-Lite slave
                                writes, ERROR for each other size, idle,
                                busy and stalled cycles, counters
``+test=reset_core +seed=8``    ``rst_n`` alone at 8 cycles in traffic,    R7, R15, Resets
                                port 2 idle and port 5 mid-packet, first
                                access on each port, both ports resume
``+test=reset_ahb +seed=9``     one and two writes then ``hresetn`` alone  R6, Resets
                                in traffic, first read after it, a write
                                during it, counters kept
``+test=reset_both +seed=10``   ``rst_n`` started in each of 16 ``clk``    R6, Resets
                                cycles after a write, ``hresetn`` and both
                                in each of 8 ``hclk`` cycles, both in
                                traffic, core held while the AHB side
                                stays in reset
``+test=directed +seed=11``     three and eight ports on one slice, two    R3, R12, R13, R16
                                gathers of one packet then the freeing
                                one, double free, rewrite of freed chunks,
                                second free after reuse, a full
                                descriptor queue stopping ingress
``+test=random +seed=12``       random lengths, gaps, malformed packets,   all rules
                                back-pressure, credits from 1 to 63, tags
                                and settings
=============================== ========================================== ==================

Readings of the specification
-----------------------------

Where Skate-PB interface leaves a point open, the bench takes the reading
below.

- A beat that closes its packet chooses no next chunk, so an idle and empty
  buffer shows 256 in every FREE_COUNT.
- At the 256th chunk the 63-byte rule applies even to an EOP beat with a byte
  count of 0 or above 64.
- A dropped packet is not open, so a SOP beat inside it ends the drop without
  an error chunk or a count.
- Chunk 1 is chosen with the head chunk already counted.
- A second freeing gather before reuse walks the unchanged chain, and
  DOUBLE_FREES counts one for each chunk. Its beats are not compared, since
  the chunks hold no packet.
- A new ENABLE applies to the first SOP after STATUS reads 0 with no packet
  open.
- The first access after ``hresetn`` is made at the fifth ``hclk`` edge after
  it rises, since the reset may end as late as the fourth.
- After ``rst_n`` no gather can be named in the first ready cycle, because
  the buffer is empty. The cluster returns its first credit in that cycle
  instead, and the ingress beat and a header read wait there.

Limits of the bench
-------------------

- Tail placement is seen only as per-slice counts, not as chunk order.
- While free counts are uncertain (frees in flight near a threshold, or
  settings changing in traffic) admission and placement go unchecked until
  the buffer empties. Descriptors, data and counters stay checked.
- Header reads target head chunks only, and bytes beyond a chunk's byte count
  are not compared.
- Not checked: the one-cycle ``in_ready`` drop on SOP inside a packet, the
  header latency of at least 3 cycles, the snapshot refresh period, counter
  wrap at 65,536, and scan shift.
