Release 1.2, spare cells in the base layers
===========================================

Release 1.2 puts groups of spare cells into the base layers of the slice and
of both top revisions, so that a fix after the base layers are released can
be made in metal alone, and shows on a trial that the router wires them
without touching the base layers. The RTL, the locked testbench, the
constraints, the locked limits, the derates, the port budgets and the repair
margins are unchanged. The layouts are those of commit 11cf8d7, which no
later commit changed; the recording run started at 0b5a900 and its figures
were committed alone at 1801d55, and the release run ran on a fresh clone
of 1801d55.

Plan
----

The plan is in the floorplan notes (Slice floorplan, Spare cells; Top
floorplan, Spare cells; Second revision, Spare cells). A group is one fixed
row of 15 spares (two NAND2, two NOR2, two INVx2, AOI22, OAI22, AO22 as the
multiplexer, XOR2, BUFx2, BUFx4, the HB2 delay cell, a plain flop and a flop
with asynchronous set and reset) and two tie cells, 7.67 um long. Lines of
groups run down the regions where each level's logic is, at the pitch that
keeps every placed cell within 40 um of a group's centre.

================= ====== ======= =============== =====================
Level             Groups Cells   Share of placed Farthest placed cell
================= ====== ======= =============== =====================
Slice             10     170     1.05%           30.5 um
Top, first        56     952     1.35%           37.8 um
Top, second       56     952     1.35%           37.8 um
================= ====== ======= =============== =====================

Counts and reach are from ``make check-top`` for both revisions (the slice's
check runs there too), on the placed layouts. Its spare self-test failed on
each broken copy exactly as it should (a group removed, an input left
floating, a spare unfixed, a spare flop clocked, a group moved onto a
memory, and at the top onto the trunk's line).

Trial
-----

``make metal-eco`` took a copy of each routed database, wired spares in by
``flow/spares/trial_pb_slice.tcl`` and ``flow/spares/trial_skate_pb.tcl``
and routed only the changed nets. ``make metal-eco-signoff`` then ran
sign-off's frozen check with ``keep = ["base_layers"]`` against the
unchanged layout, and equivalence and timing, each with its own output
folder.

================= ============================================ =================================================
Level             Change                                       Sign-off (--only frozen,equiv,timing)
================= ============================================ =================================================
Slice             ``spare_g03_inv_0`` and ``spare_g03_inv_1``  frozen, equiv, electrical, slack, corners,
                  in series ahead of ``write_data_q[40]``      clocks, constrained, sdc, exceptions passed;
                                                               0 cells added, removed, resized or moved,
                                                               4 nets rerouted, setup +13.9 ps, hold +10.5 ps
Top, first        ``spare_g00_buf_2`` and ``spare_g00_delay``  the same ten checks passed; 0 cells added,
                  in series ahead of ``u_ingress.last_read``   removed, resized or moved, 4 nets rerouted,
                                                               setup +2.8 ps, hold +6.4 ps
================= ============================================ =================================================

Both routes ended with no violation, and the ECO's own check that no cell
was added, removed or moved passed. Two steps failed first and were mended:

- The first slice run stopped at the first rewire (ODB-0370), because the
  spares and their tie nets are dont_touch. The ECO now clears dont_touch on
  the spare and its tie net, rewires, and sets it again.
- The first top change put the two spares ahead of
  ``u_ingress.g_entry[0].data[218]``, an input path that holds 8 ps of fast
  hold. The nearest free group was 20 um away, and the two cells and their
  wire added 137 ps at the slow corner against 79 ps of setup slack (-87.8
  ps in the ECO's own timing). The change was moved to a path with over
  500 ps of setup slack. A real hold fix at the ingress must take a spare
  that lies within a few micrometres of the load, or a delay cell alone.

Fixes
-----

With the spares in place, the first revision's ingress inputs missed setup
in sign-off's ``--only timing`` run by 9.4 ps, and by 5.9 ps after a first
fix, while the flow read +2.6 and +3.8 ps. The cause is the reference
register of the input budgets. The constraints, read with both corners in
one session, took a register whose late arrival was 499.9 ps at the slow
corner, and sign-off, with that corner alone, took
``u_xbar.g_arbiter[0].u_arbiter.g_request[2].held_free``, which arrives at
509.4 ps in the flow's timer (521.3 ps in sign-off's). The ECO's hold
passes, which time setup against the constraints' own reference, also spent
what a setup repair had won (``u_ingress.head_full`` went from -0.97 to
-9.61 ps against the later register).

The top's ECO now repairs the inputs from ``clk`` for setup against the
latest of each side's register nearest the top's mean and the flat check's
pick at the slow corner, and keeps that reference through its hold passes.
Sign-off's ``--only slack`` then passed on both revisions.

One other change was tried and dropped: the spine's lines of groups were
moved off the ingress (the first group of the south line sat among the
ingress control registers), with the west and east zones covered by lines
of their own. The first revision's flow then read -12.4 ps at the slow
corner against +3.8 ps, so the spares' position was not the cause.

The cause of the second revision's 3,426 cluster-output hold buffers against
the first's 1,791 in release 1.1 was traced on the release 1.1 layouts
(hold trace on the clock-tree and routed databases). The trunk, its stages
and the reference registers agree between the revisions within 0.7 ps. On
the narrower outline the placement is denser (65.2% against 62.0%) and the
tree builder's solution below the taps differs (632 buffers and 20.9 mm of
wire against 715 and 23.4 mm), which puts the top registers' mean arrival
4 to 5 ps later against the slice clock pins at the fast corner. Every
cluster output's hold budget shrinks by that much: the outputs of clusters
0 and 4 fall under the clock-tree stage's 8 ps margin (37 and 47 ends
became 441 and 320), and the east clusters lose 6 to 9 ps in the ECO's
reading. This follows from the outline and is not a flaw of the scripts.
The skew bound of the tree (30 ps) might narrow the offset, and was not
tried.

