Skate-PB plan
=============

Skate-PB is the packet buffer of one 400G port group of the router's network
processor. It takes one 64-byte chunk per cycle at 1.06 GHz, stores it in one
of eight slices, links the chunks of each packet into a chain, and hands a
descriptor to the queue manager. Eight clusters read the chunks back through
a header port and a gather port each. The ports and registers are specified in
Skate-PB interface. This page is the specification of how the block is built:
its levels, clocks, units, pipeline, floorplan and budgets.

Levels and clocks
-----------------

We harden the slice once and place it eight times. Everything else is flat in
the top.

========= ========== ===================== ===========
Level     Module     Sign-off name         Instances
========= ========== ===================== ===========
top       skate_pb   skate_pb              1
slice     pb_slice   pb_slice              u_slice0 to u_slice7
========= ========== ===================== ===========

===== ====== ================================ ==============
Clock Port   Functional mode (func)           Shift (shift)
===== ====== ================================ ==============
clk   clk    0.943 ns                         10 ns
hclk  hclk   2.5 ns, asynchronous to clk      10 ns
===== ====== ================================ ==============

Uncertainty is 28 ps for setup and 8 ps for hold in both modes. In shift,
``scan_en`` is 1 and both clocks run at 100 MHz. Each chain stays in one
clock domain, so no lockup latch is needed. Full scan covers every flop except
the first stage of each synchronizer.

Both resets pass a two-flop synchronizer (``pb_sync``), because the kit has no
scan flop with an asynchronous reset. Every other flop is reset synchronously.
The top carries the synchronized core reset to each slice through one
pipeline flop per slice, so the slice port ``rst_n`` is synchronous. Control
flops and every output port are reset. Data registers that a reset valid flag
qualifies (buses, queue entries, return data, crossing buses) have no reset,
to save the reset multiplexers on about 20,000 flops.

Common constants
----------------

The package ``pb_pkg`` holds every size that more than one unit uses.

==================== ======= ==================================================
Name                 Value   Meaning
==================== ======= ==================================================
SLICES               8       slices and clusters
CHUNKS               256     chunks per slice
RETURN_DEPTH         15      beats in a gather port's return queue (the gather
                             rates of Skate-PB interface need 15)
POINTER_QUEUE_DEPTH  16      pointers queued in the distributor per slice
DESC_QUEUE_DEPTH     8       half the descriptor credits (16 cover the queue
                             and its 11-cycle credit loop)
CREDIT_MAX           63      gather credits a port can hold
SLICE_CHAINS         2       scan chains per slice
==================== ======= ==================================================

A link entry is 19 bits: next slice [18:16], next index [15:8], byte count
[7:1] (1 to 64) and end flag [0].

Units
-----

Top (``skate_pb``):

- ``pb_ingress`` registers the stream at the west edge in a two-entry skid
  buffer, so ``in_ready`` comes from a flop. It checks framing and tracks the
  open packet.
- ``pb_distributor`` holds one pointer queue per slice, the free count of each
  slice, the admission test and the tail rotation. It chooses chunk k+1 when
  it accepts chunk k and drives the write bus.
- The write bus runs east along the spine with one register stage per column
  pair. A slice takes the chunks whose slice field names it. The latency to
  each slice is fixed.
- ``pb_desc`` queues descriptors at the east edge. A descriptor follows its
  last chunk down the write bus and leaves at least two cycles after that
  chunk's macro write.
- ``pb_xbar`` is the gather crossbar, one ``pb_xbar_arbiter`` beside each slice
  and the return multiplexers of each port. The arbiter of slice s holds one
  request register per port and tag (16 in all) and grants one per cycle.
  Each lane has its own round-robin pointer over its eight requests, and the
  two lanes take turns when both have room in the slice. A lane has room
  about once per chunk, so a single pointer over both lanes would always
  find the first port of each pair first. The slice
  holds up to two grants per lane and starts a read only when the lane is
  free for the chunk's beats. Reads on one lane are spaced by the previous
  chunk's beat count.
