Release 1.0.1, flat fast hold and the whole sign-off
====================================================

Release 1.0 passed every sign-off run, but the project's own flat timing
check (``make check-clock`` on the sign-off netlists and parasitics) missed
fast hold on the first revision:

::

   FAIL func fast hold: worst slack -1.12 ps, total negative -1.642 ps

The misses were the cluster outputs ``c5_hdr_rsp_data[305]`` (-1.12 ps) and
``c1_hdr_rsp_data[305]`` (-0.52 ps). Sign-off, which times the slices by
their views, read +41.6 ps and +42.2 ps on the same two outputs. This record
traces the difference, the fix in the top's ECO, and the whole sign-off of
release 1.0.1.

Flat against view-based reading
-------------------------------

Both readings use the release 1.0 sign-off netlists and extracted parasitics
(the fast corner, FF, with one corner loaded). The flat one reads the
slices as netlists with their own parasitics, in the router's timer
(``scripts/flat_timing.tcl``); sign-off reads them by their fast views. The
path is the slice 5 register ``u_header.hdr_rsp_data[305]`` to the output
``c5_hdr_rsp_data[305]``.

=============================================== ============== ============== ==========
Term (ps)                                       Flat           Sign-off       Flat less
                                                                              sign-off
=============================================== ============== ============== ==========
Launch clock, ``clk`` to the slice's clock pin  241.7          242.2          -0.5
Inside the slice: tree (90.7), clock to output  138.7          128.8          +9.9
(37.9) and output inverter (10.0); in the
view, one arc
Port buffer ``output41277`` and wire            20.9           20.6           +0.3
Data arrival                                    401.3          391.6          +9.7
Reference register's clock arrival, as timed    422.2 (late)   342.0 (early)  +80.2
Clock reconvergence credit                      -27.8          0.0            -27.8
Uncertainty                                     8.0            8.0            0.0
Required time                                   402.4          350.0          +52.4
Slack                                           -1.1           +41.6          -42.7
=============================================== ============== ============== ==========

The reference register is ``u_slice2/u_header.hdr_rsp_data[348]`` in the
flat reading and ``u_xbar.g_arbiter[1].u_arbiter.g_request[4].held_slot[0]``
in sign-off's.

- The launch clock and the port path agree within 0.5 ps: the same top
  netlist and parasitics serve both.
- The view's arc is 9.9 ps shorter than the slice read flat. Its table
  gives 135.6 ps at this slew and load, and the top's own early derate of
  0.95 applies to the slice's instance as to every cell, so the arc reaches
  the path as 128.8 ps. The view was written with the slice's derates
  already in its arcs (Integration notes, Timing views), so the top derates
  it a second time: 6.8 ps of the 9.9 ps, the rest being the view's table
  against the slice's own clock slews. This makes sign-off's reading more
  pessimistic for hold, by the same amount for setup at the slow corner, and
  is not the cause of the flat miss. It stays as it is and is listed under
  open items.
- Parasitics are the same files in both readings; inside the slice the flat
  reading uses the slice's sign-off SPEF, and the view carries that SPEF's
  delays.
- The difference lies in the reference. The port budgets count from the
  register nearest the mean clock arrival (``at_mean_arrival``). Read flat,
  the candidates include the slices' 42,000 registers, and the register
  picked lies in slice 2, on the east side of the trunk's split. The
  router's timer then times the output's hold against that register's late
  arrival, and credits only the clock path it shares with the launching
  register in slice 5: the trunk up to ``clock_trunk_2``, ahead of the
  west/east split (27.8 ps). Sign-off's timer takes the reference register's
  early arrival, so the two readings differ by the reference register's
  early-to-late spread less the credit.

The credit depends on where the reference register stands against the
launching slice. On the release 1.0 layouts, flat less sign-off per output
ranged from -45.2 ps (slices 0, 1, 4 and 5, west of the split, against a
reference in slice 2) to +36.1 ps (slice 2 itself), per slice:

====== =================== ===================== ==========================
Slice  Flat, worst output  Sign-off, worst       Sign-off less flat, per
       (ps)                output (ps)           output (ps)
====== =================== ===================== ==========================
c0     +10.6               +54.6                 8.5 to 44.8
c1     -0.5                +42.2                 8.5 to 45.1
c2     +88.2               +84.0                 -36.1 to 1.9
c3     +64.1               +82.2                 -10.4 to 26.2
c4     +10.2               +54.7                 8.5 to 44.8
c5     -1.1                +41.6                 8.6 to 45.2
c6     +80.3               +84.2                 -26.0 to 11.0
c7     +64.7               +82.0                 -10.6 to 26.2
====== =================== ===================== ==========================