Before and after
----------------

Release 1.1's figures are from its release run at 568b777. The new ones
are from the recording run of the layouts of commit 11cf8d7 (``make signoff
RECORD=1``, below), unless the row names another source.

==================================== ============ ============ ============ ============ ================================
Figure                               First, 1.1   First, 1.2   Second, 1.1  Second, 1.2  Source of the 1.2 figure
==================================== ============ ============ ============ ============ ================================
Spare groups (cells), top            0            56 (952)     0            56 (952)     ``make check-top``
Spare groups (cells), slice          0            10 (170)                               ``make check-top``
Top hold buffers (aim 6,600 or       4,129        2,536        6,037        3,698        ``make hold-trace``
fewer)
Placed cells, top                    67,873       66,875       68,850       67,924       ``scripts/cell_counts.py``
Placed cells, slice                  19,284       20,334                                 ``scripts/cell_counts.py``
Top setup / hold, sign-off           +7.4 / +2.8  +2.8 / +6.4  +3.2 / +4.6  +3.5 / +5.9  sign-off slack
Slice setup / hold, sign-off         +16.5 /      +13.9 /                                sign-off slack
                                     +12.8 ps     +10.5 ps
Top cell area (um2)                  9,054.1      9,496.3      9,130.1      9,145.2      sign-off placement
Slice cell area (um2)                3,266.7      3,351.4                                sign-off placement
Utilization, top                     61.9%        62.1%        65.2%        65.2%        sign-off placement
Utilization, slice                   53.0%        53.5%                                  sign-off placement
Typical power, top with its slices   410.07 mW    410.56 mW    409.43 mW    409.65 mW    sign-off power
Typical power, slice                 47.24 mW     47.27 mW                               sign-off power
Leakage (typical), top's own cells   0.108 mW     0.113 mW     0.105 mW     0.106 mW     sign-off power
Leakage (typical), slice             0.666 mW     0.667 mW                               sign-off power
Routed wirelength, top (um)          2,283,287    2,268,188    2,231,632    2,270,328    sign-off routing
Routed wirelength, slice (um)        225,248      229,055                                sign-off routing
==================================== ============ ============ ============ ============ ================================

The top's power holds its eight slices (their macro power, 377.9 mW in
release 1.1 and 378.2 mW now); the slices' leakage is inside that figure.