- ``pb_ahb`` is the AHB-Lite slave and its registers in the ``hclk`` domain.
  ``pb_config_sync`` carries the registers to ``clk`` as a held bus with a
  toggle through ``pb_sync``, and the free counts and counters back as a
  snapshot in the same way. A request that the AHB side sees before its wait
  after ``hresetn`` has ended was raised during the reset, so it delivers the
  registers only, and the snapshot and STATUS wait for the next transfer.
- ``pb_reset_sync`` synchronizes each reset.

Slice (``pb_slice``):

- Storage: four ``pb_sram_256x128`` (bits 128m+127 to 128m in macro m) and one
  ``pb_sram_256x32`` for the link table, all at the chunk index. One macro
  arbiter a cycle gives the macros to a write, a header read or a gather read.
  A write always wins.
- ``pb_freemap``: the 256-bit free bitmap with a find-first-free over a
  parallel-prefix OR network. It allocates one chunk per cycle and takes one
  free per cycle, search and update in one cycle. It sends pointers to the
  distributor against credits (POINTER_QUEUE_DEPTH at reset), and keeps the
  indices it has sent until their takes return. A free of a chunk whose
  pointer still waits in the distributor's queue is a double free and changes
  nothing.
- ``pb_header_port``: header reads of this slice, two open at most, answered in
  order.
- ``pb_gather_port``: the cluster's gather port. ``pb_walker`` holds the two
  contexts and issues chunk requests, ``pb_return_fifo`` holds RETURN_DEPTH
  beats with one write port per tag and the credit count.
- ``pb_readout``: after a granted gather read it sends the needed beats on the
  lane toward the requesting port, and the link entry to that port's walker.

Wrappers: ``pb_sram_256x128`` and ``pb_sram_256x32`` around the kit's macros,
``pb_clock_gate`` around the ICG cell (test enable on ``scan_en``), ``pb_sync``
around a two-flop synchronizer.

Sizes
-----

The requirements estimated about 23,000 cells for each slice and 17,000 for
the top's own logic. Synthesis of the RTL frozen at release 1.4 (commit
b87af5d) gives 15,636 standard cells for a slice at RETURN_DEPTH 15 and
32,221 for the top, the memories and slices not counted (recording run of
release 1.4). These are the planned sizes from here on. The unit tables
below were synthesized unit by unit from the RTL of commit f7c83eb, before
the mends of release 1.4 added about 1,000 cells to the free map and the
crossbar's arbiters changed. Nothing is padded to reach the first estimates and no function is cut to
meet them: the slice's outline follows its own synthesis (Slice floorplan,
Outline), and the spine is sized for what the crossbar needs.

