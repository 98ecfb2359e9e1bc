Release 1.3, DROPS saturation in metal alone
============================================

Release 1.3 makes one functional change after the base layers of release
1.2 are frozen: DROPS stops at 65,535 and holds there until ``rst_n`` clears
it, where before it wrapped (Skate-PB interface, Registers). The change is
wired from the spare cells of both top revisions, on copies of release
1.2's routed databases as ``make`` rebuilds them, and forms two new levels,
``skate_pb_eco1`` and ``skate_pb_revb_eco1``. Release 1.2's RTL, testbench,
constraints, layout stage scripts and layouts are untouched; the script of
its metal-only trial (``flow/spares/metal_eco.tcl``) was split so that the
ECO levels share its procs, and the trial still writes the same DEF and
timing summary byte for byte (Release routine). The RTL and bench
changes are patches in ``eco/`` that ``make eco1-sources`` applies to
copies in ``build/eco1``.

Change
------

The RTL patch adds a register, ``drops_full``, set as the count reaches
0xFFFF (from 0xFFFE with a drop, or at 0xFFFF), and counts a drop only
while it is clear. The testbench patch makes the model saturate DROPS and
ends the ``registers`` run with 65,535 drops at one a cycle, a read at the
limit, 300 more drops and a read that must still show 0xFFFF, then a reset
that must clear it (verification notes, DROPS saturation). On the base RTL
the run failed as it should::

   [64563000] %Error: pb_model.sv:38: Assertion failed in pb_model_pkg.fail:
   BENCH FAIL DROPS past its limit: DROPS reads 299, expected 65535

The patched RTL was synthesized as the top is (``build/eco1/synth.v``,
32,141 cells, 8,928 registers against 8,927), and this netlist is
``files.synth`` of both ECO levels.

Where the gate goes
-------------------

