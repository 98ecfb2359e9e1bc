Skate-PB interface
==================

Skate-PB stores the packets of one 400G port group. Packets arrive on the
ingress stream, are cut into 64-byte chunks and written into eight storage
slices of 256 chunks each, and are read back by eight clusters through a header
port and a gather port each. A descriptor for every stored packet goes to the
queue manager. This page gives what is seen at the ports and registers, fully
enough to verify the block from. The plan (Skate-PB plan) gives how it is
built.

Clocks and pointers
-------------------

Every port but the AHB-Lite slave and the scan ports is sampled and driven on
the rising edge of ``clk`` (0.943 ns). An input valid may fall before its
transfer is taken. The AHB-Lite slave runs on ``hclk`` (2.5 ns), which is
asynchronous to ``clk``.

A pointer names one chunk: ``{slice[2:0], index[7:0]}``, 11 bits. Chunk
``index`` of slice ``s`` is the chunk read by cluster ``s``'s header port at
that index.

Ports
-----

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ==================================================
Port            Dir   Width  Meaning
=============== ===== ====== ==================================================
clk             in    1      core clock, enters at the southwest corner
rst_n           in    1      core reset, active low, asynchronous at the pin
hclk            in    1      AHB clock
hresetn         in    1      AHB reset, active low, asynchronous at the pin
scan_en         in    1      scan shift enable, 0 in functional mode
scan_in         in    19     chain inputs
scan_out        out   19     chain outputs, 0 while ``scan_en`` is 0
=============== ===== ====== ==================================================

Chains 0 to 15 are the slices' (slice ``s`` has chains ``2s`` and ``2s+1``),
16 and 17 are the top's ``clk`` registers and 18 its ``hclk`` registers. Each
chain stays in one clock domain. In functional mode ``scan_en`` must be 0.

Ingress
~~~~~~~

=============== ===== ====== ==================================================
Port            Dir   Width  Meaning
=============== ===== ====== ==================================================
in_valid        in    1      beat valid
in_ready        out   1      beat accepted when ``in_valid`` and ``in_ready``
in_data         in    512    chunk data, byte 0 in bits 7:0
in_sop          in    1      first beat of a packet
in_eop          in    1      last beat of a packet
in_bytes        in    7      valid bytes in this beat, 1 to 64, from byte 0
in_cluster      in    3      cluster of the packet, read with ``in_sop``
=============== ===== ====== ==================================================

Every beat is one chunk. Every beat but the last of a packet carries 64 bytes.
``in_ready`` may fall in any cycle and does not depend on ``in_valid``.

Descriptor
~~~~~~~~~~

=============== ===== ====== ==================================================
Port            Dir   Width  Meaning
=============== ===== ====== ==================================================
desc_valid      out   1      descriptor valid
desc_ready      in    1      descriptor taken when ``desc_valid`` and ``desc_ready``
desc_head       out   11     pointer of the head chunk
desc_length     out   14     packet length in bytes, 1 to 16,383
desc_cluster    out   3      cluster of the packet
desc_error      out   1      the packet was closed by a framing error
=============== ===== ====== ==================================================

``desc_valid`` stays high with its fields unchanged until taken.

