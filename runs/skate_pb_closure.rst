Top, clock, slack and drop closed
=================================

The top's first whole run (commit 5134150) missed slack on the ingress head
registers, the static drop at two slices, and, counted flat by the own check,
the insertion delay (693.5 ps against 595). These runs rebuilt the slice's
tree (run record "Slice, clock tree rebuilt") and the top's trunk, gates and
ECO, and widened the slice's M6 supply pins.

Clock insertion delay
---------------------

The records of the first run gave the causes: eight LVT trunk stages of
about 45 ps, a wide rule that the router drew at the default width, a slice
tree of 184 ps, and no SLVT clock cell anywhere.

- The trunk is SLVT INVx13 stages, spaced for the default-width M6 that the
  router really draws (the routed DEF has the trunk at 0.032 um under its
  rule, which now asks only twice the spacing). The stage length is derived
  in the floorplan notes.
- Two stages that drove long loads were split: the half stage over two taps'
  182 um (78 ps) and the root's 190 um to the middle of each half (89 ps).
- The tree builder below the taps uses SLVT BUFx12f to BUFx24, and the
  slices' offset buffers are gone.

========================================= ============ ============ ========
Slow corner                               First run    Now          Aim
========================================= ============ ============ ========
Trunk to the slices' clock pins           411-437 ps   344-349 ps   390 ps
Slice tree, mean arrival                  184 ps       165.0 ps     150 ps
Insertion delay, flat                     693.5 ps     526.1 ps     560 ps
Skew, flat                                44.1 ps      27.3 ps      100 ps
Port registers from the mean, flat        27.3 ps      9.2 ps       47 ps
========================================= ============ ============ ========

At the fast corner the flat figures are 417.6 ps, 25.8 ps and 11.9 ps. The
flat figures are from ``make check-clock`` on the flow's final netlists and
extracted parasitics of both levels, layout of commit 58b3fd5 (its output
names them). The slice tree misses its aim, which stays on the pending list.

Ingress head registers
----------------------

Before the change, the ingress head registers, free-running in the west
zone, read 423 ps at the fast corner against 341 ps for the gated register
that set their input budget's reference::

   u_ingress.g_entry[0].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)    286.3
   u_ingress.g_entry[0].data[402]$_DFF_P_/CLK                     341.4
   u_ingress.head_in_range$_DFF_P_/CLK                            422.8

The tree is balanced at the slow corner. An RVT gate is about a third faster
at the fast corner, against about a fifth for the SLVT buffers around it, so
the gated branches led there. The fix makes every clock gate of the top the
SLVT cell of its size. The same run of slack with the RVT gates
(``--only slack,clocks,electrical``, folder ``t_slack``, SLVT trunk) still
failed hold by 5.8 ps on two ingress inputs. With SLVT gates
(``t_slack4``, layout of commit 3cf5661) and on the final layout (``t_el7``,
layout of commit 4ad79f2):

========================== ============ ============ ============
Sign-off slack             First run    t_slack      t_el7
========================== ============ ============ ============
Setup, SS                  -29.6 ps     passed       +15.8 ps
Hold, FF                   -2.0 ps      -5.8 ps      +2.6 ps
Clock latency (mean, SS)   not read     not read     482.8 ps
Clock skew                 not read     not read     25.2 ps
Port registers             not read     not read     12.4 ps
========================== ============ ============ ============

The ECO's slow-edge step now also puts a buffer halfway along an edge over
300 ps or one from a BUFx12f, and looks for slow edges with scan_en free:
t_slack5 had failed electrical on a 250 um hop along the spine (390 ps at
``rebuffer97/A`` against 320 ps), which t_el7 passes (13 of 13).

Static drop
-----------

The drop analysis counts each slice as one load on its centre line, shared
among its M6 straps, so the current runs along the slice's M6 straps to the
nearest M7 strap. The first run's worst slice (u_slice6) had its centre line
midway between two VDD straps, 5.4 um from each: 15.8 mV (2.26%). The
floorplan notes derive the per-strap current (3.8 mA) and the expected drop
with 0.576 um M6 straps in the slice (8.8 mV, 1.26%).

=============================== ============ ============ ==========
Drop                            First run    Now          Limit
=============================== ============ ============ ==========
Worst, VDD and VSS              2.26%        0.77%        2%
                                15.8 mV      5.39 mV
=============================== ============ ============ ==========

From ``--only ir`` (folder ``t_ir4``, layout of commit 3cf5661, which has the
final grid). Changing the top's M7 grid instead (a wide pair on each
centre line, or pairs every 5.4 um) made global routing overflow in the
north and south port strips (142% to 325%), so the M7 grid stays.

Hold buffers
------------

Counted on the final layouts by ``scripts/cell_counts.py``:

=============== ============ ============
Level           First run    Now
=============== ============ ============
pb_slice        5,010        2,931
skate_pb        9,405        12,414
=============== ============ ============

The slice's fall comes from its memories' clock (156 buffers on memory
inputs, against 1,812). The top's count rose by about 3,000. Its cause was
not traced in these runs: the flat port-register figures improved at both
corners (9.2 and 11.9 ps against 27.3 and 22.7 ps), so the rise is not in
the skew between the top's and the slices' port registers, and it is listed
as open in the README.

Not checked in these runs
-------------------------

DRC, LVS, gate simulation and the checks of the whole run, which the
recorded whole run covers.
