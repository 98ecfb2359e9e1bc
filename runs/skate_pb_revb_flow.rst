Second revision, first flow
===========================

The second revision (``skate_pb_revb``) gives up the east 42.206 um of the
top. We built it with the same stage scripts as the first revision, from the
first revision's synthesis and the slice's views, with the die width handed
to the floorplan script (``make gds-top REVISION=revb``). The whole flow,
floorplan to merged GDS, takes about six minutes on three cores.

Both levels were being rebuilt while these runs were made, so each
comparison below pairs runs that read the same netlist, slice views and
scripts:

- Run 1: the signed-off slice of the first whole run and the top's scripts
  of commit 37aff7c. The first revision's figures are from its placement on
  the same inputs.
- Run 3: the slice with the SLVT clock tree (views of 09:39) and the top's
  SLVT trunk, the netlist of the same resynthesis for both revisions.
  Both revisions went through to GDS.

Run 2 was an earlier pass of run 3's flow on slice views that changed again
while it ran, and is not tabled.

Placement
---------

The narrower east zone costs nothing that the placement can see. The worst
setup paths of both revisions are in the west zone (distributor and
ingress), where nothing moved, and they differ by the placer's spread from
one outline to another, up to 12 ps either way. The descriptor paths keep
well over 150 ps::

   revb  u_distributor.free_count[50]$_DFF_P_/D   858.21  818.70   39.51 (MET)
   revb  u_release.stage[1]$_SDFF_PP0_/D          879.21  720.60  158.61 (MET)
   revb  desc_error (output)                      490.00  262.57  227.43 (MET)
   revb  u_desc.count[3]$_DFF_P_/D                874.40  775.31   99.09 (MET)

The descriptor outputs gained 43 to 65 ps, because the pins now stand 42 um
nearer the queue's registers.

============================== =========== =========== =========== ===========
Figure (placement)             Run 1, A    Run 1, revb Run 3, A    Run 3, revb
============================== =========== =========== =========== ===========
Setup WNS, slow (ps)           +35.1       +24.9       +27.6       +39.5
TNS (ps)                       0           0           0           0
Hold, ideal clocks (ps)        +20.9       +20.7       +21.0       +20.8
Through the descriptor queue   +152.4      +156.6      +174.4      +158.6
(ps)
Descriptor outputs (ps)        +178.2      +242.7      +184.7      +227.4
``desc_ready`` to the queue    +64.3       +63.6       +79.1       +99.1
count (ps)
Core utilization               62.0%       65.8%       62.0%       65.2%
East zone rows used            1.8%        10.3%       1.8%        10.2%
============================== =========== =========== =========== ===========

The east zone holds about 1,200 cells (274 um2) in both revisions. In the
second they sit in 2,671 um2 of rows (7.94 um wide beside the slices) rather
than 15,190 um2, and still use a tenth of them. The static drop of the top's
own cells at placement rose from 4.20 to 4.42 mV on VDD and 7.59 to 8.51 mV
on VSS (run 1), since the east end has four fewer M7 straps of VDD and three
fewer of VSS.

Clock tree, routing and ECO
---------------------------

The trunk's taps stand at the same x (131.6, 320.4, 509.6 and 698.4 um), as
they follow the slices' clock pins. The east zone still hangs on column 3's
tap with 225 sinks, and the tree builder rebuilt that branch for the new
cell positions.

============================== =========== ===========
Figure (run 3, final)          A           revb
============================== =========== ===========
Setup WNS, slow (ps)           -4.1        +2.7
TNS, slow (ps)                 -4.1        0
Hold, slow (ps)                +30.5       +30.1
Setup WNS, fast (ps)           +164.7      +176.6
Hold, fast (ps)                +5.3        +5.7
Router violations              0           0
New or resized cells in ECO    20          15
Top registers, clk (ps)        507.2-536.0 508.8-534.3
Slice clock pins (ps)          352.0-356.1 349.1-354.1
Core utilization               62.7%       65.6%
============================== =========== ===========

The final figures are on the flow's own extraction. The second revision
closes setup in its ECO, while the first ends 4.1 ps short on that run.
Neither difference comes from the east zone.

Sign-off timing
---------------

``signoff run --only slack,clocks,electrical`` on the routed run 3, on
sign-off's own extraction (28 minutes on three cores)::

   FAIL  electrical   11 of 13 items passed, 578 s
           fail slew/func/SS: 12 pins over; worst u_write_bus.wr_data_far[188]$_DFF_P_/SE 0.3527 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed, 578 s
           fail hold/func/FF: -0.003873 ns (at least 0), in_bytes[6] to u_ingress.g_entry[0].short$_DFF_P_/D; 9 of 25359 endpoints miss, by 0.02206 ns in all
   PASS  clocks       16 of 16 items passed, 1690 s

================================ ============ ============
Figure                           Slow         Fast
================================ ============ ============
Setup WNS, func                  +28.4 ps     +188.4 ps
Hold WNS, func                   +28.7 ps     -3.9 ps
Clock arrival, clk mean          483.9 ps     385.5 ps
Clock skew (top registers)       23.1 ps
Port registers from the mean     10.2 ps      10.9 ps
================================ ============ ============

Neither miss comes from the east zone. The hold misses are the ingress
inputs in the west zone, as on the first revision. The twelve slow edges are
scan enable pins of the far write bus stage, all on one branch
(``rebuffer305``, a BUFx2 with 19 loads). The ECO upsizes a buffer whose edge
is over 240 ps, but it reads the slews with ``scan_en`` held at 0 by the
functional constraints, where this branch shows 167 ps. With ``scan_en``
free the same session reads 387 ps, so the branch was never considered.

Checks
------

- Floorplan check with ``--given-up 42.206`` passes on the placed layout
  (die 801.922 um, the first width less 5.00%, east zone 12.064 um, no north
  or south pin beyond the edge). Its broken case fails on its four lines.
- Early sign-off on the placed DEF of run 1 passes lock, placement (taps),
  constrained, exceptions and sdc (``SIGNOFF PARTIAL``, 5 passed).
- ``signoff run --only frozen`` on run 3, against the first revision's final
  DEF of the same inputs::

     PASS  frozen       3 of 3 items passed, 148 s
             pass pins: 0 changes
             pass pin_order: 0 changes
             note: pins: frozen.except allows 31 changes

  The 31 are the descriptor pins, which moved 42.206 um west at the same
  heights and in the same order. A first configuration also kept logic. It
  failed on 8,601 registers, of which 8,525 differ only in their scan input
  (the chains are stitched by location) and 370 in a data input that the
  timing repair rebuilt, so logic is left to equiv and rtl.
- Scan flush, reset from X and the cell mix pass on the placed second
  revision, and each fails on its own broken copy.

We rebuilt the first revision's floorplan, pins and grid once the floorplan
script took the die width. With the same inputs, its three databases and
DEFs are byte for byte those written before the change, so the stamps of the
later stages stay as they were.

Not checked
-----------

No whole sign-off run was made. The flat clock check on run 3 read the
slice's signed-off netlist, which is older than the slice views that the top
was built with, so its figures are not recorded here. The static drop with
the slices' current, power, sign-off's own routing check, and DRC and LVS
of the merged GDS were not run.
