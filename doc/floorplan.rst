Slice floorplan
===============

The slice ``pb_slice`` is hardened once and placed eight times, the north row
as drawn and the south row mirrored in y. Its outer (north) edge holds the
cluster's header and gather ports, and its spine (south) edge holds the write
bus, the pointer supply, the crossbar lanes, the clock, reset and scan. Inside,
the four data macros stand upright in two pairs against the outer edge, each
pair facing across a logic channel, and the link macro and the control sit in
the middle.

.. image:: images/pb_slice_place.png

Outline
-------

We size the core from the synthesis of the slice at RETURN_DEPTH 15, at 50%
starting utilization, counting the flops at their scan size because the swap
follows the floorplan directly. The standard cell area is synthesis' total
less the memories' Liberty area, and the memories count at their drawn size.
Taps and end caps (0.03 um2 each, about 0.5% of the core) are not counted.

============================== ============================================
Quantity                       Value
============================== ============================================
Cells at synthesis             14,595, of which 5,253 flops
Standard cell area             8,279.0 - 5,847.7 = 2,431.3 um2
Scan swap                      5,253 x 0.0729 um2 = 382.9 um2
Macros                         4 x 16.72 x 84 + 8.36 x 42 = 5,968.9 um2
Cells and macros               8,783.1 um2
Core at 50%                    17,566.2 um2
Core height                    84.0 + 13.2 = 97.2 um (360 rows)
Core width                     17,566.2 / 97.2 = 180.72, taken as 3,347
                               sites (180.738 um)
Die                            182.898 x 99.36 um, 1.08 um round the core
============================== ============================================

The die is 368 rows, a whole number of row pairs, so the mirrored copies keep
their rail polarity. The 13.2 um below the macros hold the spine registers and
the macro arbiter beside the memories' control pins.

The plan estimated 184 x 100 um from 23,000 cells at 0.14 um2. The slice has
14,595 cells at 0.17 um2, about the same area, so it comes out 1.1 um
narrower. The first trial outlines, at RETURN_DEPTH 12, are in the run
records.

Macros
------

The macros are found by their masters and placed from the core's corners.
Both data pairs are turned upside down (R180 and MX), which brings the address
and control pins, at the top of the memory as drawn, down to the arbiter and
the spine, and leaves the read data in the upper half, nearer the header port.
The write data pins then sit in the lower half, nearer the write bus.

================================ =============== =========== =========== ======
Instance                         Master          x (um)      y (um)      Orient
================================ =============== =========== =========== ======
``g_data[0].u_sram.u_macro``     fakeram_256x128 1.080       14.280      R180
``g_data[1].u_sram.u_macro``     fakeram_256x128 47.800      14.280      MX
``g_data[2].u_sram.u_macro``     fakeram_256x128 118.368     14.280      R180
``g_data[3].u_sram.u_macro``     fakeram_256x128 165.098     14.280      MX
``u_link_sram.u_macro``          fakeram7_256x32 87.264      56.280      MX
================================ =============== =========== =========== ======

The outer macros stand flush with the core's edges, since rows narrower than
14 um beside a macro get no tap. Rows keep 2.16 um from every macro.

Each channel is 30 um wide. It holds the write and read data registers of two
macros (about 640 flops, 230 um2 at scan size) and about five hold buffers on
each macro input (1,380 buffers, about 120 um2), against 25.7 x 84 um of rows. The middle is 47.5 um wide and holds the link macro, the
free map, the walker, the return queue and the arbiter.

Pins
----

Pins are found by name and put on M5. Wide buses sit over the macro pair that
holds their bits, and each read-out lane toward the side of the die that it
serves.

====== ==================== ===================================================
Edge   Span (um)            Ports
====== ==================== ===================================================
north  1.08 to 64.52        ``hdr_rsp_data[255:0]``
north  64.52 to 118.37      ``hdr_req_*``, ``hdr_rsp_valid``, ``gth_*``
north  118.37 to 181.82     ``hdr_rsp_data[511:256]``
south  1.08 to 64.52        ``wr_data[255:0]``, ``xd_data[127:0]`` (lane 0)
south  49.52 to 133.37      ``clk`` (at 91.44), ``rst_n``, ``port_enable``,
                            ``slice_id``, ``scan_*``, ``wr_valid``,
                            ``wr_index``, ``wr_link``, ``ptr_*``, ``xq_*``,
                            ``xg_*``, lane fields of ``xd_*``, ``xl_*``,
                            ``xr_*``
south  118.37 to 181.82     ``wr_data[511:256]``, ``xd_data[255:128]`` (lane 1)
====== ==================== ===================================================

The control span of the south edge reaches halfway into the channels. Held to
the middle, its 477 pins would stand two M5 tracks apart.

Power grid
----------

The slice's grid ends on M6, where its straps are the supply pins that the
top's M7 straps land on.

===== ========= ============================== ==================================
Layer Direction Shape                          Joins
===== ========= ============================== ==================================
M1    along     0.018 um rails on the rows
M2    along     0.018 um rails on the rows     M1
M5    across    0.12 um pairs, 5.4 um pitch    M2, and the macros' M4 bars
M6    along     0.576 um pairs, 5.4 um pitch   M5, pins
===== ========= ============================== ==================================

