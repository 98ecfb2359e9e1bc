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

We size the core from the first full synthesis of the slice, at 50% starting
utilization, counting the flops at their scan size because the swap follows
the floorplan directly. Taps and end caps (0.03 um2 each, about 0.5% of the
core) are not counted.

============================== ============================================
Quantity                       Value
============================== ============================================
Cells at synthesis             14,065, of which 4,839 flops
Standard cell area             2,152.6 um2
Scan swap                      4,839 x 0.0729 um2 = 352.8 um2
Macros                         4 x 16.72 x 84 + 8.36 x 42 = 5,968.9 um2
Cells and macros               8,474.3 um2
Core at 50%                    16,948.6 um2
Core height                    84.0 + 13.2 = 97.2 um (360 rows)
Core width                     16,948.6 / 97.2 = 174.37, taken as 3,229
                               sites (174.366 um)
Die                            176.526 x 99.36 um, 1.08 um round the core
============================== ============================================

The die is 368 rows, a whole number of row pairs, so the mirrored copies keep
their rail polarity. The 13.2 um below the macros hold the spine registers and
the macro arbiter beside the memories' control pins.

The plan estimated 184 x 100 um from 23,000 cells at 0.14 um2. The first
synthesis has 14,065 cells at RETURN_DEPTH 12, so the slice comes out 7.4 um
narrower. A change of RETURN_DEPTH moves the width by the same rule.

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
``g_data[2].u_sram.u_macro``     fakeram_256x128 111.996     14.280      R180
``g_data[3].u_sram.u_macro``     fakeram_256x128 158.726     14.280      MX
``u_link_sram.u_macro``          fakeram7_256x32 84.078      56.280      MX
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
north  64.52 to 112.00      ``hdr_req_*``, ``hdr_rsp_valid``, ``gth_*``
north  112.00 to 175.45     ``hdr_rsp_data[511:256]``
south  1.08 to 64.52        ``wr_data[255:0]``, ``xd_data[127:0]`` (lane 0)
south  49.52 to 127.00      ``clk`` (at 88.27), ``rst_n``, ``port_enable``,
                            ``slice_id``, ``scan_*``, ``wr_valid``,
                            ``wr_index``, ``wr_link``, ``ptr_*``, ``xq_*``,
                            ``xg_*``, lane fields of ``xd_*``, ``xl_*``,
                            ``xr_*``
south  112.00 to 175.45     ``wr_data[511:256]``, ``xd_data[255:128]`` (lane 1)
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
M6    along     0.288 um pairs, 5.4 um pitch   M5, pins
===== ========= ============================== ==================================

The M5 straps start 2.24 um into the core, which keeps every strap clear of
the macros' edges and halos. A strap there loses its vias, and the power grid
step warns of it (PDN-0195 and PDN-0110), so the offset is checked again
whenever the macros move.

The slice's share of the static drop is 1% of the supply, 6.3 mV. The memories
draw 6 mW each and the link memory 2 mW. The drop has not been analysed yet.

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
                  ``xq_*``, ``xg_*``, ``xd_*``,
                  ``xr_*`` but ``xr_link*``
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

``slice_id`` is tied at the top and never switches, so the paths from it are
false. In shift mode every port has a quarter of the 10 ns period.

Clock tree
----------

The clock enters at the middle of the spine edge. The tree is built of
BUFx12f, BUFx16f and BUFx24 cells, with the memories among its sinks, and
reaches every register in six levels. At the slow corner its latency is 194 to
207 ps with 13 ps of skew, which is about 50 ps over the 150 ps that the plan
leaves the slice. The top's trunk then has about 390 ps of the 595 ps limit.

Each memory input needs about five hold buffers at the fast corner, since the
memories ask 50 ps of hold. From the clock tree on, scan_en is left free, so
that the shift paths of the chains get hold repair in the same pass.

Status
------

The floorplan, grid, scan swap, stitch and timing-driven placement run from
``make place-slice``, and the clock tree from ``make clock-slice``. The
abstract (``make abstract-slice``) is written from the power grid database,
with its pins and supply straps, and the slow-corner timing view (``make
views-slice``) from the clock tree database, so that the top sees the
slice's own latency and a clock pin of one buffer. The timing
figures come from placed wires at the slow and fast corners, with the
memories' typical-only views derated by 10%, so they are estimates. Static
drop and routing have not been run on the slice.