The second revision's flat reading passed (+19.5 ps at least on the
outputs, +6.4 ps in all), with sign-off less flat up to 43.4 ps. The
cluster inputs read +27.7 ps or more flat on both revisions, and are not at
risk.

As a cross-check, the same flat netlists and parasitics read by OpenSTA
(sta 3.1.0), which times a reference pin as sign-off does, gave a worst fast
hold of +3.0 ps, on the ingress path that also binds sign-off, and no
cluster output below it: that timer takes the reference register's early
arrival read flat too. The project's flat check keeps the router's timer, the
stricter of the two readings here, and the design is made to meet it.

Fix
---

The slice's output stage, its view and the top's port path are as
intended, so the fix is at the top, in the scripted ECO stage of both
revisions (``flow/skate_pb/eco.tcl``, ``flow/skate_pb/port_reference.tcl``).
Since the flat reference may be any register near the mean, in any slice,
the least credit an output can get is the trunk ahead of the west/east
split. The ECO therefore finds, on each side of the split, the top register
nearest the mean clock arrival at the fast corner, times each slice's
cluster outputs for hold against the register of the other side, and
repairs hold there with its usual margin of 4 ps. The constraints are then
restored, so the rest of the ECO and every later stage time the budgets as
the constraints give them. No target, constraint or limit changed.

================================ =============================== ===============================
ECO figure                       First revision                  Second revision
================================ =============================== ===============================
Reference east of the split      ``u_desc.delay_desc[2][19]``,   ``u_xbar.g_arbiter[3]...``
                                 0.0 ps from the mean 366.5 ps   ``held_index[5]``, 0.0 ps from
                                                                 the mean 366.0 ps
Reference west of the split      ``u_write_bus.``                ``u_distributor.bus_link[9]``,
                                 ``wr_data_far[259]``, 0.0 ps    0.2 ps from 366.0 ps
                                 from 366.5 ps
Cluster outputs below 4 ps       752 (slices 1 and 5)            878 (slices 3 and 7)
Worst before, this reading       -7.5 ps                         -7.7 ps
Hold buffers inserted            793                             912
Worst after, this reading        +4.0 ps                         +4.2 ps
Detailed route after the ECO     0 violations                    0 violations
================================ =============================== ===============================

The ECO's reading is about 6 ps below the flat one on these outputs, since
its own extraction reads the top's clock trunk about 12 ps faster than
sign-off's.

Before and after
----------------

Flat fast hold from ``scripts/flat_timing.tcl`` and ``scripts/clock_figures.py``
(the steps of ``make check-clock``), on the sign-off netlists and parasitics
of release 1.0 (before) and of ``signoff run --only timing`` on the ECO's
layouts (after, folders ``pre_skate_pb`` and ``pre_skate_pb_revb``):

=========================== ============ ============ ============ ============
Flat fast hold (ps)         First,       First,       Second,      Second,
                            before       after        before       after
=========================== ============ ============ ============ ============
Worst, every endpoint       -1.12        +1.99        +6.43        +6.43
Cluster outputs, worst      -1.12 (c5)   +10.23 (c4)  +19.54 (c3)  +32.13 (c3)
Cluster outputs, c1 / c5    -0.52 /      +10.84 /     +40.57 /     +40.85 /
                            -1.12        +11.43       +42.86       +43.14
Cluster inputs, worst       +29.41 (c1)  +29.43 (c1)  +27.67 (c7)  +27.95 (c7)
Verdict                     FAIL         PASS         PASS         PASS
=========================== ============ ============ ============ ============

The worst flat endpoint after the fix is the ingress register
``u_ingress.head_eop`` from ``in_valid`` (+1.99 ps), the path that also
binds sign-off (+2.97 ps in the same ``--only timing`` run, +2.6 ps in
release 1.0).

The checks
----------

``scripts/flat_timing.tcl`` now writes the worst hold at each slice's
cluster outputs and from its cluster inputs in the functional mode, and
``scripts/clock_figures.py`` fails any of the 16 below 0 ps, or a report that
lacks any of them. On the release 1.0 netlists it failed slices 1 and 5 as
above; on the release 1.0 reports, which lack the lines, it failed with "0 of
16 lines".

``make signoff`` now runs ``make -k checks`` for both revisions after the
three sign-off runs, runs every step even after a failing one, names each
failing step at the end and exits non-zero. In a scratch copy whose flat
check wanted 10 ps of hold (the sign-off command replaced by ``true``, so
that only the checks judged), it ended with::

   FAIL func fast hold: worst slack 4.02 ps, total negative 0.0 ps
   ...
   FAIL func fast hold: worst slack 6.875 ps, total negative 0.0 ps
   make signoff: FAIL in checks checks:revb

