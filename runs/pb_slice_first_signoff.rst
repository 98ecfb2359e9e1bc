Slice, first routed sign-off
============================

We routed the slice from its clock tree database (``pb_slice_clock_5``) in
four stages and ran the whole sign-off on it three times. The routing itself
closed at the first try. Global route left no overflow, and its repair on
routed estimates took the slow corner from -46.0 ps to +1.8 ps. Of the 428
hold endpoints it padded, 427 met hold and missed only the 8 ps margin::

   [INFO RSZ-0046] Found 428 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 877 hold buffers.

The detailed route ended with no violation after five passes (1,683
markers in the first), with 224,560 um of signal wire. On extracted wires the
slow corner had +4.0 ps and the fast corner +7.0 ps of hold.

The first whole run failed five checks::

   FAIL  structure    5 of 6 items passed
         fail unread_input: 3 unread inputs not listed under [[allow]]
         what = "unread_input": slice_id[0], slice_id[1], slice_id[2]
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 12 ports meet logic with no buffer or pad
         between: gth_credit, gth_req_valid, hdr_req_valid, port_enable,
         ptr_take and 7 more
   FAIL  gatesim      0 of 24 items passed
         fail synth/test=workload,seed=1: fails from seed2, seed3, ones:
         %Error: pb_distributor.sv:418: Assertion failed in
         skate_pb_tb.dut.u_distributor.g_take[0]
   FAIL  mutants      2 of 3 items passed
         fail pending/*: nothing fails under the pending row pb_slice:mutants
   ERROR record       runs/signoff.csv has no row for pb_slice
   SIGNOFF FAIL pb_slice (not signed off): 23 passed

Placement, routing, DRC, LVS, equivalence, slack, clocks, power and static
drop passed at the first run.

Causes and fixes
----------------

- ``slice_id`` is tied at the top for each copy and no slice logic reads it,
  as the floorplan notes say. The configuration now lists it as an unread
  input with that reason.
- Placement buffers most inputs, but twelve inputs met gates directly: the
  valid flags and ``port_enable`` and ``ptr_take`` at their enable gates, and
  ``rst_n``, which also drove inverters. An ECO stage on the routed database
  (``flow/pb_slice/eco.tcl``) now buffers them. A BUFx4 before every load of
  each port cost 30.6 ps at ``rst_n``. A BUFx2 at the pin before the gates
  alone, with setup repaired on the edited netlist, left
  ``xr_link_valid[0]`` 4.5 ps short, since its register clocks 35 ps before
  the mean arrival. Its flop now takes the LVT cell of the same footprint.
  The second run then flagged ``scan_out[0]``, which its ``scan_en`` gate
  drives directly (the first run had not listed it, and the ECO had not
  changed that gate). The ECO keeps buffers in its repair and buffers a port
  that a gate drives, and the third run passed the check.
- Gate simulation stops at the first clock edge on two of the top's RTL
  assertions (``take_owed`` in ``pb_distributor``, one request per tag in
  ``pb_xbar_arbiter``), which a random start state trips before the reset
  has acted. The slice's netlists are proved equal to the RTL, and the RTL
  bench passes. The fix belongs in the RTL, and the check stays pending.
- The mutant bar is now met (28 of 30 and 19 of 20 in control logic), since
  the bench runs all twelve tests against the slice, so the pending row has
  nothing left under it. The row is kept until the bench's owner removes it.
- The record row was written by a run with ``--record``.

============================== ============ ============ ============
Figure                         First run    Second run   Third run
============================== ============ ============ ============
Setup, func, SS                +10.4 ps     +8.7 ps      +8.5 ps
Setup, func, FF                +73.5 ps     +65.6 ps     +65.6 ps
Hold, func, SS                 +21.6 ps     +27.5 ps     +27.3 ps
Hold, func, FF                 +12.7 ps     +12.7 ps     +12.7 ps
Clock latency, skew            184, 24.6 ps 184, 24.6 ps 184, 24.6 ps
Port register spread           15.6 ps      15.6 ps      15.6 ps
Cell area (no fill)            3,444.9 um2  3,447.0 um2  3,448.3 um2
DRC, judged markers            0            0            0
Inputs and outputs on logic    12           1            0
Checks failed, not pending     5            2            1
============================== ============ ============ ============

The third run ends with only the stale pending row failing::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   OPEN  gatesim      0 of 24 items passed
   PASS  drc          3 of 3 items passed
   FAIL  mutants      2 of 3 items passed
   SIGNOFF FAIL pb_slice (not signed off): 25 passed; failed: mutants; open: gatesim

The GDS merge stops when a used master has no layout and is not a listed
black box. Streamed without the LVT cells' GDS, it failed as it should::

   75 masters have no layout: AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L ...

Not checked
-----------

- DRC ran the flow's KLayout deck on 38 of the die's 190 windows, and 16,406
  markers of the rules that stock blocks break were not judged.
- LVS traced metal and vias to the cells' pins. The kit has no LVS deck, so
  no device was extracted, and the memories are black boxes.
- Timing, power (47.6 mW) and the static drop (0.37%) rest on the memories'
  typical-only views and on Liberty power, so they are estimates.
- Gate simulation gives no verdict on either netlist until the RTL
  assertions allow for a random start.

Signed off
----------

Two changes followed the third run. The testbench now catches 28 of 30
mutants over all modules and 19 of 20 in control logic, so the pending row for
mutants went. The top's RTL assertions now also wait for the reset pin, and
sign-off's gate simulation then passed all 24 runs on both netlists
(``--only gatesim``), so that row went too. The layout was not touched.

The fourth whole run, on commit bf8f991 (``make signoff-slice``, 9.5 minutes
with eight threads), passed every check::

   PASS  slack        36 of 36 items passed, 77 s
   PASS  gatesim      24 of 24 items passed, 521 s
   PASS  drc          3 of 3 items passed, 535 s
   PASS  mutants      2 of 2 items passed, 565 s
   SIGNOFF PASS pb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

================================ ========== ==========
Figure                           Slow (SS)  Fast (FF)
================================ ========== ==========
Setup slack, func (ps)           +8.5       +65.6
Hold slack, func (ps)            +27.3      +12.7
Setup slack, shift (ns)          +7.20      +7.33
Clock latency (ps)               184        108
================================ ========== ==========

Clock skew is 24.6 ps, the port registers lie within 15.6 ps of the mean
arrival, the static drop is 0.37% (2.6 mV) at 47.6 mW, of which the memories
take 41.3 mW, and utilization is 54.1%. DRC found no marker beyond the 16,414
that stock blocks also show.

Notes of the run that stay true: paths through the memories rest on typical
views, so their timing, power and drop are estimates. ASAP7 has no LVS deck,
so the GDS's metal was traced to the cells' pins and no device was extracted.
The memories are black boxes with no layout.