A strap that ends on a macro's edge or on the edge of its halo loses its vias,
and the power grid step warns of it (PDN-0195 and PDN-0110). The step
therefore picks the M5 offset that keeps the straps farthest from those
edges (1.45 um into the core for the present macros).

The slice's share of the static drop is 1% of the supply, 6.3 mV. The memories
draw 6 mW each and the link memory 2 mW. The clock tree stage solves the grid
with those figures and the cells' power at the default activity (37.4 mW in
all at the slow corner), feeding the whole M6 grid as the top's M7 straps
do every 10.8 um. It finds a worst drop of 0.69% on VDD and 0.71% on VSS.

The M6 straps are twice the width of the M5 ones (0.576 um) because they
carry the slice's whole current to the top. The top's drop analysis sees
the slice as one load on its centre line, shared among the 18 M6 straps of
each net, so each strap's 3.8 mA (47.6 mW at 0.7 V) runs along the strap to
the nearest M7 strap of its net, up to 5.4 um away. At 0.288 um that run
cost 1.47 ohm/um and the V6 array 1.4 ohm, 15.8 mV (2.26%) in all at the top
(the top's record of its first whole run). The top's budgets are derived in
its power grid section.

Port budgets
------------

The slice's port delays count from the mean clock arrival at its registers,
as the top's do. Of the 943 ps period, 28 ps of setup uncertainty leaves 915 ps
to share between the slice and the logic outside it.

================= ============================= ======= ======= ======= ======= ===========
Group             Ports                         In min  In max  Out min Out max Slice keeps
================= ============================= ======= ======= ======= ======= ===========
Cluster           ``hdr_*``, ``gth_*``          0       350     0       400     565 in,
                                                                                515 out
Spine, registered ``rst_n``, ``port_enable``,   30      610     0       610     305
                  ``wr_*``, ``ptr_*``,
                  ``xq_*``, ``xd_*``,
                  ``xr_*`` but ``xr_link*``
Grant loop        ``xg_ready*`` out, other      30      725     0       700     215 out,
                  ``xg_*`` in                                                   190 in
Link crossing     ``xl_*`` out, ``xr_link*`` in 30      785     0       785     130
Scan              ``scan_*``                    0       236     0       236     25%
Slice number      ``slice_id``                  0       610                     constant
================= ============================= ======= ======= ======= ======= ===========

Delays are in ps.

The cluster budgets are the top's (330 ps in, 380 ps out at the die edge) with
20 ps added for the port strip, one top buffer and about 4 um of wire between
the die edge and the slice's outer edge.

Spine ports are registered at both ends. The register on the top's side can
stand up to a slice width along the spine and half the spine's height away,
so the top gets two thirds of the 915 ps and the slice keeps 305 ps. In the
first placement the slice's own port paths took 26 to 93 ps, so its port
registers need not sit at the pins.

The grant loop has no register in the spine. ``xg_ready`` leaves a slice
register, passes the top's arbiter of that slice (lane choice and the grant
fields), and enters the same slice's grant registers through the other
``xg_*`` ports in the same cycle. The three parts share the 915 ps: the slice
keeps 215 ps out and 190 ps in, and the top gets 510 ps for its grant and the
wires to and from the arbiter's box beside the slice. In the layouts of
release 1.4 at the slow corner the slice used 154 ps out and 169 ps in, and
the top's part took at most 491.9 ps in the first revision and 445.4 ps in
the second (``make check-grant-loop``, which fails above 510 ps).