In the routed first revision the drop register (``u_ingress.drop``)
reaches the counter's increment twice: its QN (``drop_n``) enters the first
OR3 of the carry chain, and one inverter makes ``drop`` for bits 0 and 1.
The chain then runs through 12 cells to ``drops[15]``, about 415 ps at SS,
and the path from a DROPS register through it had 280.8 ps of setup slack
(flow timer on release 1.2's layout). A compare of the count in front of
the chain has four levels of spares and the wires between their groups on
that path, so the gate instead reads a flag flop, and the compare feeds
only the flop's D pin, which has the whole cycle.

=============== ==================================================== =========
Term            Function                                             Spares
=============== ==================================================== =========
drop_eco_n      OR(drop_n, full), an AO22 with A2 and B2 tied high   1
full            INV(full_n), full_n being the flop's QN              1
full_n          DFFHQN on the drop register's clock leaf             1
full_next       AOI22(full_n, hit_n, reset, reset)                   1
hit_n           NAND(half 0, half 1)                                 1
half            AND(quad, quad), AO22 with B1 and B2 tied low        2
quad            NOR(pair_n, pair_n)                                  4
pair_n          NAND of two of drops[15:1] and low                   8
low             NAND(drops_n[0], drop_n), that is drops[0] or drop   1
=============== ==================================================== =========

The drop inverter takes ``drop_eco_n`` as its input, so bits 0 and 1 see
the gated drop through the same cell. An AOI22 or OAI22 stands in for a
NAND where a group has no NAND2 left. The change script
(``eco/eco1_change.tcl``) finds these nets by structure (the registers'
outputs, the inverters on them, and the loads of the drop register that
reach only the DROPS registers' D pins) and is the same on both revisions.

Spares
------

Before wiring, ``make eco1-map`` counted the cells needed against the free
spares within 40 um of the DROPS registers' centre:

========================= ====== ================================
Kind                      Needed Free within 40 um (both revisions)
========================= ====== ================================
NAND-like (NAND2, AOI22,  10     8 (NAND2 4, AOI22 2, OAI22 2)
OAI22)
NOR2                      4      4
AO22                      3      2
AOI22 (flag D logic)      1      taken from the 2 above
INV                       1      4
Flop                      1      2
========================= ====== ================================

The two groups in reach (g14 and g15) cannot hold the change, so one half
of the compare takes a third group (g30, about 52 um away). Each term takes
the nearest free spare to the pins it joins: the gate, the flop and its
logic from the counter's loads back, then each half of the compare in one
group whole, so that only the halves' outputs cross between groups.

The mapping, from the ECO stage's log (``eco: map`` lines): each net, the
spare that drives it (group and kind), and that spare's distance in um from
the centre of its loads and from the DROPS registers' centre. The cell is
the same kind in both revisions.

========================== ============ ========= ======= ======= ============ ======= =======
Net                        First        Cell      Loads   DROPS   Second       Loads   DROPS
========================== ============ ========= ======= ======= ============ ======= =======
``eco1_drops_low``         g14_nand2_1  NAND2x1   62.2    32.6    g14_nand2_1  48.3    35.8
``eco1_drops_pair_n_0``    g30_nand2_0  NAND2x1   0.5     52.5    g15_nand2_0  0.5     29.3
``eco1_drops_pair_n_1``    g30_nand2_1  NAND2x1   0.3     52.3    g15_nand2_1  0.3     29.6
``eco1_drops_pair_n_2``    g30_aoi22    AOI22x1   1.0     51.1    g15_aoi22    1.0     30.9
``eco1_drops_pair_n_3``    g30_oai22    OAI22x1   1.4     50.7    g15_oai22    1.4     31.4
``eco1_drops_pair_n_4``    g15_nand2_0  NAND2x1   0.5     34.6    g30_nand2_0  0.5     53.6
``eco1_drops_pair_n_5``    g15_nand2_1  NAND2x1   0.3     34.9    g30_nand2_1  0.3     53.3
``eco1_drops_pair_n_6``    g15_aoi22    AOI22x1   1.0     36.2    g30_aoi22    1.0     52.1
``eco1_drops_pair_n_7``    g15_oai22    OAI22x1   1.4     36.7    g30_oai22    1.4     51.7
``eco1_drops_quad_0``      g30_nor2_0   NOR2x1    2.0     52.0    g15_nor2_0   2.0     29.9
``eco1_drops_quad_1``      g30_nor2_1   NOR2x1    1.8     51.8    g15_nor2_1   1.8     30.2
``eco1_drops_quad_2``      g15_nor2_0   NOR2x1    2.0     35.2    g30_nor2_0   2.0     53.1
``eco1_drops_quad_3``      g15_nor2_1   NOR2x1    1.8     35.4    g30_nor2_1   1.8     52.8
``eco1_drops_half_0``      g30_ao22     AO22x1    48.6    50.3    g15_ao22     60.2    31.8
``eco1_drops_half_1``      g15_ao22     AO22x1    63.0    37.2    g30_ao22     48.2    51.3
``eco1_drops_hit_n``       g14_nand2_0  NAND2x1   2.0     32.9    g14_nand2_0  2.0     36.0
``eco1_drops_full_next``   g14_aoi22    AOI22x1   3.1     31.3    g14_aoi22    3.1     34.4
``eco1_drops_full_n``      g14_flop     DFFHQNx1  3.7     28.3    g14_flop     3.7     31.4
``eco1_drops_full``        g14_inv_0    INVx2     1.7     31.8    g14_inv_0    1.7     34.9
``eco1_drop_n``            g14_ao22     AO22x1    15.0    30.3    g14_ao22     30.1    33.5
========================== ============ ========= ======= ======= ============ ======= =======

Failed steps
------------

Each was run with ``make eco1`` (or ``make eco1-map``) on both revisions,
and the layouts were judged with the stage's own timer, whose worst slack
on the base layouts is +5.8 ps (first revision) and -2.0 ps (second) against
sign-off's +2.8 and +3.5 ps.

- A first mapping picked every spare nearest its loads from the counter
  back, which put four pair NANDs 113 um from the registers (group g29).
  It was not routed.
- A compare of the count in front of the carry chain (15 spares, the gate
  an AO22 in g30) routed with no violation but missed setup by 243.0 ps in
  the first revision and 197.1 ps in the second. On the worst path the
  compare's four cells, the wires between three groups and the slower OR3
  at the chain's input added about 420 ps ahead of the chain's 280 ps of
  slack::

     117.47  623.95 ^ u_counters.drops[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      92.94  716.90 v _55124_/Y (INVx1_ASAP7_75t_R)
      53.69  770.58 ^ spare_g14_nand2_0/Y (NAND2x1_ASAP7_75t_R)
      28.48  799.06 v spare_g14_nor2_0/Y (NOR2x1_ASAP7_75t_R)
      95.77  894.82 v spare_g14_ao22/Y (AO22x1_ASAP7_75t_R)
     132.85 1027.67 v spare_g30_ao22/Y (AO22x1_ASAP7_75t_R)
      75.73 1103.40 v _55791_/Y (OR3x1_ASAP7_75t_L)
     ...
             -142.38   slack (VIOLATED)

  The sixteen inputs need 15 two-input AND steps, and the two groups in
  reach hold 14 cells that can make one, so no mapping of that compare
  keeps to the groups in reach, and each crossing costs 100 to 160 ps on x1
  spares. The change therefore moved to a flag flop (RTL patch above).
- With the flag, the gate was first a NAND of ``drop`` and ``full_n``. The
  first revision met timing, but in the second the drop register sits 31 um
  from the gate and the drop inverter, an INVx1, took 134 ps to drive the
  new branch: -31.9 ps. The gate became an OR of ``drop_n`` and ``full``,
  and the inverter takes the gate's output.
- The script stopped twice before routing, on a spare flop's D pin and on a
  tie net, both held dont_touch (ODB-0370, ODB-0373). The stage's procs now
  lift and restore dont_touch around each connection.
- That layout's first whole sign-off run failed electrical on one pin, a
  NOR2x1 driving 88 um to the next group::

     fail slew/func/SS: 1 pins over; worst spare_g15_ao22/A2 0.3223 ns (at most 0.32)

  Each half of the compare now takes one group whole, and the worst slew
  of either ECO level was then 265.5 ps at SS (``make eco1-paths``; see
  Timing of the change for the layouts as they stand). The run
  before it stopped on the rebuilt check, since the hand-off named the pin
  orders after the ECO level while sign-off pairs views by file name.
- The layouts of commit 81de7d9 routed the changed nets by incremental
  global and detailed routing on the patched database. The router ended
  with no violation, but it moved the wires of 78 other nets in the first
  revision and 97 in the second to make room, so sign-off's frozen check
  counted 121 and 140 nets rerouted against the bound of 43. Their working
  whole runs (eight cores each) passed every other check but the first
  level's record (``SIGNOFF FAIL skate_pb_eco1 (not signed off): 30 passed;
  failed: record; open: goals``, 4,193 s; ``SIGNOFF OPEN skate_pb_revb_eco1
  (not signed off): 30 passed; open: goals``, 3,917 s, with its figures
  recorded at ce690c6), at setup +2.95 and +3.18 ps and hold +6.44 and
  +5.93 ps, and their timing views differed from the base's by up to 11.0
  and 7.2 ps at SS. Their DRC draws (whole run, ``--seed 2`` and ``--seed
  3``) passed with no judged marker. The first of those runs still had the
  first version of the bench's DROPS phase, which left one mutant alive::

     note: survivor 17 (all): .../build/eco1/rtl/pb_counters.sv:37: 'drops == 16'hFFFE' stuck at 0,
     in the logic of u_counters.drops_full

  It saturates a cycle late, which a phase that paused at 65,534 drops
  could not see. The phase now crosses the limit with drops in consecutive
  cycles. The stage now routes the changed nets with every other wire held
  (Layouts, below).

Layouts
-------

``make eco1`` builds each ECO level in three steps, all on four pinned
cores:

- ``flow/spares/metal_eco.tcl`` with the change script reads the base's
  ``final.odb``, wires the 20 spares and destroys the wires of the 43 nets
  that it changed: the 20 new nets, the 16 outputs of the DROPS registers
  and their inverters that gained a load, ``drop_n``, the core reset, the
  drop register's clock leaf (``clknet_leaf_46_clock_tap_0_net`` in the
  first revision) and four tie nets of the groups. It stops at no cell
  added, removed, resized or moved, and writes the patched database and
  DEF and the list of the 43 nets.
- ``flow/spares/route_held.tcl`` reads the patched DEF in a session of its
  own and turns the wire of every other routed net into special wiring of
  the same shapes, patches and vias (74,926 nets and 2,282,333 shapes in the
  first revision, 75,976 and 2,314,128 in the second), which the routers
  take as fixed. Global and detailed routing then see only the 43 nets.
- ``scripts/def_splice.py`` puts those nets' wiring into the patched DEF in
  place of their unrouted entries, so that every other line of the DEF is
  the patched one. ``flow/spares/eco_finish.tcl`` opens the patched
  database, gives the 43 nets their wires from the spliced entries, checks
  that the database writes the spliced DEF again byte for byte, and writes
  the database, netlist, parasitics and the stage's timing summary.

The detailed router ended with no violation on both revisions (``Number of
violations = 0``, and an empty violation report), the 43 nets all wired.
The stage took 44 s (first revision) and 51 s (second), and repeats
exactly: run again at four threads, each final DEF had the same SHA-256
(``ea25891244ad`` and ``a637b7e17362``). The splice has a small case of its
own in the tests (``make test-splice``): its result must equal the one
written out, and a routed DEF in which a net's connections differ must
fail it (``def_splice: FAIL: net moved[0] has other connections in the
routed DEF``).

Sign-off's frozen check against release 1.2's DEFs, holding the base
layers, pins, pin order and outline, in the recording run's whole runs
(Sign-off, below):

========================== =============== ===============
Figure                     First revision  Second revision
========================== =============== ===============
cells_added                0               0
cells_removed              0               0
cells_resized              0               0
cells_moved                0               0
nets_rerouted              43              43
base layers, pins, order,  0 changes       0 changes
outline
========================== =============== ===============

The 43 nets rerouted are exactly those the change script names (DEF
comparison of every net's entry with the base's), and the five goals on
these figures passed on both levels. A first version of the stage read the
spliced DEF into a new database. Its DEF was the same, but the database
listed the pins in the DEF's order, VDD and VSS first, so each ECO level's
abstract differed from release 1.2's in the order of its pins alone and
sign-off's rebuilt check failed on it (the first ECO level's run in the
first part of the recording run). The stage now wires the patched database,
which keeps the base's order, and the abstracts are equal again.

