Slice, first early sign-off run
===============================

The first early sign-off run of the slice, on the placed DEF of the RTL of
"Let the walker reserve return slots that the head passes in the same
cycle", failed two groups::

   PASS  placement    2 of 2 items passed
   FAIL  exceptions   2 of 3 items passed
         fail paths: 2 of 4 exceptions match no path in any mode:
         set_false_path at constraints/pb_slice.func.sdc:72, set_false_path at
         constraints/pb_slice.shift.sdc:41
   PASS  constrained  19 of 19 items passed
   FAIL  sdc          12 of 20 items passed

The false paths from ``slice_id`` match nothing, because no logic in the
slice reads that port. We removed them, and the port keeps its plain budget.
The exceptions group then passed (3 of 3).

The sdc group fails on every port because the slice's configuration has no
port entries yet, so no budget, driver or load is held to a limit (``no
[[timing.port]] gives input_ns``). The entries that the floorplan notes'
budgets call for were checked in a scratch copy of the configuration outside
the project: with them the early run passed all five groups it runs (SIGNOFF
PARTIAL). The shift entry of the spine and link inputs needs a minimum of
0.3% of the period, as these keep the 30 ps minimum in shift.

======================= ============ ============ ===========
Figure                  Before       After        With ports
======================= ============ ============ ===========
exceptions              2 of 3       3 of 3       3 of 3
sdc                     12 of 20     12 of 20     20 of 20
======================= ============ ============ ===========

The placement behind it had +39.6 ps of setup slack at the slow corner, and
its clock tree +6.4 ps, -1.1 ps of hold at the slow corner and +0.5 ps at the
fast one.