Header port of cluster i (i = 0 to 7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================== ===== ====== ===========================================
Port                   Dir   Width  Meaning
====================== ===== ====== ===========================================
c<i>_hdr_req_valid     in    1      read request valid
c<i>_hdr_req_ready     out   1      request accepted when valid and ready
c<i>_hdr_req_index     in    8      chunk index in slice i
c<i>_hdr_rsp_valid     out   1      response valid, one cycle, no back-pressure
c<i>_hdr_rsp_data      out   512    the chunk's 64 bytes
====================== ===== ====== ===========================================

Responses return in request order. The cluster keeps at most two requests
open (accepted and not yet answered). The latency is at least 3 cycles and
grows while slice i takes writes.

Gather port of cluster i
~~~~~~~~~~~~~~~~~~~~~~~~

====================== ===== ====== ===========================================
Port                   Dir   Width  Meaning
====================== ===== ====== ===========================================
c<i>_gth_req_valid     in    1      gather request valid
c<i>_gth_req_ready     out   1      request accepted when valid and ready
c<i>_gth_req_head      in    11     head pointer of the packet
c<i>_gth_req_free      in    1      free every chunk of the packet as it is read
c<i>_gth_req_tag       in    1      context (0 or 1) that carries the packet
c<i>_gth_valid         out   1      beat valid, one cycle, no back-pressure
c<i>_gth_data          out   128    16 bytes of the chunk, byte 0 in bits 7:0
c<i>_gth_tag           out   1      tag of the beat's packet
c<i>_gth_last          out   1      last beat of the packet
c<i>_gth_bytes         out   5      valid bytes in the beat, 1 to 16
c<i>_gth_credit        in    1      one credit returned per cycle that it is high
====================== ===== ====== ===========================================

A gather request names a whole packet by its head pointer. The port holds two
contexts, one per tag. ``c<i>_gth_req_ready`` is high while no accepted
request is waiting. It comes from a flop and falls one cycle after a request is
taken, so a second request taken in that cycle waits as well. Waiting requests
start in the order they were accepted, each once the context of its tag is
idle. A context is busy from the start of its packet until the link entry of
the packet's end chunk has been read, so it can take a new packet while beats
of the last one are still queued. Because a waiting request holds up the one
behind it, a cluster keeps its rate by sending each packet to the tag whose
context will finish first (the one with fewer chunks left to request).

A chunk of byte count b leaves as ceil(b/16) beats. Every beat carries 16
bytes but the chunk's last, which carries b - 16 (ceil(b/16) - 1). Beats of
one packet leave in chunk order and, within a chunk, in byte order. The two
tags' packets interleave at chunk boundaries, in the order the chunk requests
were made.

A beat leaves only while the port holds a credit, and each beat takes one. The
credit count is 0 after ``rst_n`` and counts at most 63, and a credit that
would take it above 63 is lost. The cluster must return its first credit only
after it has seen ``c<i>_gth_req_ready`` high following the end of ``rst_n``.
The block holds ``c<i>_gth_req_ready`` low until its credit counter is out of
reset, so no credit is lost when the two sides leave reset on different edges.

AHB-Lite slave
~~~~~~~~~~~~~~

=============== ===== ====== ==================================================
Port            Dir   Width  Meaning
=============== ===== ====== ==================================================
hsel            in    1      slave select
haddr           in    12     byte address
htrans          in    2      IDLE, BUSY, NONSEQ, SEQ
hwrite          in    1      write
hsize           in    3      must be 2 (word)
hwdata          in    32     write data, in the data phase
hready          in    1      bus ready
hreadyout       out   1      this slave ready
hrdata          out   32     read data
hresp           out   1      1 for ERROR
=============== ===== ====== ==================================================

A transfer with ``hsize`` other than 2 gets the two-cycle ERROR response and
changes nothing. Every other transfer has no wait state. Reads of unmapped
addresses return 0, writes to them and to read-only registers are ignored with
an OKAY response.

Registers
---------

======= ================ ==== ======= =========================================
Offset  Name             Acc  Reset   Fields
======= ================ ==== ======= =========================================
0x000   ENABLE           RW   0xFF    [7:0] slice s may take chunks
0x004   TAIL_THRESHOLD   RW   16      [8:0] least free count for a tail chunk
0x008   ADMIT_THRESHOLD  RW   256     [11:0] least free chunks for admission
0x00C   STATUS           RO   0       [0] a configuration transfer is pending
0x010   FRAME_ERRORS     RO   0       [15:0] packets closed by a framing error
0x014   DROPS            RO   0       [15:0] packets dropped at admission
0x018   DOUBLE_FREES     RO   0       [15:0] frees of a chunk that was free
0x01C   DISCARDS         RO   0       [15:0] beats discarded outside a packet
0x020   FREE_COUNT0      RO   256     [8:0] free count of slice 0
...     ...              ...  ...     ...
0x03C   FREE_COUNT7      RO   256     [8:0] free count of slice 7
======= ================ ==== ======= =========================================

Unused bits read 0. The four counters live in the ``clk`` domain and are
cleared by ``rst_n`` only. DROPS stops at 65,535 (0xFFFF) and holds there until
``rst_n`` clears it, while FRAME_ERRORS, DOUBLE_FREES and DISCARDS wrap at
65,536. DROPS is the one counter that can advance in every cycle at line rate.
A stream of dropped single-beat packets wraps a 16-bit count in about 62 us,
so a wrap between two reads would hide a burst of drops.

FREE_COUNT and the counters are read from a snapshot that the ``clk`` side
refreshes at least every 64 ``clk`` cycles plus 8 ``hclk`` cycles, so a read
includes every event more than 64 ``clk`` cycles plus 8 ``hclk`` cycles old
(for a freed chunk, counted from the last beat of its gather). STATUS[0] is 1
from a write to ENABLE or a threshold until the ``clk`` side holds the new
values. Software that needs a write in force polls it to 0. An open packet
keeps its slice set after STATUS[0] has fallen.

The free count of a slice is the number of its chunks that hold no packet data
and are not yet chosen for a chunk: 256 after ``rst_n``, one less when the
distributor chooses a chunk of the slice, one more when a gather frees one.

Storing packets
---------------

Placement
~~~~~~~~~

The head chunk of a packet goes to slice ``in_cluster``. Every later chunk
(tail chunk) goes to the first slice after the previous chunk's slice, in the
order 0 to 7 and round again, the previous chunk's slice itself last, that is
enabled and whose free count is at least TAIL_THRESHOLD and at least 1. If no
enabled slice qualifies, it goes to the first enabled slice in the same order
that has a free count of at least 1. If none has, ingress stalls until a free
arrives. The distributor chooses the slice and chunk of chunk k+1 when it
accepts chunk k, so each chunk is written with its final link entry. The
choice of index within a slice is free.

Admission
~~~~~~~~~

A packet is admitted at its SOP beat when all of these hold:

- slice ``in_cluster`` is enabled and its free count is at least 1;
- the free counts of the enabled slices add up to ADMIT_THRESHOLD or more.
  The sum is taken over two cycles, so frees of the last two cycles are not
  yet in it, which can only drop a packet that would just have fitted;
- the descriptor queue has room (else ``in_ready`` stays low until it has,
  and all three are tested then).

A packet that fails the first two is dropped whole: its beats are accepted and
discarded up to the beat that would have closed it, DROPS counts one,
DISCARDS none, and no descriptor is sent. Because a packet is at most 256
chunks, the default ADMIT_THRESHOLD guarantees that an admitted packet is
stored without a stall. With a lower threshold ingress can stall inside a
packet until frees arrive.

The distributor takes a new ENABLE value only while no packet is open, so an
open packet keeps the slice set that admitted it. Chunks already chosen in a
slice that is then disabled stay chosen and are used once it is enabled again.
Gathers and header reads of a disabled slice work as before.

Framing
~~~~~~~

A packet is open from its admitted SOP beat to the beat that closes it. Each
case below closes the open packet with an end chunk marked as an error, and
sends its descriptor with ``desc_error`` set. FRAME_ERRORS counts one.

========================================= ====================================
Case                                       End chunk written
========================================= ====================================
SOP beat while a packet is open            the SOP beat waits one cycle, in
                                           which an end chunk of 1 byte (value
                                           0) is written at the chunk chosen
                                           for the next chunk. The SOP beat
                                           then starts its own packet.
EOP beat with ``in_bytes`` 0 or above 64   this beat, with 64 bytes
non-EOP beat with ``in_bytes`` not 64      this beat, with ``in_bytes`` bytes,
                                           or 64 if ``in_bytes`` is 0 or above
                                           64
the 256th chunk, unless it is an EOP beat  this beat, with 63 bytes, so the
with ``in_bytes`` of 1 to 63               length is 16,383
========================================= ====================================

Where a beat matches more than one row, the 256th-chunk row wins. A beat
without SOP while no packet is open is discarded, DISCARDS counts one,
and no descriptor is sent. A dropped packet ends at the beat that would have
closed an admitted one, and its framing errors are not counted.

The length in a descriptor is the sum of the byte counts of its chunks,
so every chunk's byte count is 1 to 64 and every length 1 to 16,383.

Descriptors
~~~~~~~~~~~

A descriptor leaves in packet order, at least two cycles after the macro write
of the packet's last chunk. A read of any chunk of the packet after the
descriptor is taken returns that packet's data. At most 16 admitted packets
can be without a taken descriptor. With 16 outstanding, the next SOP beat
waits, and ``in_ready`` falls one cycle after that beat arrives, because the
ingress skid buffer still takes one more beat.

Throughput
~~~~~~~~~~

The block accepts one beat per cycle while the descriptor queue has room and
admission holds. Writes never wait for reads. A slice that is written in
every cycle (every packet a single chunk for one cluster) serves no header or
gather read until the writes pause, because each macro has one port.

Reading packets
---------------

A gather request walks the packet's chain from its head. For each chunk the
port reserves four beats in its return queue, requests the chunk from the
chunk's slice, receives the link entry, and requests the next chunk at most
five cycles after the link was read. With free set, each chunk is freed right
after it is read, and its free count rises.

One port alone streams one beat per cycle with two packets in flight. With all
eight ports and ingress at full rate, the slowest port streams at least 85% of
a beat per cycle. Both rates are averages over 100,000 cycles, for packets of
any number of full chunks, with a request waiting at every port in use and
credits returned at once.

Header reads and gather reads of slice s share its macros with the writes.
Writes always go first. Between reads the order is free.

Requests that meet on one chunk
-------------------------------

======================================== ======================================
Case                                     Outcome
======================================== ======================================
Header read or gather of a chunk whose   Returns that packet's data.
packet's descriptor has been taken
Header read or gather of a chunk that    Free: old or new data, whichever macro
is being written (descriptor not yet     access comes first.
taken)
Two gathers of one packet, with at most  Both return the same beats, on the
one carrying the free flag               same or different ports or tags.
A freeing gather while another gather    Not allowed. The freeing gather may be
or header read of the same packet is     requested only after every other read
still open                               of the packet has returned its last
                                         data. Otherwise a chunk may be reused
                                         and the other read returns, and
                                         follows, another packet's data.
Free of a chunk that is already free     Ignored, DOUBLE_FREES counts one.
A second freeing gather before the       It walks the unchanged chain and
chunks were reused                       DOUBLE_FREES counts one for each
                                         chunk. Its data is undefined.
A second freeing gather after the chunks Not detected. It frees chunks of the
were reused                              new packet, which is then corrupted.
Gather of a chunk that holds no packet   Undefined. It follows whatever link is
                                         stored and can hold its tag until
                                         ``rst_n``.
Two ports' chunk requests to one slice   Granted in round-robin order, one per
in one cycle                             cycle. Each port's beats keep its own
                                         request order.
AHB write during traffic                 Applied at a cycle after the write.
                                         Thresholds count from the next choice,
                                         ENABLE from the next SOP.
A slice disabled mid-packet              The open packet keeps its slice set.
Head whose slice is disabled or has a    The packet is dropped and counted.
free count of 0
======================================== ======================================

Resets
------

Both resets pass two-flop synchronizers, and every other register is reset
synchronously, so each reset takes effect at the second to fourth rising edge
of its clock after the pin falls, and ends at the second to fourth edge after
it rises. ``rst_n`` must stay low for at least 8 ``clk`` cycles and
``hresetn`` for at least 4 ``hclk`` cycles. Either may be asserted in any
cycle, alone or with the other.

=============== ===============================================================
Reset           What it does
=============== ===============================================================
rst_n alone     Empties the block: every chunk is free, packets in flight and
                queued descriptors are lost, both gather contexts of every
                port are idle with no credit, and the four counters are 0. The
                AHB registers keep their values. When it ends, the core asks
                the AHB side for the registers and holds every input port not
                ready until they arrive (within 64 ``clk`` plus 8 ``hclk``
                cycles). AHB reads show the last snapshot until a new one
                arrives. STATUS keeps its value.
hresetn alone   ENABLE and both thresholds return to their reset values, and
                the AHB side sends them to the core once when the reset ends.
                The core applies them as any write, and stored packets and
                traffic go on. STATUS and the snapshot are rebuilt from a fresh
                transfer. Until it arrives, STATUS reads 1 and FREE_COUNT and
                the counters read their reset values.
both            As each alone.
=============== ===============================================================

No port accepts a transfer while the logic behind it is in reset: ``in_ready``,
every ``c<i>_hdr_req_ready`` and ``c<i>_gth_req_ready`` are low during
``rst_n`` and until the registers have arrived, which is at least 8 ``clk``
cycles after ``rst_n`` rises, and ``hreadyout`` is high with
no transfer taken during ``hresetn``. ``desc_valid``, every response and beat
valid are low during ``rst_n``. A transfer accepted in the cycles before a
reset takes effect is lost with the block's contents.

Layouts
-------

This page describes both revisions of release 1.4 (skate_pb and
skate_pb_revb), which have the same ports, pins, registers and behaviour.