The spare check (``make check-eco-spares``) passed on both: the 20 used
spares are exactly those the stage lists, the other 932 spare cells and
ties are tied, fixed and in place as in the base, and the level's spare list
marks the 20 with their nets. Each of its seven broken copies failed on its
item.

Timing of the change
--------------------

``make eco1-paths`` times every path through the nets that the change made
or rewired, on the stage's database and extraction (the flow's timer, which
reads the base layouts at +5.8 and -2.0 ps where sign-off reads +2.8 and
+3.5 ps):

=============================================== =============== ===============
Figure                                          First revision  Second revision
=============================================== =============== ===============
Worst setup at SS through a changed net         +157.6 ps       +100.9 ps
Worst hold at FF through a changed net          +25.4 ps        +19.4 ps
Level's worst setup at SS, base / ECO           +5.8 / +5.8 ps  -2.0 / -2.0 ps
Level's worst hold at FF, base / ECO            +2.5 / +2.5 ps  +6.5 / +6.5 ps
Worst slew at SS, on a spare input (limit 320)  287.4 ps        309.1 ps
=============================================== =============== ===============

The setup figure belongs to the drop register's path through the gate into
the carry chain, and the hold figure to the core reset into the flag's D
logic. With every other wire held, the changed nets take 1,532.8 um in the
first revision and 1,875.1 um in the second, against 1,514.2 and 1,857.4 um
when they were routed incrementally (DEF path lengths), and their worst
slew rose from 265.5 and 262.3 ps to 287.4 ps (``spare_g15_oai22/B1``) and
309.1 ps (``spare_g30_nand2_0/A``), the second 10.9 ps under the limit at
the flow's timer.

