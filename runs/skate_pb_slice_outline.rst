Top on the final slice outline
==============================

The slice grew from 176.5 to 182.9 um wide once its outline was derived from
the synthesis at RETURN_DEPTH 15. We rebuilt the top's floorplan, grid, scan
swap and placement from that abstract and the slice's new slow-corner view,
with no change to the top's scripts. The die is now 844.1 x 297.5 um (2.84:1),
the channels 5.9 to 6.3 um and the spine 90.2 um.

============================ ============= =============
Figure                       Before        After
============================ ============= =============
Slice width (um)             176.5         182.9
Die width (um)               817.8         844.1
Setup WNS, slow corner (ps)  +28.5         +34.1
TNS (ps)                     0             0
Hold, ideal clocks (ps)      +19.6         +20.7
Utilization of the core      \             61.9%
============================ ============= =============

The floorplan check passes on the placed top (slices, channels, spine, strips,
pins, east strip, chains 16 to 18, layers). The early sign-off run on the
placed DEF passes all five groups it runs::

   PASS  constrained  19 of 19 items passed, 227 s
           note: 16 scan pins have no driver yet, which only an early run allows: scan_out[0], scan_out[10], scan_out[11] and 13 more
           note: timed by set_max_delay alone, with no port budget: hresetn, rst_n
   PASS  sdc          21 of 21 items passed, 233 s
   SIGNOFF PARTIAL skate_pb (not signed off): 5 passed

Open: the slice's timing view has no arc to its scan outputs, so a whole run
will find ``scan_out[0]`` to ``scan_out[15]`` of the top unconstrained. The
clock tree, routing and static drop with the slices' current were not run.