The first revision's cell area grew by 442 um2 (4.9%), the second's by
15 um2. The spares add 116 um2 at each top (952 cells with their ties) and
21 um2 in the slice. The rest of the first revision's growth comes from its
clock-tree stage: there the setup repair ended its regular passes at -1.32%
of the period and took a last sizing step that won +0.55% for 6.45% more
area (its log says so; no such step ran there in release 1.1, nor on the
second revision). Cells then moved up in size: 4,053 more BUFx6f and 661
more BUFx12f against 3,568 fewer BUFx2, and 1,261 fewer SDFHx1 flops against
939 more SDFHx2 and 332 more SDFHx4 (final DEFs of the two releases, cell
sizes from the kit's LEFs). On the second revision the spares' area is
nearly offset by 1,344 fewer BUFx2 and 1,733 fewer HB2 delay cells.

Placed cells by kind (``scripts/cell_counts.py`` on the final DEFs):

================================ ======= ======= =======
Cells                            Slice   Top     Second
================================ ======= ======= =======
Synthesized                      14,590  32,064  32,064
Flops                            5,253   8,927   8,927
Clock gates                      28      277     277
Other logic                      9,296   22,891  22,956
Tie cells                        15      28      28
Clock tree buffers and inverters 206     743     710
Hold buffers                     3,411   2,536   3,698
Repair and port buffers          1,955   30,521  30,376
Spare cells and their ties       170     952     952
Placed                           20,334  66,875  67,924
================================ ======= ======= =======

Before the recording run, the slice's whole sign-off run on the new layout
(``signoff run signoff/pb_slice.toml``, own output folder) passed every check
but the record, whose cell area lay 2.6% above release 1.1's recorded
3,266.7 um2. The spares add 20.7 um2 of that, and the slice's hold repair
added 480 buffers more than in release 1.1.

Hold buffers by repair call
---------------------------

``make hold-trace`` on the final layouts of both revisions (trace of the
final layout and of the clock-tree stage with its hold buffers out). On
these layouts the trace first stopped on its own cross-checks: it counted
the repair calls of a stage log by a per-call timing line that the layout
tool leaves out when a setup repair finds nothing, so the second
revision's ECO log showed 6 calls where its script makes 7. The script now
finds the calls by the lines that the stage scripts print around them and
by the repairer's hold-repair openings (RSZ-0046, RSZ-0033), and fails on a
log that lacks one of those lines (seen on a copy of the ECO log with
``cluster outputs before:`` removed). The first revision's clock-tree stage
adds 2,498 hold buffers to its DEF while its log counts 2,491; the 7 it does
not count stand in the table as "not counted in the log", and the note
says that up to 7 buffers of each call may stand under an earlier one.
By their numbered names, the 41 last of that stage are the shift-mode
call's, so the 7 belong to the functional hold call, the one after which
the router took back a setup step (RSZ-9487).

========================================== ============== ===============
Stage and call                             First revision Second revision
========================================== ============== ===============
Clock tree: setup repair                   15             2
Clock tree: hold, functional               2,435          3,031
Clock tree: not counted in the log         7              0
Clock tree: hold, shift                    41             98
Global route: setup repair                 33             92
Global route: hold, functional             2              465
ECO: setup repair                          0              4
ECO: input setup, after the setup repair   3              0
ECO: hold, functional                      0              3
ECO: hold, inputs against the earliest     0              3
reference
All                                        2,536          3,698
========================================== ============== ===============

By end class, the ingress inputs hold most of them (1,914 and 2,227): an
input's hold counts from the reference register's early arrival with no
shared clock credit, against an early-to-late spread of about 87 ps at the
fast corner. The cluster outputs take 29 on the first revision and 686 on
the second, against 1,791 and 3,426 in release 1.1: 462 of the second
revision's come from the global-route stage's hold call, whose estimate
read those ends under its 2 ps margin.

Recording run
-------------

``make signoff RECORD=1`` in the working checkout, started at 0b5a900 (the
layout inputs of 11cf8d7, and the top's sign-off on eleven pinned cores),
on the layouts already built there. Its figures were committed alone as
``runs/signoff.csv`` at 1801d55.

====================================== ============== ======================================
Step                                   Time           Result
====================================== ============== ======================================
``make signoff RECORD=1``, whole       7,242 s        PASS for every sign-off run and own
                                                      check, exit 0
Slice sign-off                         about 630 s    SIGNOFF PASS
First revision sign-off                about 2,970 s  SIGNOFF PASS
Second revision sign-off               about 2,940 s  SIGNOFF PASS
Own checks of both revisions           about 670 s    PASS
====================================== ============== ======================================

The step times are read from the times at which each step wrote its report.

Verdicts::

   SIGNOFF PASS pb_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS skate_pb: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS skate_pb_revb: 31 passed; not applicable: antenna, faults, record
   PASS  drc          3 of 3 items passed, 630 s                (pb_slice)
   PASS  drc          3 of 3 items passed, 2963 s               (skate_pb)
   PASS  drc          3 of 3 items passed, 2927 s               (skate_pb_revb)
   PASS  frozen       3 of 3 items passed, 368 s                (skate_pb_revb)
   PASS  mutants      2 of 2 items passed, 662 s / 805 s / 947 s
   PASS  gatesim      24 of 24 items passed                     (each level)
   make signoff: PASS (every sign-off run and own check)

Worst paths (sign-off's timing reports; shift hold reads the same paths as
functional hold)::

   pb_slice       func  SS setup xr_link_valid[0] -> u_gather.u_walker.link_valid_q[0]          +13.9 ps
   pb_slice       func  FF hold  xr_link[8] -> u_gather.u_walker.link_q[0][8]                    +10.5 ps
   pb_slice       shift SS setup u_header.hdr_rsp_data[241] -> hdr_rsp_data[241]               +7183.3 ps
   skate_pb       func  SS setup in_bytes[5] -> u_ingress.head_in_range                           +2.8 ps
   skate_pb       func  FF hold  u_xbar.g_arbiter[7].u_arbiter.last[0]
                                 -> u_xbar.g_arbiter[7].u_arbiter.g_request[12].held_slot[0]     +6.4 ps
   skate_pb       shift SS setup u_config_sync.snapshot_bus[90] -> u_config_sync.snap_drops[2] +636.5 ps
   skate_pb_revb  func  SS setup desc_ready -> u_desc.count[2]                                    +3.5 ps
   skate_pb_revb  func  FF hold  u_ingress.g_entry[1].data[235] -> u_ingress.g_entry[0].data[224] +5.9 ps
   skate_pb_revb  shift SS setup u_config_sync.config_bus[13] -> u_config_sync.cfg_tail_threshold[1] +617.8 ps

Against release 1.1, the first revision's worst setup path moved from
``in_bytes[6]`` into ``u_ingress.head_bytes[6]`` (+7.4 ps) to
``in_bytes[5]`` into ``u_ingress.head_in_range`` (+2.8 ps), and its worst
hold path from an ingress input (+2.8 ps) to a crossbar arbiter's register
(+6.4 ps). The slice's worst setup path is the same as in release 1.1, 2.6
ps lower; its worst hold path is now a cluster input (``xr_link[8]``,
+10.5 ps), where it was ``u_header.ready_q`` (+12.8 ps).

Own checks, flat, on the run's netlists and parasitics:

=============================== ====================== ======================
Figure                          First revision         Second revision
=============================== ====================== ======================
Insertion delay, slow / fast    533.3 / 422.8 ps       530.1 / 421.9 ps
Skew, slow / fast               30.0 / 26.6 ps         30.5 / 25.0 ps
Port registers from the mean    17.3 ps SS, 11.6 FF    17.8 ps SS, 11.2 FF
Slow setup, every endpoint      +10.03 ps              +12.33 ps
Fast hold, every endpoint       +6.42 ps               +5.83 ps
Fast hold, cluster outputs      +36.62 ps              +35.53 ps
Fast hold, cluster inputs       +42.02 ps              +36.17 ps
SLVT share of the block         1.2%                   1.2%
=============================== ====================== ======================

Other figures of the run: static drop 0.51% on the slice and 1.10% on both
tops.

Top DRC with other draws of windows
-----------------------------------

Each ``signoff run --only drc --seed N`` with its own output folder, on the
working build's final GDS (the same layouts: the release clone's final DEFs
of the slice and the first revision compared equal to the working build's),
beside the recording and release runs:

================================ ============ ============== ================
Run                              Time         Windows        Result
================================ ============ ============== ================
First revision, ``--seed 2``     10,412 s     510 more       PASS, 3 of 3
Second revision, ``--seed 2``    10,146 s     486 more       PASS, 3 of 3
First revision, ``--seed 3``     5,750 s      510 more       PASS, 3 of 3
Second revision, ``--seed 3``    5,360 s      486 more       PASS, 3 of 3
================================ ============ ============== ================

Release run
-----------

A fresh clone of commit 1801d55 (``runs/signoff.csv`` as committed alone,
the layout inputs of 11cf8d7) was placed beside the locked limits and the
locked testbench, the way the working checkout stands, with an empty build
folder and an empty HOME, and ran ``make signoff RELEASE=1``.

The first such run passed the slice (``SIGNOFF PASS pb_slice: 30 passed``,
record within its bars) and the first revision (``SIGNOFF PASS skate_pb: 31
passed``), with every figure of both equal to the recording run's but the
simulation time. The second revision's run then stopped: the disk filled
(the window files of the DRC draws beside it), and power, ir, gatesim,
mutants and drc ended in errors (``No space left on device``), so the run
gave no verdict and every other job on the machine stopped with it. The
draws' window files and old build folders were removed (71 GB free), and
the whole release run was started again on a new fresh clone of 1801d55.

The first revision's ``--seed 3`` draw, which ran beside the first release
run, stopped with it and ran again in full beside the second (four cores);
the second revision's ``--seed 3`` draw ran after it (four cores) and
passed. No draw reported a judged marker.

The second release run, on a new fresh clone of 1801d55 with an empty build
folder and an empty HOME, built every layout from the committed files and
ran sign-off with the release bars on each level, then the own checks of
both revisions.

====================================== ============== ======================================
Step                                   Time           Result
====================================== ============== ======================================
``make signoff RELEASE=1``, whole      8,345 s        PASS for every sign-off run and own
                                                      check, exit 0
Slice: flow and sign-off               about 805 s    SIGNOFF PASS
First revision: flow and sign-off      about 3,718 s  SIGNOFF PASS
Second revision: flow and sign-off     about 3,192 s  SIGNOFF PASS
Own checks of both revisions           about 630 s    PASS
====================================== ============== ======================================

The step times are read from the times at which each step wrote its report.
The release clone's final DEFs of the slice and both revisions compared
equal to the working build's, every sign-off figure of the three levels
equalled the recording run's but the simulation time, and every flat
figure of the own checks equalled the recording run's, so the worst paths
and flat figures above stand for this run too.

Verdicts::

   SIGNOFF PASS pb_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS skate_pb: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS skate_pb_revb: 32 passed; not applicable: antenna, faults
   PASS  lock         3 of 3 items passed, 0 s                  (each level)
   PASS  rebuilt      6 of 6 items passed, 0 s                  (each level)
   PASS  record       23 of 23 items passed, 0 s                (pb_slice)
   PASS  record       24 of 24 items passed, 0 s                (skate_pb, skate_pb_revb)
   PASS  drc          3 of 3 items passed, 673 s                (pb_slice)
   PASS  drc          3 of 3 items passed, 3119 s               (skate_pb, 510 windows)
   PASS  drc          3 of 3 items passed, 2851 s               (skate_pb_revb, 486 windows)
   PASS  frozen       3 of 3 items passed, 355 s                (skate_pb_revb)
   PASS  gatesim      24 of 24 items passed                     (each level)
   PASS  mutants      2 of 2 items passed, 735 s / 857 s / 902 s
   scan flush pb_slice: PASS        scan flush skate_pb: PASS   (each revision)
   reset from X pb_slice: PASS      reset from X skate_pb: PASS (each revision)
   clock figures skate_pb: PASS                                 (each revision)
   cell mix: PASS                                               (each revision)
   make signoff: PASS (every sign-off run and own check)

The layout pictures of the slice and the top in ``doc/images`` were drawn,
with the spare groups marked, from the working build's final DEFs of
11cf8d7, which equal the release clone's; they were not drawn again from
the clone.

Verdict
-------

Release 1.2 is commit 1801d55 for its layouts and sign-off inputs: the
whole release run passed on all three levels with every own check of both
revisions; every level holds its planned spares within 40 um of each placed
cell; the trial's frozen check, holding the base layers, passed on the
slice and on the first revision's top; and the top holds 2,536 hold buffers
in the first revision and 3,698 in the second, against the aim of at most
6,600 each.

Open
----

- The slice's own clock tree reads 172.5 ps against the plan's 150 ps
  (166.8 ps in release 1.1; pending row aim-slice-tree).
- Setup slack fell against release 1.1 by 2.6 ps on the slice and by
  4.6 ps on the first revision's top; the first revision's cell area rose
  4.9%, most of it from a last sizing step of its clock-tree stage.
- ``make hold-trace`` lists 7 hold buffers of the first revision's
  clock-tree stage apart, since its log does not count them.