At sign-off the worst slew of each ECO level is on the same spare input,
275.7 ps (first revision) and 285.5 ps (second) against the limit of 320,
where the bases' worst are 219.9 and 252.0 ps on other pins.

Sign-off
--------

``make signoff RECORD=1`` ran in two parts (Release routine, below). In the
second part, each ECO level's whole run (``make signoff-top
REVISION=eco1`` and ``REVISION=revb_eco1``, eleven pinned cores, ``-j 11``,
``--record``, own output folder) on the layouts of commit 5354b62 gave::

   SIGNOFF PASS skate_pb_eco1: 31 passed; not applicable: antenna, faults, record
   SIGNOFF PASS skate_pb_revb_eco1: 31 passed; not applicable: antenna, faults, record

Every check passed on both: lock, rebuilt, size, structure, placement,
design, crossings, equiv, frozen, grid, bench, coverage, parasitics,
electrical, corners, slack, macros, gatesim, power, mutants, lvs, rtl,
exceptions, clocks, constrained, sdc, ir, routing, drc, levels and goals
(9 of 9: the four cell goals at 0 and nets rerouted at 43 of 43, with the
bench and area goals of the base). Gate simulation passed 24 of 24 from
every start with the final DROPS phase; the mutants that survive are
release 1.2's two in ``pb_walker.sv``, none in the ECO's logic. The record
check wrote each level's 22 figures to ``runs/signoff.csv`` (commit
695375d).

