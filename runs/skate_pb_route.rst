Top clock tree and routing
==========================

These runs took the placed top through its clock tree, global and detailed
routing, an ECO on extracted wires, fill and the GDS merge. The slices are
macros with the views written from the routed slice. Timing is at the slow
(setup) and fast (hold) corners with 5% derates and the specification's
uncertainty. The memories have typical-only views, so every figure is an
estimate.

Functional repair and scan_en
-----------------------------

The first tree repaired hold with scan_en left free, as the slice does, so
that the shift paths are repaired too. At the top scan_en was then timed as
data from its port into every flop, against a tree of about 600 ps, and setup
fell to -993 ps::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: scan_out[18] (output port clocked by hclk)
                                -992.81   slack (VIOLATED)

The stages now repair in functional mode, and then hold alone with scan_en
held at 1. The new slice views also carry arcs from ``clk`` to the slices'
scan outputs, which the slices gate with scan_en, and the functional
constraints cut setup through them (it was -257 ps from slice 3 to
``scan_out[7]``).

Crosstalk buffering and hold padding
------------------------------------

The router's repair on global routes buffered 37,317 nets into or over the
slices for crosstalk, which no limit asks for. Setup went from -27.1 ps to
-104.0 ps and the gcell edges over their reserve from 423 to 3,263. We left
repair_design out there.

Hold repair on global routes with 8 ps in hand then added 12,447 buffers,
most of them on the cluster outputs, where the slices' registers lead the
top's at the fast corner. With 2 ps in hand it still added 10,473, because
the repair also pads ends that meet the margin. Repairing only the misses
took 9 buffers. One BUFx12f in front of each slice's clock pin now moves the
slices about 20 ps later.

============================== ========= ========= ========= ============
Global route                   WNS (ps)  TNS (ps)  Fast hold Edges over
============================== ========= ========= ========= ============
With repair_design             -104.0    -1,187.8  +9.4      3,263
Without, 2 ps hold, padded     -80.5     -305.6    +3.6      1,023
Misses only, slice offset      +13.7     0         +3.0      189
============================== ========= ========= ========= ============

Edges over count gcell edges above the reserve (25% on M2 and M3, 15% above),
by one track each at the end. None is over its tracks.

Trunk
-----

The first trunk had a BUFx24 every 130 to 190 um. Routed and extracted it
reached the taps at 400 ps at the slow corner, 55 ps a stage, of which about
40 ps was the cell::

   clock_trunk_corner/Y (BUFx24_ASAP7_75t_L)   62.54    95.41
   clock_trunk_1/Y (BUFx24_ASAP7_75t_L)        54.70   150.12
   clock_trunk_east/Y (BUFx24_ASAP7_75t_L)     86.13   350.20
   clock_tap_3/Y (BUFx24_ASAP7_75t_L)          49.77   399.97

The router drew the trunk at the default width although the nets carry the
wide rule, so each 130 um segment cost 16 ps of wire. INVx13 stages 99 um
apart, with one root stage for each half of the spine, reach the taps at 359
to 375 ps on extracted wires. With two offset buffers the slices' registers
then ended up latest of all, so one is kept.

============================== ============ ============ ============
Routed and extracted           BUFx24 trunk Inverter     Limit
============================== ============ ============ ============
Taps, slow (ps)                400          359 to 375
Slice clock pins, slow (ps)    464 to 476   411 to 437
Top registers, slow (ps)       615 to 641   583 to 621
Setup WNS, slow (ps)           +16.2        -26.0 (ECO)  0
Hold, fast (ps)                -6.2         +1.6 (ECO)   0
============================== ============ ============ ============

Arrivals are late, with the 5% derate.

Final
-----

The detailed route ends with no violation, in 6 minutes on four threads. The
ECO on extracted wires mended hold (-17.5 ps to +1.6 ps, mostly cluster and
ingress inputs) with 446 new or resized cells, and routed them clean. Its
setup repair reached -0.5 ps, but timed in full it ended worse and was taken
back, so setup stays short on four ingress input paths::

   Startpoint: in_bytes[3] (input port clocked by clk)
   Endpoint: u_ingress.head_in_range$_DFF_P_
                                 -26.03   slack (VIOLATED)

These registers sit behind clock gates in the west zone. At the fast corner
they are clocked about 45 ps after the mean arrival, so their inputs need
hold buffers, which the slow corner's 470 ps input budget cannot carry.

A first sign-off run of slack and electrical on that layout agreed on the
setup miss (-29.3 ps, 13 endpoints) and found hold 1.2 ps short on 50 ingress
inputs, three scan_en branches with edges of up to 348 ps against 320 ps
(279 ps in the flow's own extraction), and seven AHB inputs (``hwdata``)
whose port buffers the repair after the tree had removed::

   fail setup/func/SS: -0.029315 ns (at least 0), in_bytes[3] to u_ingress.head_in_range$_DFF_P_/D
   fail hold/func/FF: -0.001219 ns (at least 0), in_data[156] to u_ingress.g_entry[0].data[156]$_DFF_P_/D
   fail port_buffers: 7 ports meet logic with no buffer or pad between: hwdata[1], hwdata[2], ...

The same run passed routing (6 of 6 items, no router marker, open or short)
and clocks (16 of 16: a built tree, clock slew, and the top's port registers
near their mean arrival at every corner).

The ECO now puts a buffer at each such pin, widens a buffer that drives an
edge over 240 ps, and keeps 4 ps of hold in hand. A second run of slack and
electrical on the new layout passed electrical (13 of 13) and left the
ingress head registers short both ways::

   fail setup/func/SS: -0.029568 ns (at least 0), in_bytes[3] to u_ingress.head_in_range$_DFF_P_/D; 12 of 25347 endpoints miss
   fail hold/func/FF: -0.001966 ns (at least 0), in_valid to u_ingress.head_bytes[5]$_DFFE_PP_/D; 16 of 25359 endpoints miss

============================== ============ ============
Sign-off, slow setup and fast  First run    After ECO
hold (ps)
============================== ============ ============
Setup WNS                      -29.3        -29.6
Setup, ends missing            13           12
Hold WNS                       -1.2         -2.0
Hold, ends missing             50           16
Slew over the limit            3 pins       0
Ports without a buffer         7            0
============================== ============ ============

Both misses sit on the same ingress paths, so a fix needs the ingress
clock gates' branch brought to the mean arrival at the fast corner, not more
buffers.

The flat clock check, with the slices' final netlist and extracted parasitics
and the top's routed layout with estimated parasitics, gives:

==================== ============ ============ ===========
Figure               Slow         Fast         Limit
==================== ============ ============ ===========
Insertion delay      693.5 ps     504.7 ps     595 ps
Skew                 44.1 ps      38.3 ps      100 ps
Port registers       27.3 ps      22.7 ps      47 ps
==================== ============ ============ ===========

Its flat timing reads -55.5 ps of setup at the slow corner and -15.4 ps of
hold at the fast one (8.1 ns in all), worse than the top's own timing on the
slices' views. The merged GDS holds the eight slices at their places, the
south row mirrored inside the die.

Not checked: DRC and LVS of the merged GDS, the whole sign-off run, the
equivalence of the routed netlist, the scan flush on it, static drop with
the slices' current, and the flat timing on the top's extracted parasitics.
