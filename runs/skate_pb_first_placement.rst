Top, first floorplan and placement
==================================

The first top placements ran on the full RTL with the slices as macros (their
abstract and slow-corner view), on the outline of the floorplan notes (Top
floorplan). Every figure is at the slow corner with 5% derates, 28 ps of setup
uncertainty, ideal clocks and placement-estimated wires. The slices' memories
have typical views only, so paths through the slices are estimates.

Synthesis of the top gave 41,846 cells on the first RTL and 36,424 on the RTL
of "Select the pointer takes and the next head fields by precomputed cases".
The plan expected 17,000. Most of the difference is the return multiplexers
(12,300 AO32 and AO332 cells) and the port and lane registers.

::

   cells 36424
   registers 8927
   area 77019.440
   worst slack -89.1527

Zones
-----

With the slices fixed and nothing else steered, the placer pulled the ingress
and the distributor to the middle of the spine, where the write bus fans out to
all eight slices. On the RTL that gates the skid and the pointer queues this
left the ingress registers 340 um from their pins (``in_valid`` to
``u_ingress.head_short`` at -96.5 ps) and gave -117.8 ps.

We fenced the ingress, distributor, AHB slave, configuration crossing and
reset synchronizers into the west zone and the descriptor queue into the east
zone. The first try kept the fences through repair and got worse, -177.6 ps.
Repair had put a buffer of a wire out of the west zone into the zone's group,
and legalization pulled it 221 um back into the zone::

   rebuffer28795/Y (BUFx2_ASAP7_75t_R)   x 199.7 um
   rebuffer933/Y (BUFx4_ASAP7_75t_R)     x  36.2 um    230.56   696.14
   _48365_/Y (NOR2x1_ASAP7_75t_R)        x 314.3 um    341.02  1037.17
   slack (VIOLATED)                                             -177.60

The fences are now removed after global placement. The worst path then ran
from slice 5's pointer supply to the double-free counter in the west zone
(434 um and 13 levels, -66.9 ps), so the counters were left out of the fence.

Arbiters
--------

The slice's view behind its own clock tree moved the worst paths into the
slices' grant loop: ``xg_ready`` of slice s through the arbiter of slice s
into ``xg_*`` of slice s, up to -78 ps at the end slices, whose arbiters sat
about 200 um toward the middle. A fence for each arbiter covering the spine's
half beside its slice failed badly (-1,880 ps). The placer keeps every other
cell out of a fence, and the eight halves with the zones covered the whole
spine, so the rest of the top was packed into 4,529 um2 at 91%. A box of
60 x 12 um facing each slice's grant pins cleared every grant path.

=============================== ========== ========== ========== ==========
Placement                        WNS (ps)   TNS (ps)   Hold (ps)  Worst
=============================== ========== ========== ========== ==========
First RTL, no zones              -25.1      -319.7     36.1       desc_ready
Gated RTL, no zones              -117.8     -4,270.9   37.2       distributor
Zones through repair             -177.6     -1,284.1   39.2       write bus
Zones dropped before repair      -66.9      -1,279.1   20.9       counters
Counters free                    -45.7      -1,117.1   20.7       distributor
Slice view behind its tree       -121.8     -6,256.7   21.0       scan_in
Arbiter boxes                    -115.5     -2,912.1   19.0       distributor
=============================== ========== ========== ========== ==========

Scan inputs
-----------

With the arbiters in place, the worst paths were of two kinds.

============================================ ======= ====== ======== ===========
Path                                         Slack   Levels Distance Cause
============================================ ======= ====== ======== ===========
``u_ingress.beat_cluster``, ``head_sop`` to  -115.5  23-27  7-82 um  logic depth
``u_distributor.current_index``,
``bus_link``, ``queue_count``, ``free_count``
``u_distributor.half_sum_q`` to ``sum_ok``   -64.3   15     5 um     logic depth
``scan_in[k]`` to ``scan_in`` of slices 2,   -86.0   0      up to    wire
3, 6 and 7                                                  665 um
============================================ ======= ====== ======== ===========

The scan input paths carry the functional mode's quarter-period budget
(236 ps) across the die into the slices. Their repeaters already ran at
0.83 ps/um (22 BUFx6f and BUFx12f at 36 um), against 0.75 ps/um needed. The
paths are false in that mode, because scan_en is 0 and the first flop of each
slice chain ignores its scan input, but the slice's timing view keeps the
check. The functional constraints now cut the setup check from the scan ports
to the slices' scan inputs, with that reason, and keep the hold check.