Link entries leave ``xl_`` of one slice and enter ``xr_link`` of the slice of
the requesting port in the same cycle (cycle 2 of the chain walk), with no
register in the spine. Each slice keeps 130 ps, which its port registers meet
only near the pins (93 ps out and 26 ps in at the first placement), and the
spine gets 655 ps for a crossing of up to about 650 um (three slices and
three channels east to west, and the spine's height).

The minimum input delay of the spine and link ports is 30 ps. The top holds
these inputs stable for that long after the mean clock arrival, and the slice
pads its input registers for the rest of their hold. With 0 there, as at the
die edge, the first clock tree trial of the slice could not close hold at the
fast corner with 6,200 buffers, while 30 ps closed it with 4,200 (see the run
record of the first clock tree). The cluster inputs keep the top's minimum of 0.

``slice_id`` is tied at the top, and no logic in the slice reads it yet, so
it has a plain budget and no exception. In shift mode every port has a
quarter of the 10 ns period, and the spine and link inputs keep their 30 ps
minimum.

Spare cells
-----------

Once the base layers are released, a late fix must be made in metal alone,
so the slice carries groups of spare cells for it. The content of a group
follows from the fixes that the units invite: a compare or select in the
free map or the walker's control, a flag in a FIFO, a register bit, or a
hold or slew fix on a channel's memory inputs.

============= ======================== ====== ================================
Spare         Cell                     Count  Serves
============= ======================== ====== ================================
``nand2_*``   NAND2x1                  2      compares, enables
``nor2_*``    NOR2x1                   2      compares, flags
``inv_*``     INVx2                    2      polarity, a mux select, a pair
                                              on one net
``aoi22``     AOI22x1                  1      two-way select
``oai22``     OAI22x1                  1      two-way select
``ao22``      AO22x1                   1      two-input multiplexer, with an
                                              inverter on the select
``xor2``      XOR2x1                   1      compare, parity
``buf_2``     BUFx2                    1      slew or hold fix
``buf_4``     BUFx4                    1      slew fix on a longer net
``delay``     HB2xp67                  1      hold fix
``flop``      DFFHQNx1                 1      register bit
``flop_rst``  DFFASRHQNx1              1      register bit with asynchronous
                                              reset
``tielo``     TIELOx1                  1      ties every other input low
``tiehi``     TIEHIx1                  1      ties ``flop_rst``'s SETN and
                                              RESETN high (inactive)
============= ======================== ====== ================================

The kit has no two-input multiplexer cell, so AO22 and one of the group's
inverters make one. A group is one row of 7.67 um, named ``spare_gNN_*``.
Outputs are left open. The logic and the tie cells are dont_touch. The two
flops are not, because the tree builder stops on a dont_touch flop, but
their clock pins are tied low, so they are off the tree, and they are plain
flops, so no chain takes them. The scan check lists them by name
(``spare_g*_flop*``) as spares.

No placed cell may lie more than 40 um from a complete group, measured to
the group's centre. We place one line of groups down the long axis of each
region where the logic is, and derive the pitch from the region's width
across it. A point across the line lies at most half the region's width plus
half a group's row (4 um) from it, so the pitch is
2 x sqrt(40^2 - (w/2 + 4)^2).

================================ =============== ========= ======
Region                           Across (um)     Pitch     Groups
================================ =============== ========= ======
Strip under the memories         11.0            77.7      3
Data channels, each              25.6            72.6      2
Middle, below the link memory    39.8            64.1      1
Middle, beside the link memory   18.4            75.5      1 each
================================ =============== ========= ======

Each region stops 2.16 um short of the memories, as the rows do, and each
group takes the free run of sites nearest its centre among the rows within
20 um. The groups are set after global placement and the scan stitch and
before any repair, and are fixed, so that legalization and the tree build
around them. That gives 10 groups of 17 cells, 170 in all (1.05% of the
placed standard cells), and the farthest cell lies 30.5 um from a group
(floorplan check on the placed slice).

Clock tree
----------

The clock enters at the middle of the spine edge. The tree is built of SLVT
BUFx12f, BUFx16f and BUFx24 cells, which the data paths don't use, and every
clock gate is an ICGx4. The three gates with more than 136 registers (the
header response gate and the two held-data gates) are copied by the clock
script, each copy taking a group of nearby registers, so that no gated branch
needs more levels than the free ones.

The memories ask 50 ps of hold at every corner. Rather than about five hold
buffers on each memory input, each memory gets a BUFx16f of its own beside
its clock pin, fed from the root buffer's net, and is clocked about 30 ps
ahead of the registers that write it. The memory inputs then take 156 hold
buffers in all, against 1,812 with the memories among the leaves.

=============================== ============ ============
Slow corner                     First tree   This tree
=============================== ============ ============
Mean arrival at registers       184 ps       165 ps
Skew                            24.6 ps      19.7 ps
Hold buffers                    5,010        2,931
=============================== ============ ============

The plan leaves the slice 150 ps, which the tree misses by 15 ps. The
worst gated path still has a buffer between the root and the gate and one
behind the gate; the tries are in the slice's clock tree record. The block's
flat insertion delay stays within its aim (top clock tree section).

From the clock tree on, scan_en is left free, so that the shift paths of the
chains get hold repair in the same pass.

Routing
-------

The slice routes its signals on M2 to M6 and its clock on M4 to M6, with
every layer's capacity derated by 25% for global routing. Global route is
judged before the detailed route starts. It must end with no overflow, and
its repair runs on routed estimates with the slow and fast corners loaded,
with ``scan_en`` free and the 8 ps hold margin of the clock tree.

.. image:: images/pb_slice_route.png

The picture shows the routed slice without its fill and supply grid.

============================== ================ ================
Figure                         Slow             Fast
============================== ================ ================
Setup WNS, global route before  -46.0 ps         +52.7 ps
repair
Setup WNS, global route         +1.8 ps          +53.7 ps
Hold WNS, global route          +10.5 ps         +6.7 ps
Setup WNS, routed and ECO       +1.0 ps          +62.5 ps
Hold WNS, routed and ECO        +21.4 ps         +7.0 ps
Setup, sign-off                 +8.5 ps          +65.6 ps
Hold, sign-off                  +27.3 ps         +12.7 ps
============================== ================ ================

The routed figures are on extracted wires, and sign-off's are over both
modes. Global route leaves no overflow,
and the detailed route ends with no violation after five passes, with
224,560 um of signal wire (none on M1).

Every switching input must reach the slice's logic through a buffer.
Placement buffers most inputs, but twelve of them met gates directly: the
valid flags (``wr_valid``, ``xg_valid``, ``xr_valid``, ``xr_link_valid``,
``hdr_req_valid``, ``gth_req_valid``, ``gth_credit``), ``port_enable``,
``ptr_take`` and ``rst_n``, which also drives inverters. An ECO stage on the
routed database puts a buffer at each such pin for the gates alone, repairs
setup, and routes the changed nets again. A buffer before all the loads of
each port cost 30.6 ps at ``rst_n``. With the buffer before the gates only,
``xr_link_valid[0]`` still missed by 4.5 ps, because its register clocks 35
ps before the mean arrival and keeps 130 ps. Its flop now uses the LVT cell
of the same footprint. The repair keeps every buffer, since removing one can
leave a port on a gate again, and ``scan_out[0]``, which its ``scan_en`` gate
drove directly, gets a buffer at its pin as well.

Fill is plain fillers and decaps of both flavors, placed after the route.
Signals start on M2, so the decaps' M1 shapes meet no wire. The GDS is
streamed with the platform's layer map and the cells' own layout. The
memories have no layout in the kit and stay black boxes.

Views
-----

The abstract (``make abstract-slice``) and the three timing views (``make
views-slice``) are written from the routed database, the views on its
extracted wires, each corner in a session of its own. Their SDC leaves out
the input drivers, which the top gives itself, and the case analysis of
``scan_en``. The views therefore hold the shift paths and the arcs from
``clk`` and ``scan_en`` to ``scan_out`` beside the functional arcs, and the
top's own case analysis chooses the mode. With ``scan_en`` held at 0 in the
view, ``scan_out`` would be a constant and the top's shift mode would find
its scan outputs unconstrained. A free ``scan_en`` only adds paths, which
can lengthen the latest arcs and shorten the earliest, so the view stays
conservative in both modes.

The timing figures rest on the memories' typical-only views, derated by 10%,
so they are estimates, as is the static drop at the default activity.

Top floorplan
=============

The top ``skate_pb`` holds the eight slices in two rows of four, with the
spine between the rows. The spine is the top's own logic region. It carries
the write bus east from the ingress, the crossbar's arbiters and return
multiplexers and the read-out lanes between the slices. The west zone holds
the ingress, the distributor and the AHB slave beside their pins, and the east
zone holds the descriptor queue. Each slice's cluster ports sit on the die
edge straight outside its outer edge, with their top buffers in a narrow port
strip.

.. image:: images/skate_pb_place.png

The picture shows the placed top as cell density, with the slices in red.
The routed top is drawn under Routing below.

Outline
-------

The die follows from the slice's abstract (182.898 x 99.36 um) and the zones
below. Slices sit on a 0.432 um grid, a common multiple of the site and of
the M3 and M5 pitches, so that their edge pins stay on the top's tracks.

=============== ==================== ==========================================
Region          Size (um)            Reason
=============== ==================== ==========================================
West zone       40.176               ingress skid, distributor, AHB slave and
                                     crossings, about 1,400 um2 of cells (13%)
Slice columns   4 x 182.898
Channels        5.886 to 6.318       no cells, at most 12
East zone       54.270               5% of the width (42.206) for the late
                                     change, and 12.06 for the descriptor stage
Port strips     4.32                 16 rows, of which the core margin and
                                     the slices' halo leave 6 for the cluster
                                     ports' buffers
Spine           90.18                167 row pairs, see below
Die             844.128 x 297.54     2.84 to 1
=============== ==================== ==========================================

The width solves W = (x + 12) / 0.95, where x = 789.858 um is the east edge
of the slices, so the descriptor stage keeps 12 um once the east 5% is given
up. The height is two strips, two slices and the spine.

The channels carry no top wire, because every east-west wire runs in the
spine and every cluster port lands on its slice's outer edge. They are kept
to about 6 um, which is the slices' 2 um halos and room for the grid, and have
neither rows nor cells. The outline is 2.84 to 1 rather than 3 to 1 because
the slice came out narrower than the plan's estimate and the channels need
less than 12 um.

Spine
-----

We size the spine by its east-west wires at the busiest cut. On the first
placement of the full top, the nets that cross each column boundary are:

======================= =====
Cut                     Nets
======================= =====
Columns 0 and 1         2,068
Columns 1 and 2         2,341
Columns 2 and 3         1,991
Column 3 and east zone  108
======================= =====

The middle cut carries the far write-bus stage (about 570 wires), eight
read-out lanes of 143 wires, the eight slices' chunk requests (272) and link
entries (192), and the pointer supply of the east half. The plan estimated
2,500.

Horizontal tracks are on M2, M4 and M6, 64 per um as drawn. The M2 rails and
the cells' pin access take most of M2, and the M6 straps about 7% of M6, which
leaves about 36 usable tracks per um. We keep the through wires to about 72% of
them and leave the rest to the spine's own cells. That gives
2,341 / (0.72 x 36) = 90.3 um, taken as 90.18 um (167 row pairs). The
floorplan check holds the spine to at least 86.94 um, the height at which the
through wires would take three quarters of the usable tracks.

A global route of the first placement (all layers derated by 30%) agreed. It
left 510 gcell edges over by at most two tracks, all in the dense middle of
the spine, and used 37% of M4 and M6.

Slices
------

Slice i is in column i % 4 and row i / 4. The north row is placed as drawn
(R0) and the south row mirrored in y (MX), so that every slice has its cluster
pins on the die edge and its spine pins on the spine. The slices are found by
name (``u_slice*``) and fixed.

===== ======== ========= ======
Row   Slices   y (um)    Orient
===== ======== ========= ======
north 0 to 3   193.86    R0
south 4 to 7   4.32      MX
===== ======== ========= ======

Columns 0 to 3 start at x = 40.176, 228.96, 418.176 and 606.96 um.

The rows keep 2 um from the slices along the spine and the strips, for pin
access. Beside the slices' east and west edges the rows are cut 3.54 um back,
which removes the rows of the channels entirely. Placement blockages cover the
channels as well.

During global placement the ingress, distributor, AHB slave, configuration
crossing and reset synchronizers are fenced into the west zone and the
descriptor queue into the east zone. Without the fences the placer pulled the
ingress and the distributor to the middle of the spine, where the write bus
fans out, and left the ingress registers 340 um from their pins. The fences
are removed before repair. Otherwise a repair buffer on a wire that leaves a
zone joins the zone's group and is pulled back into it, and one such buffer
moved 221 um and cost 110 ps.

Pins
----

All pins are found by name pattern. West and east pins are on M4, north and
south pins on M5.

====== ====================== ================================================
Edge   Span (um)              Ports
====== ====================== ================================================
west   3                      ``clk``, at the southwest corner
west   10 to 98.68            ``rst_n``, ``scan_*``
west   105.68 to 191.86       ``in_*``, facing the spine
west   198.86 to 292.54       ``h*`` (AHB, ``hclk``, ``hresetn``)
east   133.68 to 163.86       ``desc_*``, in bus order
north  over slices 0 to 3     ``c0_*`` to ``c3_*``
south  under slices 4 to 7    ``c4_*`` to ``c7_*``
====== ====================== ================================================

Each cluster port is placed at the x of the slice pin that it feeds, on the
die edge straight outside it, so its buffer in the port strip needs about
4 um of wire on each side. Pins that would share a track are pushed east by
two tracks. No north or south pin lies east of 0.95 W (801.922 um), since the
cluster pins stay within their slices' spans.

Power grid
----------

The top's grid reaches M7 and lands on the slices' M6 straps.

===== ========= ================================ ==============================
Layer Direction Shape                            Joins
===== ========= ================================ ==============================
M1    along     0.018 um rails on the rows
M2    along     0.018 um rails on the rows       M1
M5    across    0.12 um pairs, 5.4 um pitch      M2
M6    along     0.288 um pairs, 10.624 um pitch  M5
M7    across    0.544 um pairs, 10.8 um pitch    M6, the slices' M6 straps, pins
===== ========= ================================ ==============================

The M5 and M6 straps stop at the slices, whose abstract blocks M1 to M6. The
M7 straps cross the whole die, so each M7 strap over a slice meets 18 of the
slice's M6 straps of each net. The V6 cuts are spread to a pitch of
0.34 x 0.08 um, because pdngen's own arrays break the kit's V6 spacing rule.
The M7 straps are the top's supply pins. The top's share of the static drop is
2% of the supply (14 mV at the 0.7 V of the drop analysis).

The repair buffers crowd the rows right beside the slices' spine edges. With
M5 at 10.8 um and the M6 pairs on a plain 10.8 um grid, the nearest M6 strap
of a net there could be 10 um away, and the M2 rails dropped 20 mV (3.2%).
M5 at 5.4 um took that to 2.1%. The M6 pairs now start 2.2 um inside each
edge of the spine, with the pitch (10.624 um, eight gaps) derived from the
spine's height in the grid script. The placed top then drops 9.2 mV (1.46%)
on VDD and 9.8 mV (1.55%) on VSS, for its own cells at the default activity
(47 mW), fed along the M7 straps.

The slices' current
~~~~~~~~~~~~~~~~~~~

The drop analysis of the whole top counts each slice as one load of its own
run's power (47.6 mW, so 68 mA on each net at 0.7 V), drawn on the slice's
centre line and shared among the 18 M6 straps of each net. Each strap's
3.8 mA therefore runs along the strap from the centre line to the nearest
M7 strap of its net and down one V6 array. With the M7 pairs every 10.8 um,
a centre line can lie midway between two straps of a net, 5.4 um from each,
so each side carries 1.9 mA. The first whole run measured the two parts of
that way: 1.47 ohm/um along a 0.288 um M6 strap and 1.4 ohm through a V6
array (4.4 mV at u_slice7, whose centre line lies on a VDD strap, and
15.8 mV, 2.26%, at u_slice6, midway).

The cure is wider M6 straps in the slice, which halve both parts:

================================ ============== ============== =========
Way of one strap's current       0.288 um M6    0.576 um M6    Budget
================================ ============== ============== =========
Current per M7 strap and side    1.9 mA         1.9 mA
M6 from the centre line, 5.4 um  7.9 ohm        4.0 ohm
V6 array                         1.4 ohm        0.7 ohm
Drop, worst slice                15.8 mV        8.8 mV         14 mV
Share of the supply              2.26%          1.26%          2%
================================ ============== ============== =========

The drop analysis of the routed top with these straps (``signoff run
signoff/skate_pb.toml --only ir``, layout of commit 3cf5661) found 5.39 mV,
0.77% of the supply, below the 8.8 mV expected, since a centre line seldom
lies exactly midway and the V6 arrays gained more cuts than the width alone
gives.

We tried the top's side first. A VDD and a VSS strap of twice the width on
either side of each column's centre line, with the 10.8 um grid shifted to
leave room for them, would have put every centre line within 0.2 um of a
strap. Global routing then overflowed in the port strips along the north and
south edges (up to 142%, with 1.088 um pairs, and 313% with 0.544 um pairs),
as did a grid of M7 pairs every 5.4 um (151%). The port strips have no room
to spare, and a moved M7 grid moves the detours there, so the M7 grid stays
as it was and the slice carries the fix.

Spare cells
-----------

The top carries the slice's groups (Slice floorplan, Spare cells), where
its own late fixes would fall: an arbiter term in the crossbar, a compare in
the distributor's threshold and rotation logic, a register bit or read
multiplexer bit in the AHB slave, a flag in the descriptor queue's control,
and hold or slew fixes on the ports. Lines of groups run along the regions
that hold the top's cells, with the pitch derived as in the slice.

================================ =============== ========= ======
Region                           Across (um)     Pitch     Groups
================================ =============== ========= ======
Spine, south half                43.1            61.6      14
Spine, north half                43.1            61.6      14
West zone, south and north       36.1            66.8      2 each
East zone, south and north       50.2            54.9      2 each
Port strips, south and north     1.8             79.4      10 each
================================ =============== ========= ======

The spine has one line in each half, at about 21 um from its centre line,
so that the clock trunk, which runs along that line, keeps its room. The
west zone's lines and the spine's west ends sit among the ingress, the
distributor and the AHB slave, and the east zone's among the descriptor
queue. The port strips' lines serve the cluster ports' buffers, which lie
more than 100 um from the spine. That gives 56 groups of 17 cells, 952 in
all (1.35% of the placed standard cells), and the farthest cell, a cluster
port buffer, lies 37.8 um from a group (floorplan check on the placed top).

The reach bounds the distance to one group, not the cells that a change
finds there. The first metal-only change (release 1.3) needed 20 spares for
a 17-input compare, a flag flop and its gate, among them ten NAND-like cells
and three AO22. The two groups within 40 um of the DROPS registers hold
eight NAND-like cells and two AO22. The flag's logic took six spares from
the nearer group, each half of the compare took one group whole, and the
second half went to a third group 52 um away, so 13 spares lie within 40 um
and 7 beyond. Two limits of the plan stay open, since the base layers are
frozen:

- A metal-only hold fix at the ingress found its nearest spare 20 um away,
  and the wire added 137 ps at the slow corner. The ingress inputs hold most
  of the top's hold buffers, so that is where such fixes would fall.
- A change of more than a few gates spreads over several groups, and wires
  of 30 to 60 um between them cost 100 to 160 ps at the slow corner on x1
  spares. A detector of the DROPS count in front of the counter's carry
  chain missed setup by 243 ps that way (run record Release 1.3).

Clock tree
----------

The clock enters on M4 at the southwest corner, 3 um up the west edge. A
trunk of SLVT INVx13 stages climbs the west zone to the spine's centre line
(y = 148.77 um) and runs east along it to the middle of the spine, where it
splits into a balanced tree with one tap for each column of slices. Both
slices of a column have their clock pin at the same x, at the middle of their
spine edge, so each tap stands on the centre line at that x, about 45 um from
either pin.

Stage length
~~~~~~~~~~~~

The trunk runs on M6 in the spine and on M7 for the climb, at the default
width. The router drew the first trunk's rule of twice the width at the
layer's own width (tapered), so the rule now asks only twice the spacing,
and the routed DEF has the trunk's M6 and M7 at 0.032 um under that rule. A stage of length L on M6 (11.9 ohm/um and 0.176 fF/um at 0.032 um)
has a wire delay of about rcL^2/2, 10 ps at 100 um, 24 ps at 150 um and 42 ps
at 200 um, and the SLVT INVx13 takes 20 to 25 ps into the 20 to 30 fF of such
a stage at the slow corner. Per 100 um that is about 32 ps at 100 um stages,
33 ps at 150 um and 33 ps at 200 um, so the cost is flat between 100 and
150 um, and rises fast beyond, where the edges slow the next cell. The
stages stand 95 to 131 um apart. A stage of 190 um took 89 ps and one driving
two 91 um branches 78 ps, so neither is left.

============== ============================== ================= ==========
Stage          Place (um)                     Drives            Slow (ps)
============== ============================== ================= ==========
pin            x 2.5, at the pin              the climb, 164 um 24.0
corner         x 20.5, centre line            131 um of spine   42.8
spine          two, 131 um apart                                43.9, 38.2
root           two, at x 415.0, one a half    95 um             60.4
quarter        x 320.8 and 509.1              95 um             30.3
half           two at x 226.0, two at 604.0   91 um to one tap  46.2
tap            x 131.6, 320.4, 509.6, 698.4   its column's tree 30.8
============== ============================== ================= ==========

The delays are from the flow's extraction of the routed top, each with the
wire it drives. Every tap is eight stages from the pin, an even number, so
the taps keep the pin's polarity. The slices' clock pins are reached at 346
to 349 ps at the slow corner, against the 411 to 437 ps of the first trunk
of LVT inverters (first whole run) and an aim of 390 ps.

Below the taps
~~~~~~~~~~~~~~

Below the taps the tree builder builds the rest from SLVT BUFx12f, BUFx16f
and BUFx24 cells, with the slices' clock pins among its sinks. It balances
each pin against the top's registers with the slice's own latency from its
timing view (166 to 196 ps at the slow corner, by slew). Each register,
clock gate and slice pin goes to the tap of its column, the west zone with
column 0 and the east zone with column 3.

The top's clock gates are SLVT as well. The tree is balanced at the slow
corner, and an RVT gate is about a third faster at the fast corner than
there, against about a fifth for the SLVT buffers around it, so the gated
branches led the free ones at the fast corner. The ingress head registers,
free-running beside the gated ingress queue, then sat 70 to 80 ps behind the
reference of their input budget at the fast corner and needed hold buffers,
which the 470 ps input budget could not carry at the slow corner (-29.6 ps
in the first whole run). With SLVT gates and buffers both levels' trees
scale alike, so the slices need no offset buffer in front of their clock
pins either.

The AHB clock has a tree of its own in the west zone, from its pin.

We repair hold with 8 ps in hand after the tree, first in functional mode and
then with scan_en held at 1 for the shift paths. scan_en is never left free
in a repair, since it would then be timed as data into every flop against a
tree of about 500 ps. The scan enable's branch to the output gates of chains
16 to 18 and the gates' wires to their scan_out buffers on the west edge are
constant under both modes' case analysis, so the repair leaves them alone.
They get a BUFx4 every 100 um instead, which took their routed edges from up
to 3 ns to within the cells' 320 ps limit.

Clock figures, counted flat (``make check-clock``) with both levels' final
netlists and extracted parasitics from the flow:

==================== ============ ============ =========== ===========
Figure               Slow         Fast         Aim         Limit
==================== ============ ============ =========== ===========
Insertion delay      526.1 ps     417.6 ps     560 ps      595 ps
Skew                 27.3 ps      25.8 ps                  100 ps
Port registers       9.2 ps       11.9 ps                  47 ps
from the mean        (465.2 ps)   (366.5 ps)
==================== ============ ============ =========== ===========

The first whole run's figures were 693.5 ps, 44.1 ps and 27.3 ps at the slow
corner. The 35 ps between the aim and the limit are kept for the second
revision and the ECOs.

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7. The slices' abstract blocks
M1 to M6, so only M7 crosses them, north to south. Every east-west wire runs
in the spine.

The global route keeps 25% of M2 and M3 in hand, where the cells' pins
crowd, and 15% of M4 to M7. The crowded gcells lie where the write bus leaves
the west zone for the spine. About 120 gcell edges are over that reserve by
one track, and none is over its tracks.

Repair on the global routes leaves out repair_design. At this top it
buffered 37,000 nets that run into or over the slices, for crosstalk that no
limit asks for, and the route then overflowed by 5,800 tracks. Hold repair
there fixes only the ends under 2 ps and pads none that meet it, since the
padding alone took 7,500 buffers, most of them on the cluster outputs.

An ECO on the routed database repairs setup and hold on extracted wires,
moves only new and resized cells, and routes again. It also gives a buffer
at the pin to every input that meets logic (the repair after the tree takes
out some port buffers), and widens the buffers that drive slow edges, since
sign-off's extraction reads up to 25% more slew on the long scan_en branches. Fill follows, and the
GDS is merged from the top's DEF, the kit's cells and the slices' own routed
GDS. The slice's LEF is given to the merge by its whole path: the reader
looks for relative ones beside the DEF, and without the macro's size the
mirrored row would land below the die.

.. image:: images/skate_pb_route.png

The picture shows the routed top without fill and supply wires.

Hold at the cluster outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the register nearest the mean clock arrival.
Sign-off times the slices by their views, so its candidates are the top's
registers; the flat timing check reads the slices as netlists, so its
candidates include the slices' registers, and the one it picks may lie in
any slice. The flat check's timer then times an output's hold against that
register's late arrival and credits only the clock path that it shares with
the launching register, while sign-off's timer takes the register's early
arrival. A cluster output of a slice on the other side of the trunk's
west/east split than the flat reference gets no credit beyond the trunk
ahead of the split.

The two readings therefore differ at the cluster outputs. On the release
1.0 layouts sign-off read up to 45.2 ps more hold slack than the flat check
on the first revision (``c5_hdr_rsp_data[205]``) and up to 43.4 ps more on
the second. The cluster inputs read +27.7 ps or more flat on both, and are
not at risk. A cluster output meets hold flat only where sign-off's
reading keeps that margin, about 46 ps. Sign-off's worst top hold, +2.6 ps
in release 1.0, is not a cluster output: it is the ingress register
``u_ingress.head_eop`` from ``in_valid``, an input whose reference is taken
at its early arrival in both readings, and there the flat check read 1.0 ps
less (+2.0 ps against +3.0 ps on the layouts of release 1.0.1). The 46 ps
margin does not hold at that endpoint and is not needed there; it holds at
every cluster output of release 1.0.1, where sign-off reads +52.9 ps or more
on the first revision and +56.4 ps or more on the second (``signoff run
--only timing`` on the ECO's layouts).

The ECO closes the outputs by timing each slice's cluster outputs for hold
against the top register nearest the mean on the other side of the split,
the least credit that any flat reference can give, and repairing them with
its margin of 4 ps (793 buffers on the first revision, 912 on the second
in release 1.0.1; 88 and 933 at commit c8f1be4, where the repair takes the
kit's delay cells and the slices' views are derated once). The ECO then
repairs the inputs that count from ``clk`` against the earliest-arriving of
the registers that sign-off and the flat check may take as their reference
(run record "Top hold buffers", Flat hold at the inputs).
The inputs' last setup repair can size their registers and cells again, so
their hold is repaired once more after it. Where the net at a path's end
also carries the setup path, the hold repair stops, and the ECO puts a
delay cell in front of the first gate pin from the end with 30 ps of setup
through it (two cells on the second revision; run record "Release 1.4,
three RTL mends and new layouts", Second revision's flat hold).
The slice's output stage and its views stay as they are. The run record
"Release 1.0.1, flat fast hold and the whole sign-off" gives the path term
by term.

Second revision
===============

The second revision of the top, ``skate_pb_revb``, gives the east 5% of the
width to the queue manager. It is the same netlist (the first revision's
synthesis of the frozen RTL), the same constraints and the same hardened
slice, placed by the same stage scripts on a narrower outline. The strip is
taken from the east zone alone, so the slices, the channels, the spine, the
west zone and the port strips keep their places to the nanometre.

Outline
-------

=============== ==================== ==========================================
Region          Size (um)            Change from the first revision
=============== ==================== ==========================================
West zone       40.176               none
Slice columns   4 x 182.898          none, at the same x
East zone       12.064               54.270 less the 42.206 um strip
Die             801.922 x 297.54     2.70 to 1
=============== ==================== ==========================================

The strip is 5% of 844.128 um, 42.2064 um, taken as 42.206 um so that the
new edge falls on the nanometre grid of the database. The east zone keeps
the 12.06 um that the first outline reserved for the descriptor stage. The
descriptor queue (583 registers, about 1,200 cells and 274 um2) sits in
rows 7.94 um wide beside the slices and in the spine, where it takes about
10% of the rows east of the slices.

The slice is not hardened again for this revision, so its utilization stays
at the 50.0% of its floorplan. The 56% that the second revision allows is
not used.

Pins
----

West, north and south pins keep their exact positions. The easternmost north
or south pin is ``c3_hdr_rsp_data[511]`` at x = 755.58 um, 46.3 um west of
the new edge, so none stood in the strip.

The descriptor pins stay on the east edge, in the same order, at the same
heights (133.68 to 163.86 um on M4). Only their x changes, from 844.128 to
801.922 um. The pin script spreads them between the spine's edges, which did
not move, so the queue manager keeps the same pin pitch and order and only
moves its own edge west by the width of the strip.

====== ====================== ================================================
Edge   Span (um)              Ports, south to north
====== ====================== ================================================
east   133.68 to 163.86       ``desc_cluster``, ``desc_error``, ``desc_head``,
                              ``desc_length``, ``desc_ready``, ``desc_valid``
====== ====================== ================================================

Each bus runs from bit 0 at its south end, and the pitch is about 0.97 um.
The sign-off configuration ``signoff/skate_pb_revb.toml`` compares the final
layout with the first revision's final DEF. Pin shapes and pin order must be
unchanged, with the descriptor pins excepted because the east edge moved.
Logic is not compared with the first layout, since the scan chains are
stitched by location and the timing repair rebuilds some gates. The
equivalence checks prove the final netlist against the synthesis that both
revisions share, and against the RTL.

Spare cells
-----------

The same script places the groups on the narrower outline. The east zone is
8.0 um wide there, so its lines keep two groups each at a pitch of 78.4 um,
and the spine's lines end at the new core edge. The second revision holds
56 groups of 17 cells, 952 in all (1.35% of its placed standard cells), with
the farthest cell 37.8 um from a group (floorplan check on the placed
second revision).

Flow
----

``make final-top REVISION=revb`` runs every stage of the top in
``build/skate_pb_revb``. The flow hands the die width to the floorplan script
(``TOP_DIE_WIDTH``), which stops if it leaves less than 12 um east of the
slices. The other stage scripts find the slices, zones, grid and clock taps
from the database, so they run unchanged: the east zone's fence ends at the
new core edge, the M7 straps stop at the new edge, and the clock taps stay
at the slices' clock pins. The first revision's netlist and the slice's
views are read as they stand and are never remade by this flow.

``make check-top REVISION=revb`` holds the placed layout to the floorplan
targets with ``--given-up 42.206``: the die must be the first width less 5%,
the east zone must keep 12 um, and no pin may stand beyond the new edge.
``make checks REVISION=revb`` runs the own checks on the second revision, in
``build/skate_pb_revb/checks``. The run record "Second revision, first flow"
compares the two revisions' placement, clock tree and routing.