The slice is smaller than the estimate because its storage is in macros and
its largest logic, the return FIFO, holds 15 beats. Even the deepest accepted
FIFO leaves it 8,400 cells under 23,000 (run record "Slice, cells against
RETURN_DEPTH"). The top is larger because of its sixteen return multiplexers,
one for each port and tag. Each selects a beat of 128 bits and its fields
from the eight slices of its lane and registers it in the spine, so it takes
about 970 cells, and together they are half of the top.

We count each unit by synthesizing it alone with the project's synthesis
script and the functional clock. Flops come with about 0.6 inverters each,
because registers keep the polarity of the RTL and the kit's scan flop has
only an inverted output.

Slice (RETURN_DEPTH 15):

============================ ==================== ====== ====== ======
Unit                         Module               Copies Flops  Cells
============================ ==================== ====== ====== ======
Return FIFO                  ``pb_return_fifo``   1      2,506  6,498
Walker and gather port       ``pb_walker``,       1      157    484
                             ``pb_gather_port``
Read-out, two lanes          ``pb_readout``       1      1,231  2,642
Free map and find-first      ``pb_freemap``       1      273    2,296
Header port                  ``pb_header_port``   1      543    1,131
Macro arbiter                ``pb_macro_arbiter`` 1      2      37
Write-bus input registers    ``pb_slice``         1      541    1,092
Sum of the units                                         5,253  14,180
Slice, synthesized whole                                 5,253  14,590
============================ ==================== ====== ====== ======

Top:

============================ ==================== ====== ====== ======
Unit                         Module               Copies Flops  Cells
============================ ==================== ====== ====== ======
Return multiplexers          ``pb_return_mux``    16     2,224  15,520
Crossbar arbiters            ``pb_xbar_arbiter``  8      1,824  4,496
Distributor, pointer queues  ``pb_distributor``   1      1,425  5,588
Write bus                    ``pb_write_bus``     1      1,154  2,828
Ingress                      ``pb_ingress``       1      1,089  1,777
Descriptor FIFO              ``pb_desc``          1      568    1,027
Configuration crossing       ``pb_config_sync``   1      346    721
AHB-Lite slave               ``pb_ahb``           1      71     368
Counters                     ``pb_counters``      1      64     316
Reset synchronizers          ``pb_reset_sync``    1      12     22
Spine registers and glue     ``skate_pb``         1      150    448
Sum of the units                                         8,927  33,111
Top, synthesized whole                                   8,927  32,130
============================ ==================== ====== ====== ======

The whole levels differ from the sums by 3% either way, because synthesis
maps across the units' boundaries. The crossbar alone, synthesized whole,
takes 639 cells fewer than its multiplexers and arbiters apart.

Placement adds the clock tree, hold buffers, and the repair and port buffers.
``python3 scripts/cell_counts.py`` prints the table below from the final DEF
and the synthesis report of each level, and names each DEF by its checksum.
These figures are from the layouts of commit e68db05 (slice DEF
79d6791918b0, top DEF d1525109f87b), which the recorded whole runs of release
1.0 read.

================================ ====== ======= =======
Cells                            Slice  Top     Block
================================ ====== ======= =======
Synthesized                      14,590  32,089 148,809
Flops                             5,253   8,927  50,951
Clock gates                          28     277     501
Other logic                       9,264  22,971  97,083
Tie cells                            15      28     148
Clock tree buffers and inverters    205     719   2,359
Hold buffers                      2,931  12,414  35,862
Repair and port buffers           1,588  30,967  43,671
Placed                           19,284  76,303 230,575
Memories                              5       0      40
Taps                              2,876  10,428  33,436
Fill and decaps                  37,787 341,773 644,069
================================ ====== ======= =======

The block is the top with its eight slices. Placed, it holds 230,575 cells
besides taps, fill and its 40 memories, against the requirements' figure of
about 200,000. Hold buffers are a sixth of them. The memories, which ask 50 ps
of hold, are clocked ahead of the registers that write them, so only about
150 in each slice sit on memory inputs (Slice floorplan, Clock tree), against
about 1,800 with the first tree. Of the top's 30,967 repair and port buffers,
about 6,000 are port buffers, one for each port bit, and the rest drive the
long wires of the spine.

Slice ports
-----------

Every slice output is driven by a flop, and every slice input is registered
in the slice before any logic, except ``slice_id`` (tied) and ``scan_en``.
Lane 0 carries beats toward the ports of columns 0 and 1 (slices 0, 1, 4, 5)
and lane 1 toward columns 2 and 3 (slices 2, 3, 6, 7).

=================== ===== ====== ==============================================
Port                Dir   Width  Meaning
=================== ===== ====== ==============================================
clk                 in    1
rst_n               in    1      synchronous, from the top's pipeline flop
slice_id            in    3      constant, tied at the top, read by no logic
                                 (Known weaknesses)
port_enable         in    1      the core has its registers, cluster ports may
                                 accept
scan_en             in    1
scan_in, scan_out   both  2
wr_valid            in    1      a chunk for this slice
wr_index            in    8
wr_data             in    512
wr_link             in    19     the chunk's link entry
ptr_valid           out   1      an allocated pointer for the distributor
ptr_index           out   8
ptr_take            in    1      the distributor took one pointer of this slice
                                 (returns one credit)
ptr_freed           out   1      one chunk freed by a gather read
ptr_double_free     out   1      a free found its chunk already free
xq_valid            out   2      per tag: the walker's chunk request
xq_slice            out   6      3 bits per tag, slice that holds the chunk
xq_index            out   16     8 bits per tag
xq_free             out   2
xq_slot             out   8      4 bits per tag, first of the four reserved
                                 return beats
xg_valid            in    1      a grant from this slice's arbiter
xg_port             in    3
xg_tag              in    1
xg_index            in    8
xg_free             in    1
xg_slot             in    4
xg_ready            out   2      per lane: room for a grant, so one sent in
                                 this cycle is always taken
xd_valid            out   2      per lane: a beat
xd_port             out   6      3 bits per lane
xd_tag              out   2
xd_slot             out   8      4 bits per lane, the beat's return slot
xd_bytes            out   10     5 bits per lane, 1 to 16
xd_end              out   2      last beat of the packet's end chunk
xd_data             out   256    128 bits per lane
xl_valid            out   1      a link entry for a walker
xl_port             out   3
xl_tag              out   1
xl_link             out   19
xr_valid            in    2      per tag: a beat for this slice's port
xr_slot             in    8
xr_bytes            in    10
xr_end              in    2
xr_data             in    256
xr_link_valid       in    2      per tag: a link entry for this slice's walker
xr_link             in    38
hdr_*, gth_*        both         the cluster's ports, as ``c<i>_`` at the top
=================== ===== ====== ==============================================

The top routes each tag's ``xq`` to the arbiter of slice ``xq_slice``
(registered there, one register per port and tag, so a request never waits
for another), the arbiter's grant to ``xg`` (registered in the slice), ``xd`` of each
lane through the return multiplexer of port ``xd_port`` and tag ``xd_tag`` to
``xr`` of that port (registered once in the spine), and ``xl`` to
``xr_link`` of port ``xl_port``, tag ``xl_tag``, without a register.

The chain walk
--------------

From one chunk's link read to the next chunk's request takes five cycles:

===== =============== =========================================================
Cycle Place           Step
===== =============== =========================================================
0     slice s         granted read of data and link macros
1     slice s         link entry registered at ``xl``
2     spine, slice p  link entry crosses the spine, registered in the walker
3     slice p         next request formed and registered at ``xq``
4     spine           request registered in slice s2's arbiter
5     spine, slice s2 round-robin grant, registered at ``xg`` of slice s2
===== =============== =========================================================

A context then yields four beats in six cycles, and two contexts fill one beat
per cycle. Neither this loop nor the allocation loop of ``pb_freemap`` may
gain a stage.

Timing exceptions
-----------------

Every exception in the constraints has its reason beside it. The two false
paths inside one clock rest on these proofs:

- Setup from ``scan_in`` to the slices' ``scan_in`` pins in functional mode.
  With ``scan_en`` at 0 the first flop of each chain takes its functional
  input, so its scan input cannot reach a register. The equivalence check
  proves each level's placed netlist, with ``scan_en`` held at 0, equal to
  the RTL, which has no path from ``scan_in`` at all. Hold is still checked.
- Setup through the slices' ``scan_out`` pins in functional mode. The scan
  stitch drives each ``scan_out`` from an AND gate whose other input is
  ``scan_en``, so the pin is constant 0 while ``scan_en`` is 0, whatever the
  chain holds. This is a proof by structure. The four-state reset check also
  finds every ``scan_out`` known after reset. Hold is still checked.

The crossings between ``clk`` and ``hclk`` and both reset pins keep a maximum
delay with ``-ignore_clock_latency`` and drop only the hold check, because the
clocks are asynchronous and the resets have no clock.

Known weaknesses
----------------

- ``slice_id``: each slice has a three-bit input, tied to its number at the
  top, that no logic in the slice reads (``rtl/pb_slice.sv``). Synthesis
  leaves the port unconnected. It costs three spine pins per slice, an input
  budget in the slice's constraints and an unread-input entry in the slice's
  sign-off configuration, and serves nothing. It stays because the RTL is
  frozen, and removing it changes the ports of the slice, its abstract and
  all eight instances.