Repair then closed the distributor paths as well. It had spent its passes on
the scan input paths, which no sizing could mend, and stopped there. Taken
alone, the distributor paths came out at +32 ps.

Static drop
-----------

The placed top's own cells (47 mW at the default activity), fed along the M7
straps, first dropped 20 mV (3.2%) on VDD, in the rows beside the slices'
spine edges where the repair buffers crowd and the nearest M6 strap of the
net was up to 10 um away. Halving the M5 pitch gave 2.1%. Starting the M6
pairs 2.2 um inside each spine edge gave 1.46% on VDD and 1.55% on VSS,
inside the top's 2%. The slices' current is not counted.

=============================== ========== ========== ========== ==========
Placement                        WNS (ps)   TNS (ps)   Hold (ps)  VDD drop
=============================== ========== ========== ========== ==========
Arbiter boxes                    -115.5     -2,912.1   19.0
M5 at 5.4 um                     -131.2     -3,144.5   20.6       1.97%
Scan inputs cut in setup         32.3       0          18.4       2.14%
M6 pairs at the spine edges      46.8       0          16.3       1.46%
=============================== ========== ========== ========== ==========

Global route trials
-------------------

Global routes of three placements, with all layers derated by 30% and no
repair on the routed wires, show what the later stages inherit.

=============================== ========== ========== ============ ========
Placement                        WNS (ps)   TNS (ns)   Edges over   M4, M6
=============================== ========== ========== ============ ========
First RTL, no zones              -208.9     -87.9      510          37%, 37%
Arbiter boxes                    -142.2     -34.7      1,198        41%, 40%
M6 pairs at the spine edges      -116.1     -11.3      1,858        41%, 41%
=============================== ========== ========== ============ ========

No edge is over by more than three tracks. The worst routed paths are the
single-cycle hops across the spine that placement estimates too kindly: the
read-out lane of slice 3 into the return register of port 0 (310 um,
-116 ps), the far write-bus stage into slice 3 (383 um, -114 ps) and chunk
requests from slice 0 into the arbiter of slice 3 (632 um). They need repair
on routed wires and the long nets on M6 and M7.

A trial that also boxed the write bus's near and far stages over the channels
between their column pairs made it worse (-49 ps placed, -18.5 ns routed,
3,007 edges over), because the stages then sat 362 um apart, and was dropped.

Latest RTL and early sign-off
-----------------------------

On the RTL of "Choose the next slice for a head and for a tail side by side"
(32,210 cells at synthesis) and with the routing layers set in every stage,
the placed top has +28.5 ps of setup slack, no failing endpoint, +19.6 ps of
hold with ideal clocks, and drops 0.86% on VDD and 1.74% on VSS.

The early sign-off run with the project's configuration stopped at its first
timing step, because the configuration names typical and fast views of the
slice that no step writes yet::

   ERROR sdc          0 of 1 items passed, 0 s
           error run: corner TT: there is no file build/pb_slice/pb_slice_typical.lib

A trial copy of the configuration outside the project, with the slice's slow
view in all three corners, passed lock, placement, constrained (19 items) and
exceptions (17 exceptions, each with its reason and a matching path). It
failed only the derate item of sdc, because with one view the slices counted
as typical-only and would need 10%::

   PASS  exceptions   3 of 3 items passed, 183 s
   PASS  constrained  19 of 19 items passed, 184 s
           note: 16 scan pins have no driver yet, which only an early run allows
           note: timed by set_max_delay alone, with no port budget: hresetn, rst_n
   FAIL  sdc          19 of 21 items passed, 188 s
           fail derate/func: u_slice0, u_slice1, u_slice2 and 5 more: derated 5%,
           with a typical view only (at least 10% each way)

The 16 scan pins are ``scan_out[0]`` to ``scan_out[15]``. The slice's view has
no arc to its scan outputs, so a whole run would find them unconstrained.

Not checked: the clock tree, hold at the fast corner, static drop under a real
workload and with the slices' current, routing, and the early sign-off run,
whose configuration does not exist yet. The global route above was on the
placement with the arbiter boxes, before the scan inputs were cut.