Before and after
----------------

Sign-off figures of the recording run, base level against its ECO level:

================================ ===================== =====================
Figure                           First revision        Second revision
================================ ===================== =====================
Setup at SS, worst path          +2.78 / +3.03 ps,     +3.54 / +3.49 ps,
                                 ``in_bytes[5]`` to    ``desc_ready`` to
                                 ``u_ingress.head_in_  ``u_desc.count[2]``
                                 range`` in both       in both
Hold at FF, worst path           +6.44 / +6.44 ps      +5.93 / +5.93 ps
Cells placed                     66,875 / 66,875       67,924 / 67,924
Cell area                        9,496.27 / 9,496.27   9,145.25 / 9,145.25
                                 um2                   um2
Spares used                      0 / 20                0 / 20
Synthesized cells, registers     32,064, 8,927 /       32,064, 8,927 /
                                 32,133, 8,928         32,133, 8,928
Power, typical                   410.556 / 410.562 mW  409.651 / 409.661 mW
Leakage                          0.1131 / 0.1131 mW    0.1064 / 0.1064 mW
Wire length                      2,268,188 / 2,269,126 2,270,328 / 2,271,340
                                 um                    um
Vias                             1,089,394 / 1,089,789 1,102,063 / 1,102,484
Static IR drop                   1.10% / 1.10%         1.10% / 1.10%
Nets rerouted                    43                    43
================================ ===================== =====================

The worst setup and hold paths of each ECO level are its base's, and the
first revision's setup margin of +2.8 ps is not spent (+3.03 ps). The
second revision's worst setup path lost 0.05 ps. The used spares replace
tied inputs, so cell count and area do not change.

Spares by kind, used in both revisions: NAND2 6, AOI22 3, OAI22 2, NOR2 4,
AO22 3 (one as an OR, two as ANDs), INVx2 1, DFFHQN 1, and 932 spares and
ties left as they were.

The hand-off's timing views of each ECO level differ from its base's
(every value of every table compared): by up to 3.6 ps at SS, 2.6 ps at TT
and 1.7 ps at FF in the first revision (largest on a constraint arc of
``haddr[5]``), and by up to 10.5, 10.4 and 4.5 ps in the second (largest on
the constraint arcs of ``in_data[364]``, whose registers are not on a
changed net). Two FF tables of the second revision have other index points
than the base's and were not compared.

