Release 1.2, spare cells in the base layers
===========================================

Release 1.2 puts groups of spare cells into the base layers of the slice and
of both top revisions, so that a fix after the base layers are released can
be made in metal alone, and shows on a trial that the router wires them
without touching the base layers. The RTL, the locked testbench, the
constraints, the locked limits, the derates, the port budgets and the repair
margins are unchanged. This record covers the layouts built on main up to
commit 11cf8d7. The recording run and the release run have not been run
yet, so release 1.1 stays the signed-off release.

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

Release 1.1's figures are from its release run at 568b777. The new ones are
from the layouts of commit 11cf8d7 as named in each row.

=================================== ============ ============ ============ ============ ======================================
Figure                              First, 1.1   First, new   Second, 1.1  Second, new  Source of the new figure
=================================== ============ ============ ============ ============ ======================================
Spare groups (cells)                0            56 (952)     0            56 (952)     ``make check-top``
Slice spare groups (cells)          0            10 (170)                               ``make check-top``
Top hold buffers (aim 6,600 or      4,129        2,536        6,037        3,698        ``scripts/cell_counts.py``, by name
fewer)
Placed cells, top                   67,873       66,875       68,850       67,924       ``scripts/cell_counts.py``
Placed cells, slice                 19,284       20,334                                 ``scripts/cell_counts.py``
Top setup / hold, sign-off          +7.4 / +2.8  +2.8 / +6.4  +3.2 / +4.6  +3.5 / +5.9  ``signoff run --only slack``
Slice setup / hold, sign-off        +16.5 /      +13.9 /                                the slice's whole run (below)
                                    +12.8 ps     +10.5 ps
Slice cell area                     3,266.7 um2  3,351.4 um2                            the slice's whole run
Slice power (typical)               47.24 mW     47.27 mW                               the slice's whole run
Top cell area                       9,054 um2                 9,130 um2    9,145 um2    ``--only placement,power,routing``
Top wirelength                      2.283e6 um                2.232e6 um   2.270e6 um   same
Slice wirelength                    225,248 um   229,055 um                             the slice's whole run
=================================== ============ ============ ============ ============ ======================================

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

The slice's whole sign-off run on the new layout (``signoff run
signoff/pb_slice.toml``, own output folder) passed every check but the
record, whose cell area lies 2.6% above runs/signoff.csv (3,351.4 against
3,266.7 um2). The spares add 20.7 um2 of that, and the slice's hold repair
added 480 buffers more than in release 1.1.

Not measured yet: the first revision's cell area and wirelength, the tops'
typical power (the second revision's ``--only`` run read 31.5 mW, which
leaves out the slices: the levels' reports that carry their power come from
whole runs), leakage, the worst paths of the recording run, and ``make hold-trace``,
which stops on its own cross-checks on these layouts. On the second
revision the ECO's log now holds 6 repair calls where the trace expects 5,
since the ECO's input setup passes were added, and on the first revision
the clock-tree stage's DEF holds 7 more hold buffers than its log reports.
The counts by name above stand in for the trace.

Own checks
----------

``make checks`` passed on both revisions (scan flush, reset from X, flat
clock figures and timing, the no-tree case, cell mix), on the flow's final
netlists and extracted parasitics, since no sign-off netlist of these
layouts is newer than them.

=============================== ================ ================
Flat figure                     First revision   Second revision
=============================== ================ ================
Setup, functional, slow         +5.8 ps          +11.0 ps
Hold, functional, fast          +6.2 ps          +6.5 ps
Insertion delay, clk            526.6 ps SS,     522.4 ps SS,
                                415.3 ps FF      413.7 ps FF
=============================== ================ ================

Open
----

- The recording run (``make signoff RECORD=1``), the release run on a fresh
  clone, and top DRC with ``--seed 2`` and ``--seed 3`` on both revisions.
  Together they take more than six hours on this machine, and were not
  started in this session.
- The trace script's counts of the ECO's new repair calls.
- The slice's setup and hold slack fell by 2.6 and 2.3 ps, and the top's
  first-revision setup slack by 4.6 ps, against release 1.1.
