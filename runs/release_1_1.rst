Release 1.1, the top's hold buffers cut
=======================================

Release 1.0.1 placed 13,207 hold buffers at the top of the first revision
and 13,093 in the second, more than the top's 8,927 flops. Release 1.1 traces
them to their causes, cuts them at those causes, and signs the result off
with the locked testbench, the frozen RTL and the unchanged constraints,
limits, uncertainty, derates, port budgets and repair margin. The trace, the
fixes tried and the figures of each fix are in the run record "Top hold
buffers"; this record gives their summary and the whole release run.

Trace
-----

From ``make hold-trace`` on the layouts of release 1.0.1, rebuilt from
commit 8e4738d (run record "Top hold buffers", sections Trace of the first
revision and Trace of the second revision, which give a typical path of
each class term by term). "Before repair" is the fast corner's slack of the
class's typical end on the clock-tree database with its hold buffers taken
out. Every class was inserted by the functional mode's repair except 371
buffers (263 on the second revision) of the shift mode's pass, on ends that
the functional pass had left under its margin.

============================ =============== ============== ==================================================
Class                        Buffers, first  Before repair  Cause
                             (second)        (typical end)
============================ =============== ============== ==================================================
Cluster outputs              8,106 (8,056)   -2.9 ps        the output budget against the reference's late
                                                            arrival, with credit only to the trunk's split;
                                                            padding of ends that met the 8 ps margin; the
                                                            slices' views derated a second time (7.3 ps on
                                                            the typical path)
Ingress                      4,105 (4,050)   -68.2 ps       the input budget: the reference register's early
                                                            arrival against the capture's late one, with no
                                                            shared-path credit, so the tree's whole early-to-
                                                            late spread (87 ps) stands against each input
Cluster requests, credits    749 (768)       -28.8 ps       the input budget
Scan Q to SI, top flops      169 (90)        +7.1 ps        skew of the mean arrivals, padding, spread
Descriptor                   57 (93)         -15.2 ps       the input budget
Other                        21 (36)                        padding, the second derate, the input budget
All                          13,207 (13,093)
============================ =============== ============== ==================================================

The 30,967 repair and port buffers of the first revision follow from the
spine's wire lengths and bus widths: one buffer for every 60 to 75 um of a
crossbar or write-bus net, the density of the top's own logic, and one on
each of the 5,400 cluster ports. No change was made there.

Fixes
-----

Each fix was a whole rebuild of the top, judged on the routed layout by the
flow's summary, the flat check and ``signoff run --only timing`` (run record
"Top hold buffers", Fixes tried).

- Kept: the top takes the slice instances' cell delays at a derate of 1.0,
  since the slices' views already carry the slice's own derates; nets keep
  the top's 5% (integration notes, Timing views and on-chip variation).
  13,207 to 10,241 on the first revision.
- Kept: hold repair uses the kit's delay cells (HB1 to HB4) at every stage
  of the top. With the first fix, 4,127 on the first revision.
- Kept: the ECO repairs the inputs that count from ``clk`` against the
  earliest of each side's register nearest the top's mean and the top
  register nearest the mean over all registers, the slices' taken at their
  mean register latency behind the clock pin. It added 2 cells (14 on the
  second revision) and lifted the flat fast hold at the inputs.
- Rejected: no padding at ends that meet the margin (global routing and the
  ECO then added what the padding had held; 13,151); the ingress entries'
  clock gates on their column's tap (slow setup -162.9 ps); the repair aimed
  at its margin (no effect, and routing left 5 shorts); delay cells without
  padding (5,600).