The move on ``in_data[364]`` is coupling. Its input buffer drives one net
(``net35837``, to the first of two hold delay cells) whose routing is the
same in both final DEFs, but the new net ``eco1_drops_half_1`` runs on the
neighbouring M5 track beside it for 24.1 um (y from 170.6 to 194.7 um, 48
nm apart, read from the final DEF). The net's extracted wire capacitance
rises from 5.83 to 7.32 fF, and the SPEF gives it 2.57 fF of coupling to
``eco1_drops_half_1``, where other neighbours lose some. ``make eco1-port
PORT_NAME='in_data[364]'`` (the flow timer at SS, one corner loaded, each
level's final database and extraction, the views' constraints) puts the
buffer's output 3.3 ps later, the wire 1.0 ps and the first delay cell
3.2 ps (a slower input slope): the worst setup arrival moves from 1,246.32
to 1,253.85 ps and the slack from +41.86 to +34.34 ps, and the view's
table corners spread this to 10.5 ps. The shortest path gains 9.5 ps of
hold (+125.97 to +135.42 ps). In the first revision the same command
gives equal paths in base and ECO level.

Own checks
----------

The recording run's own checks (``make checks`` on each top, on the
sign-off netlists and parasitics of the same run) passed on all four tops:
scan flush, reset from X, flat clock figures and timing, cell mix, and on
the ECO levels the spare check, each with its self-test failing on its
broken copies.

=================================== ===================== =====================
Figure (base / ECO)                 First revision        Second revision
=================================== ===================== =====================
Slow setup, every endpoint          +10.03 / +9.33 ps     +12.33 / +12.67 ps
Fast hold, every endpoint           +6.42 / +6.42 ps      +5.83 / +5.49 ps
Fast hold, cluster outputs          +36.62 / +21.69 ps    +35.53 / +35.53 ps
Fast hold, cluster inputs           +42.02 / +42.56 ps    +36.17 / +36.18 ps
Insertion delay, slow / fast        533.3 / 422.8 ps,     530.1 / 421.9 ps,
                                    as base               as base
Skew, slow / fast                   30.0 / 26.6 ps        30.5 / 25.0 ps
Port registers from the mean        17.3 ps SS, as base   17.8 ps SS, as base
SLVT share of the block             1.2%                  1.2%
=================================== ===================== =====================

The first revision's cluster outputs' fast hold moved cluster by cluster,
as with the incremental layouts (+21.9 ps then): the worst is now
``c3_hdr_rsp_data[412]`` at +21.69 ps, and c1 and c5 rose to +70.9 and
+74.3 ps. The flat session picks the port budgets' reference register as
the one nearest the mean clock arrival of all registers, slices' included,
and credits the clock path that it shares with each launching register, so
the change's flop on a clock leaf can move the credit from slice to slice.
In the second revision the figure is the base's. Every figure keeps its
limit, and sign-off, which reads the slices by their views, gives the
base's hold on both levels.

Release routine
---------------

``make signoff`` runs the slice, both base revisions and both ECO levels
(``signoff-top:eco1`` and ``signoff-top:revb_eco1``), then the own checks of
all four tops, and stops naming each failing step.

``make signoff RECORD=1`` ran in two parts in the working checkout, the
top's sign-off on eleven pinned cores:

- at a30fdf0 (``make signoff RECORD=1``), on the layouts already built:
  ``SIGNOFF PASS pb_slice: 29 passed`` (about 716 s), ``SIGNOFF PASS
  skate_pb: 30 passed`` (3,204 s), ``SIGNOFF PASS skate_pb_revb: 31
  passed`` (2,921 s), then ``SIGNOFF FAIL skate_pb_eco1 (not signed off): 30
  passed; failed: rebuilt`` (2,745 s), on the pin order of the ECO
  abstract (Layouts, above). The run was stopped during the second ECO
  level, whose abstract had the same fault, before the own checks. The
  three levels' recorded figures equal those recorded for release 1.2 at
  1801d55, every one.
- at 5354b62, after the database fix, the remaining steps with the same
  make command and ``SIGNOFF_STEPS`` naming them: both ECO levels' whole
  runs (2,561 s and 2,409 s, ``SIGNOFF PASS`` each) and the own checks of
  all four tops (about 730 s), ``make signoff: PASS (every sign-off run and
  own check)``, exit 0, 5,720 s in all.

The figures of all five levels were committed alone as ``runs/signoff.csv``
at 695375d.

Release run
~~~~~~~~~~~