and exit status 2, in 7.0 minutes.

Whole sign-off with the release bars
------------------------------------

A fresh clone of commit bed8469 was placed beside the locked limits, the
way the working checkout stands, with an empty build folder, and ran
``make signoff RELEASE=1``. Sign-off refuses ``--record`` together with
``--release`` ("CI and releases compare figures with the record; write it in
a run of your own", seen on the first attempt, which was stopped), so
``make signoff`` now refuses ``RECORD=1`` with ``RELEASE=1``, and the release
run compared its figures with the record of release 1.0 in
``runs/signoff.csv``: every level's ``record`` check passed (23 of 23 items
for the slice, 24 of 24 for each top), so that file keeps the release 1.0
figures, all within 2% of these.

====================================== ============ ======================================
Step                                   Time         Result
====================================== ============ ======================================
``make signoff RELEASE=1``, whole      11,752 s     PASS for every sign-off run and
(slice, top, second revision, own                   own check, exit 0
checks of both revisions)
Top DRC ``--seed 2``                   11,535 s     PASS, 510 more windows
Top DRC ``--seed 3``                   11,182 s     PASS, 510 more windows
Second revision DRC ``--seed 2``       10,909 s     PASS, 486 more windows
Second revision DRC ``--seed 3``       10,934 s     PASS, 486 more windows
====================================== ============ ======================================

The DRC seeds ran in the working build, four at a time beside the release
run, each with its own output folder. Its layouts are those of the clone:
the final DEF of the slice and of both tops compared equal, and the merged
GDS differ only in their time stamps (864 bytes in 213 MB, same size). No
DRC run reported a judged marker.

Verdicts::

   SIGNOFF PASS pb_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS skate_pb: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS skate_pb_revb: 32 passed; not applicable: antenna, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   PASS  drc          3 of 3 items passed, 4534 s        (skate_pb, 510 windows)
   PASS  drc          3 of 3 items passed, 4850 s        (skate_pb_revb, 486 windows)
   PASS  frozen       3 of 3 items passed, 336 s         (skate_pb_revb)
   scan flush pb_slice: PASS        scan flush skate_pb: PASS     (each revision)
   reset from X pb_slice: PASS      reset from X skate_pb: PASS   (each revision)
   clock figures skate_pb: PASS                                   (each revision)
   cell mix: PASS                                                 (each revision)
   make signoff: PASS (every sign-off run and own check)

Worst paths (sign-off's timing reports)::

   pb_slice       func  SS setup xr_link_valid[0] -> u_gather.u_walker.link_valid_q[0]           +16.5 ps
   pb_slice       func  FF hold  u_header.ready_q -> u_arbiter.last[0] (SI)                      +12.8 ps
   skate_pb       func  SS setup in_cluster[1] -> u_ingress.beat_cluster[1]                      +16.6 ps
   skate_pb       func  FF hold  in_valid -> u_ingress.head_eop                                   +3.0 ps
   skate_pb       shift SS setup u_config_sync.snapshot_bus[76] -> snap_frame_errors[4]         +643.8 ps
   skate_pb_revb  func  SS setup in_bytes[5] -> u_ingress.head_in_range                           +9.5 ps
   skate_pb_revb  func  FF hold  u_write_bus.wr_data_far[338] -> wr_data_far[325] (SI)            +6.4 ps
   skate_pb_revb  shift SS setup u_config_sync.config_bus[13] -> cfg_tail_threshold[1]          +629.0 ps

Own checks, flat, on the run's netlists and parasitics:

=============================== ====================== ======================
Figure                          First revision         Second revision
=============================== ====================== ======================
Insertion delay, slow / fast    544.8 / 434.7 ps       542.0 / 432.9 ps
Skew, slow                      30.4 ps                30.0 ps
Port registers from the mean    10.4 ps SS, 12.2 FF    9.9 ps SS, 11.0 FF
Fast hold, every endpoint       +1.99 ps               +6.43 ps
Fast hold, cluster outputs      +10.23 ps (c4)         +32.13 ps (c3)
SLVT share of the block         1.2%                   1.2%
=============================== ====================== ======================

Other figures of the run: sign-off clock latency 482.8 ps and 479.9 ps,
drop 1.10% on both tops, power 410.8 mW and 410.7 mW, cell area 9,921 um2
and 9,956 um2 (9,862 um2 in release 1.0). The top's hold buffers are now
13,207 (12,414 in release 1.0, the 793 of the cluster outputs added), and
13,093 on the second revision.