- Not tried: stitching chains by clock arrival (scan paths between top flops
  hold 169 and 90 buffers) and a single repair over both modes (the shift
  pass's 371 and 263 buffers stand on ends that both modes time alike).

Before and after
----------------

The layouts of the release run are those of run H (run record "Top hold
buffers"): in the release clone the final DEFs of the slice and of both
revisions compared equal to the working build's from which the counts below
were taken, and the merged GDS differ only in their BGNLIB and BGNSTR
records, which carry the write time. The counts come from ``make
hold-trace`` and ``scripts/cell_counts.py`` on those layouts; the sign-off
figures come from the release runs, 1.0.1's at bed8469 and this one.

Hold buffers by class:

=================================== ============ ============ ============ ============
Class                               First, 1.0.1 First, 1.1   Second,      Second, 1.1
                                                              1.0.1
=================================== ============ ============ ============ ============
Cluster outputs                     8,106        1,791        8,056        3,426
Ingress                             4,105        1,738        4,050        2,074
Cluster requests into the slices    749          371          768          371
Scan Q to SI, top flops             169          168          90           59
Descriptor                          57           44           93           80
Others                              21           17           36           27
All (aim: at most 6,600)            13,207       4,129        13,093       6,037
=================================== ============ ============ ============ ============

Placed cells by kind (the second revision counted against the first
revision's synthesis, which it reads):

================================ ============ ============ ============ ============
Cells                            First, 1.0.1 First, 1.1   Second,      Second, 1.1
                                                           1.0.1
================================ ============ ============ ============ ============
Synthesized                      32,089       32,029       32,089       32,029
Flops                            8,927        8,927        8,927        8,927
Clock tree buffers and inverters 719          755          641          681
Hold buffers                     13,207       4,129        13,093       6,037
Repair and port buffers          30,967       30,881       30,853       29,748
Other (logic, gates, ties)       23,276       23,181       23,295       23,457
Placed                           77,096       67,873       76,809       68,850
================================ ============ ============ ============ ============

Sign-off figures of the top:

=================================== ============== ============== ============== ==============
Figure                              First, 1.0.1   First, 1.1     Second, 1.0.1  Second, 1.1
=================================== ============== ============== ============== ==============
Top cell area                       9,921 um2      9,054 um2      9,956 um2      9,130 um2
Routed wirelength                   2.309e6 um     2.283e6 um     2.322e6 um     2.232e6 um
Power, typical                      410.8 mW       410.1 mW       410.7 mW       409.4 mW
Setup, worst (SS)                   +16.6 ps       +7.4 ps        +9.5 ps        +3.2 ps
Hold, worst (FF)                    +3.0 ps        +2.8 ps        +6.4 ps        +4.6 ps
=================================== ============== ============== ============== ==============

The 1.0.1 wirelengths are release 1.0's record, which release 1.0.1's run
matched within 2%. The synthesized count changed with the constraints: the
slices' cell-delay derate of 1.0 is read by synthesis too.

Whole sign-off with the release bars
------------------------------------

A fresh clone of commit 568b777 (``runs/signoff.csv`` as committed alone at
b5a8ae3, the layout inputs of c8f1be4; the commits between change docs,
records and the trace script only) was placed beside the locked limits and
the locked testbench, the way the working checkout stands, with an empty
build folder and an empty HOME, and ran ``make signoff RELEASE=1``. It built
every layout from the committed files and ran sign-off with the release
bars on each level, then the own checks of both revisions.

====================================== ============== ======================================
Step                                   Time           Result
====================================== ============== ======================================
``make signoff RELEASE=1``, whole      11,444 s       PASS for every sign-off run and own
                                                      check, exit 0
Slice: flow and sign-off               about 810 s    SIGNOFF PASS
First revision: flow and sign-off      about 5,430 s  SIGNOFF PASS
Second revision: flow and sign-off     about 4,820 s  SIGNOFF PASS
Own checks of both revisions           about 390 s    PASS
Second revision DRC ``--seed 3``       10,112 s       PASS, 486 more windows
====================================== ============== ======================================

The step times are read from the times at which each step wrote its report.
The second revision's DRC with ``--seed 3`` ran in the working build beside
the release run, on two cores with its own output folder. The other three
draws (first revision ``--seed 2`` and ``--seed 3``, second revision
``--seed 2``) passed on the same layouts beside the recording run (run
record "Top hold buffers", Whole sign-off run of the layout commit): the
final DEFs of the working build and of the release clone compared equal for
the slice and both revisions, and no DRC run reported a judged marker.

Verdicts::

   SIGNOFF PASS pb_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS skate_pb: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS skate_pb_revb: 32 passed; not applicable: antenna, faults
   PASS  lock         3 of 3 items passed, 0 s                  (each level)
   PASS  rebuilt      5 of 5 items passed, 0 s                  (each level)
   PASS  record       23 of 23 items passed, 0 s                (pb_slice)
   PASS  record       24 of 24 items passed, 0 s                (skate_pb, skate_pb_revb)
   PASS  drc          3 of 3 items passed, 669 s                (pb_slice, 38 windows)
   PASS  drc          3 of 3 items passed, 5158 s               (skate_pb, 510 windows)
   PASS  drc          3 of 3 items passed, 4577 s               (skate_pb_revb, 486 windows)
   PASS  frozen       3 of 3 items passed, 335 s                (skate_pb_revb)
   PASS  gatesim      24 of 24 items passed                     (each top)
   PASS  drc          3 of 3 items passed, 10110 s              (skate_pb_revb --seed 3)
   scan flush pb_slice: PASS        scan flush skate_pb: PASS   (each revision)
   reset from X pb_slice: PASS      reset from X skate_pb: PASS (each revision)
   clock figures skate_pb: PASS                                 (each revision)
   cell mix: PASS                                               (each revision)
   make signoff: PASS (every sign-off run and own check)

The record check compared each level's figures with ``runs/signoff.csv``
(the recording run of these layouts) and found them within 2%; the sign-off
figures of this run equal the recording run's to the digits given here.

Worst paths (sign-off's timing reports; shift hold reads the same paths as
functional hold)::

   pb_slice       func  SS setup xr_link_valid[0] -> u_gather.u_walker.link_valid_q[0]          +16.5 ps
   pb_slice       func  FF hold  u_header.ready_q -> u_arbiter.last[0]                          +12.8 ps
   pb_slice       shift SS setup u_header.hdr_rsp_data[508] -> scan_out[1]                    +7205.1 ps
   skate_pb       func  SS setup in_bytes[6] -> u_ingress.head_bytes[6]                           +7.4 ps
   skate_pb       func  FF hold  in_data[202] -> u_ingress.g_entry[0].data[202]                   +2.8 ps
   skate_pb       shift SS setup u_config_sync.snapshot_bus[52] -> snap_free_count[25]          +635.3 ps
   skate_pb_revb  func  SS setup desc_ready -> u_desc.desc_length[13]                             +3.2 ps
   skate_pb_revb  func  FF hold  in_data[37] -> u_ingress.g_entry[0].data[37]                     +4.6 ps
   skate_pb_revb  shift SS setup u_config_sync.config_bus[23] -> cfg_enable[2]                  +670.5 ps

In release 1.0.1 the top's worst setup path was ``in_cluster[1]`` to
``u_ingress.beat_cluster[1]`` (+16.6 ps) and the second revision's
``in_bytes[5]`` to ``u_ingress.head_in_range`` (+9.5 ps); the worst hold
paths were ``in_valid`` to ``u_ingress.head_eop`` (+3.0 ps) and a write-bus
scan path (+6.4 ps). The slice's paths are unchanged. The worst setup paths
are now inputs that carry delay cells for hold: a delay cell is slower at
the slow corner, relative to its fast delay, than the buffers that it
replaced.

Own checks, flat, on the run's netlists and parasitics:

=============================== ====================== ======================
Figure                          First revision         Second revision
=============================== ====================== ======================
Insertion delay, slow / fast    538.5 / 429.1 ps       539.2 / 431.0 ps
Skew, slow                      27.9 ps                34.7 ps
Port registers from the mean    10.5 ps SS, 10.7 FF    13.5 ps SS, 13.3 FF
Slow setup, every endpoint      +13.71 ps              +18.05 ps
Fast hold, every endpoint       +6.60 ps               +4.51 ps
Fast hold, cluster outputs      +13.43 ps (c2)         +38.52 ps (c7)
Fast hold, cluster inputs       +39.17 ps (c7)         +37.06 ps (c2)
SLVT share of the block         1.2%                   1.2%
Utilization of the top          61.8%                  65.1%
=============================== ====================== ======================

Other figures of the run: static drop 0.50% on the slice and 1.10% on both
tops; sign-off clock latency 479.2 ps and 482.7 ps at the top, 166.8 ps in
the slice (aim 150 ps, pending row aim-slice-tree).

The top's layout picture was drawn again from the release clone's final
DEF (``flow/skate_pb/image_route.tcl``); it is byte for byte the picture in
``doc/images/skate_pb_route.png``, drawn from the same layout at f6a18db.

Verdict
-------

Release 1.1 is commit 568b777 for its layouts and sign-off inputs: the
whole release run passed on all three levels with every own check of both
revisions, and the top holds 4,129 hold buffers in the first revision and
6,037 in the second, against the aim of at most 6,600 each.