A fresh clone of commit 695375d (``runs/signoff.csv`` as committed alone,
the layout inputs of 5354b62) was placed beside the locked limits and the
locked testbench, the way the working checkout stands, with an empty build
folder and an empty HOME, and ran ``make signoff RELEASE=1`` once, whole.
It built every layout from the committed files (the slice, both base
revisions, and both ECO levels by their scripted stage from the rebuilt
bases), ran sign-off with the release bars on each of the five levels, then
the own checks of all four tops.

====================================== ============== ======================================
Step                                   Time           Result
====================================== ============== ======================================
``make signoff RELEASE=1``, whole      14,544 s       PASS for every sign-off run and own
                                                      check, exit 0
Slice: flow and sign-off               about 715 s    SIGNOFF PASS
First revision: flow and sign-off      about 3,417 s  SIGNOFF PASS
Second revision: flow and sign-off     about 3,576 s  SIGNOFF PASS
First ECO level: stage and sign-off    about 3,396 s  SIGNOFF PASS
Second ECO level: stage and sign-off   about 2,776 s  SIGNOFF PASS
Own checks of all four tops            about 664 s    PASS
====================================== ============== ======================================

The step times are read from the times at which each step wrote its report
(the run started at 09:58:55 and ended at 14:01:19 UTC). The release
clone's final DEFs of all five levels compared equal to the working
build's (SHA-256 ``f91eec73459e`` slice, ``9e8d0b958ad8`` first revision,
``23a1be893f3a`` second revision, ``ea25891244ad`` and ``a637b7e17362`` the
ECO levels), every sign-off figure of the five levels equalled the
recording run's but the simulation time (``rtl_simulation_s``), and every
report of the own checks of the four tops equalled the recording run's
byte for byte, so the figures of this record stand for this run too.

Verdicts::

   SIGNOFF PASS pb_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS skate_pb: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS skate_pb_revb: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS skate_pb_eco1: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS skate_pb_revb_eco1: 32 passed; not applicable: antenna, faults
   PASS  lock         3 of 3 items passed, 0 s                  (each level)
   PASS  rebuilt      6 of 6 items passed, 0 s                  (each level)
   PASS  record       23 of 23 items passed, 0 s                (pb_slice)
   PASS  record       24 of 24 items passed, 0 s                (each top)
   PASS  frozen       3 of 3 items passed, 419 s                (skate_pb_revb)
   PASS  frozen       4 of 4 items passed, 426 s                (skate_pb_eco1)
   PASS  frozen       4 of 4 items passed, 322 s                (skate_pb_revb_eco1)
   PASS  gatesim      24 of 24 items passed                     (each level)
   PASS  drc          3 of 3 items passed, 608 s                (pb_slice)
   PASS  drc          3 of 3 items passed, 3116 s               (skate_pb, 510 windows)
   PASS  drc          3 of 3 items passed, 3250 s               (skate_pb_revb, 486 windows)
   PASS  drc          3 of 3 items passed, 3277 s               (skate_pb_eco1, 510 windows)
   PASS  drc          3 of 3 items passed, 2690 s               (skate_pb_revb_eco1, 486 windows)
   make signoff: PASS (every sign-off run and own check)

Beside it, DRC ``--seed 4`` ran on four other cores on each ECO level of
the working build (DRC of the change, below).

CI (``.ci/run`` on a clean clone of 695375d, three pinned cores, an empty
HOME) passed in 1,201 s, with the ECO levels' lock, design and bench checks
and the splice's small case (``make test-splice``). On a clean clone of
3937658, which records the release run, CI passed again in 1,385 s on three
pinned cores while the layouts were being rebuilt beside it.

The ECO stage repeats exactly: run again at four threads, each final DEF
has the same SHA-256, and the metal-only trial of release 1.2 (``make
metal-eco ECO_LEVEL=pb_slice``), which keeps incremental routing, wrote the
same DEF and timing summary as before the stage's scripts were split
(SHA-256 ``0cc542e6e1ca``).

DRC of the change
-----------------

Sign-off's DRC reads a fifth of the windows a run. Beside each whole run
(the default draw), ``--seed 2`` to ``--seed 7`` ran on each ECO level's
layout of 5354b62 (the final DEF and GDS are those of a30fdf0), each with
its own output folder:

=================================== ============ ============ ===================
Run                                 Windows      Time         Result
=================================== ============ ============ ===================
First revision, whole run           510 of 2550  2,534 s      PASS, 3 of 3
First revision, ``--seed 2``        510 of 2550  5,710 s      PASS, 3 of 3
First revision, ``--seed 3``        510 of 2550  4,480 s      PASS, 3 of 3
First revision, ``--seed 4``        510 of 2550  5,813 s      PASS, 3 of 3
Second revision, whole run          486 of 2430  2,384 s      PASS, 3 of 3
Second revision, ``--seed 2``       486 of 2430  4,752 s      PASS, 3 of 3
Second revision, ``--seed 3``       486 of 2430  2,761 s      PASS, 3 of 3
Second revision, ``--seed 4``       486 of 2430  5,628 s      PASS, 3 of 3
First revision, ``--seed 5``        510 of 2550  9,193 s      PASS, 3 of 3
First revision, ``--seed 6``        510 of 2550  9,149 s      PASS, 3 of 3
Second revision, ``--seed 5``       486 of 2430  8,651 s      PASS, 3 of 3
Second revision, ``--seed 6``       486 of 2430  8,730 s      PASS, 3 of 3
First revision, ``--seed 7``        510 of 2550  3,930 s      PASS, 3 of 3
Second revision, ``--seed 7``       486 of 2430  3,835 s      PASS, 3 of 3
=================================== ============ ============ ===================

The seed draws ran on four cores beside the recording run (seeds 2 and 3)
and beside the release run (seed 4), the second revision's ``--seed 3`` on
eight after the recording run. Seeds 5 and 6 ran four at once, on three
cores each, and seed 7 two at once, on seven cores each, on a later
machine, on layouts rebuilt there from the committed files (``make
eco1``), whose final DEFs of all five levels have the SHA-256 of the
release run's. No run reported a judged marker.
``scripts/drc_coverage.py`` places each drawn window on the die's grid (85
x 30 windows of 9.931 x 9.918 um in the first revision, 81 x 30 in the
second) by its clipped shapes, and lists the windows that the routing of
every net changed by the ECO crosses (the nets whose DEF routing differs
from the base's: 43 in each). A window that no draw reached is unchecked,
not passed.

The window files of the whole runs and of seeds 2 and 3 were deleted for
disk space after their table had been made, and those of seed 4 went with
its machine, so the tables of seed 4 and of seeds 5 to 7, each made by the
same script from its own folders, were joined with the earlier table
window by window; all list the same 41 and 47 windows under the changed
nets.

=================================== ===================== =====================
Figure                              First revision        Second revision
                                    (whole run, seeds 2   (whole run, seeds 2
                                    to 7)                 to 7)
=================================== ===================== =====================
Windows under the changed nets      41                    47
Drawn by at least one run           39 (32 before seed 4, 43 (38 before seed 4,
                                    36 before seed 5)     43 before seed 5)
Unchecked                           2                     4
Windows under the 20 new nets       48 (with repeats)     42 (with repeats)
Of those drawn                      38 (32 before seed    35
                                    5)
=================================== ===================== =====================

Unchecked windows (column, row from the lower left corner):

- first revision: 6,17 8,17 (seed 4 reached 1,17 2,22 3,22 7,18; seed 5
  reached 1,24 9,17; seed 7 reached 3,24);
- second revision: 4,20 4,21 7,18 8,17 (seed 4 reached 1,17 2,22 3,8 3,22
  6,17; seeds 5 to 7 reached none of the four).

Window 8,17 holds group g15, which took one half of the compare in both
revisions, and no draw reached it, so the used spares of g15 and the ends of
their nets there are unchecked by DRC. In the first revision seed 5 drew
the window beside it, 9,17, which the half, low, pair and quad nets of
that half and g15's low tie cross.

The router's own count on the changed nets is 0: the detailed router of
the held session reported ``Number of violations = 0`` with an empty
violation report on both revisions, and sign-off's routing check
(``router_violations`` 0) passed.

The incremental layouts' draws (whole run, ``--seed 2`` and ``--seed 3``
on each, all PASS with no judged marker) reached 42 of 57 and 49 of 63
windows under their 121 and 140 changed nets.
