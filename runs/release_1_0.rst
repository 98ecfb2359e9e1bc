Release 1.0, whole sign-off from a fresh clone
==============================================

We cloned the repository into an empty folder with an empty build folder
(commit 47644fc, later brought to e68db05 by a pull and the views commit
below) and ran the release steps as a new user would, with an empty HOME and
only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set:

=================================== ============ ==========================
Step                                Time         Result
=================================== ============ ==========================
``make handoff REVISION=revb``      436 s        every layout built and
                                                 handed off, exit 0
``make views-commit REVISION=revb`` about 60 s   commit e68db05 (the three
                                                 levels' abstracts and pin
                                                 orders)
``make signoff RECORD=1``, slice    11.3 min     SIGNOFF PASS pb_slice
``make signoff RECORD=1``, top      65.7 min     SIGNOFF PASS skate_pb
``make signoff RECORD=1``, revb     64.1 min     SIGNOFF PASS skate_pb_revb
whole ``make signoff RECORD=1``     8,470 s      exit 0
=================================== ============ ==========================

The layouts of the clone are byte for byte those of the working build (the
final DEF of the slice and of the top compared equal), so the figures of the
closure runs and of these runs describe the same layouts.

The lock check had nothing to compare in the clone, which has no copy of the
locked limits beside it; in the working tree ``--only lock,design`` passed
both (folder ``t_design``).

Slice
-----

::

   SIGNOFF PASS pb_slice: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   PASS  slack        36 of 36 items passed, 98 s
   PASS  clocks       10 of 10 items passed, 504 s
   PASS  drc          3 of 3 items passed, 602 s
   PASS  ir           2 of 2 items passed, 653 s
   PASS  gatesim      24 of 24 items passed, 631 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared

Worst paths (sign-off's timing reports)::

   func  SS setup  xr_link_valid[0] -> u_gather.u_walker.link_valid_q[0]         +16.5 ps
   func  FF hold   u_header.ready_q -> u_arbiter.last[0]                         +12.8 ps
   shift SS setup  u_header.hdr_rsp_data[508] -> scan_out[1]                   +7205.1 ps
   shift FF hold   u_header.ready_q -> u_arbiter.last[0]                         +12.8 ps

Top, first revision
-------------------

::

   SIGNOFF PASS skate_pb: 29 passed; not applicable: lock, frozen, antenna, faults, record
   PASS  slack        36 of 36 items passed, 569 s
   PASS  clocks       16 of 16 items passed, 1188 s
   PASS  gatesim      24 of 24 items passed, 1315 s
   PASS  ir           2 of 2 items passed, 1477 s
   PASS  drc          3 of 3 items passed, 3937 s
           note: the deck ran on 510 of the die's 2550 windows; --seed draws others

Worst paths::

   func  SS setup  in_cluster[1] -> u_ingress.beat_cluster[1]                    +15.9 ps
   func  FF hold   in_valid -> u_ingress.head_eop                                 +2.6 ps
   shift SS setup  u_config_sync.snapshot_bus[76] -> snap_frame_errors[4] (hclk) +642.4 ps
   shift FF hold   in_valid -> u_ingress.head_eop                                 +2.6 ps

DRC with other seeds (``--only drc --seed N``, own output folders), each on
510 more windows of the same final GDS:

================ ========== ============ ==================================
Run              Windows    Verdict      Markers judged
================ ========== ============ ==================================
whole run        510        PASS         0
seed 2           510        PASS         0
seed 3           510        PASS         0
================ ========== ============ ==================================

Each run notes 208,000 to 220,000 markers in 15 rules that the kit's stock blocks break
too, which sign-off does not judge.

Flat figures
------------

``make check-clock`` in the clone, on both levels' sign-off netlists and
extracted parasitics (its output names them):

==================== ============ ============ =========== ===========
Figure               Slow         Fast         Aim         Limit
==================== ============ ============ =========== ===========
Insertion delay      544.8 ps     434.7 ps     560 ps      595 ps
Skew                 30.4 ps      27.7 ps                  100 ps
Port registers       10.4 ps      12.2 ps                  47 ps
Setup, func          +18.0 ps     +184.3 ps                0
Hold, func           +24.8 ps     -1.1 ps                  0
==================== ============ ============ =========== ===========

The flat fast hold misses by 1.1 ps and 0.5 ps on two cluster outputs
(``c5_hdr_rsp_data[305]``, ``c1_hdr_rsp_data[305]``), each a slice register
through the slice's and the top's port buffers. Sign-off, which times the
slices by their views, passes hold there with +2.6 ps worst; read flat, hold
inside a slice comes out a few picoseconds worse. It stays open.

Top, second revision
--------------------

::

   SIGNOFF PASS skate_pb_revb: 30 passed; not applicable: lock, antenna, faults, record
   PASS  frozen       (0 changes of pin shapes and pin order; the 31 descriptor pins excepted)
   PASS  rebuilt      (abstract and pin orders equal the hand-off)
   PASS  slack        setup +6.6 ps SS, hold +6.4 ps FF
   PASS  clocks       mean arrival 479.9 ps, skew 25.2 ps, port registers 11.1 ps
   PASS  ir           1.10% (7.7 mV at u_slice6 and u_slice7)
   PASS  drc          3 of 3 items passed, 3829 s (486 of 2430 windows)

Worst paths::

   func  SS setup  in_bytes[5] -> u_ingress.head_in_range                  +6.6 ps
   func  FF hold   u_write_bus.wr_data_far[338] -> wr_data_far[325]        +6.4 ps
   shift SS setup  u_config_sync.config_bus[13] -> cfg_tail_threshold[1] +629.0 ps (hclk)
   shift FF hold   u_write_bus.wr_data_far[338] -> wr_data_far[325]        +6.4 ps

DRC with seed 2 (``--only drc --seed 2``) passed on 486 more windows. A third
seed was not run, for lack of time before the release landed.

Flat figures (``make check-clock REVISION=revb`` in the clone, sign-off
netlists and parasitics): insertion delay 542.0 ps slow and 432.9 ps fast,
skew 30.0 and 28.0 ps, port registers within 9.9 and 11.1 ps, flat setup
+10.4 ps and hold +6.4 ps; all pass. The die is 238,604 um2 (801.922 x
297.54 um), and the narrower east zone cost 9 ps of setup against the first
revision (+15.9 ps), on an ingress input path in the west zone that the
placer spread differently.

Release bars
------------

``signoff run signoff/pb_slice.toml --release`` in the clone gave::

   PASS  record       23 of 23 items passed
   SIGNOFF PASS pb_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The release runs of the two top revisions were not made: each is a whole
run of about an hour, and they did not fit before the release landed.

RTL after the runs
------------------

The runs read commit e68db05, whose assertions wait for one reset edge. Commit
994fca1 then made them wait for three, since the four-state simulator found a
one-edge reset pulse from random start state (run record of the top's gate
simulation). The netlists of both levels are byte-identical, and gate
simulation (24 of 24 at each level), bench, coverage and mutants passed on it
in --only runs, but no whole run was made on it.
