Skate-PB integration
====================

Skate-PB is one hard block of the chip, placed once per 400G port group. It
is built in two levels: the slice ``pb_slice``, hardened once and placed
eight times, and the top ``skate_pb``, which holds the slices, the spine
logic and every port of the block. The chip sees only the top. The slice's
views are handed over as well, for flat timing and for LVS of the merged GDS.
There are two revisions of the top. The first (``skate_pb``) is the one the
chip uses now. The second (``skate_pb_revb``) gives up an east strip to the
queue manager and is meant for the next stepping.

These notes are written for chip integration and for the neighbours: the
parser on the west edge, the eight clusters on the north and south edges,
and the queue manager on the east edge.

Hand-off
--------

``make handoff`` writes one folder for each level and revision under
``build/handoff``, once the flow has brought each layout up to date. The
slice's abstract and views are the slice flow's own. The top's are written
from its final database. The second revision joins once its layout exists
(or with ``REVISION=revb``).

======================== ======================================================
File                     Contents
======================== ======================================================
NAME.gds                 the merged layout, with the slices' GDS inside the top
NAME.lef                 the abstract, written from the final database
NAME_slow.lib,           timing views at the kit's SS, TT and FF corners,
NAME_typical.lib,        each written in a session of its own
NAME_fast.lib
NAME.v                   the final netlist, without fill and taps
NAME.spef                the extracted parasitics
NAME.func.sdc,           the constraints of each mode, as sign-off reads them
NAME.shift.sdc
NAME_north.pins (and     the pins of each edge in order along it, with
east, south, west)       direction, layer and position
NAME_spares.txt          the spare cells: group, instance, master, lower left
                         corner (um) and orientation
MANIFEST                 the SHA-256 of every file and the commit of the
                         checkout (``sha256sum -c MANIFEST`` checks it)
======================== ======================================================

The abstracts, pin orders and spare lists are also committed, in
``views/NAME``.
Sign-off's rebuilt check holds them to the hand-off, and ``make
views-commit`` rebuilds the hand-off and commits them again after a layout
changes.

One SPEF serves every corner. The kit's extraction rules hold a single model
(one density model, no corner tables), so an extraction per corner would
give the same file. Sign-off extracts again with its own via resistances, so
its figures can differ from ours by a few picoseconds.

Timing views and on-chip variation
----------------------------------

Each timing view is written from its level's own constraints, so its arcs
and checks already carry that level's on-chip variation: 5% early and late
on cells and nets, and 10% on the memories inside the slice. The arcs from
the clock pin to the outputs and the checks at the inputs are timed with
those derates on the block's own clock and data paths (the fast view's
arc to ``gth_data[123]`` is 152.0 ps, its early path inside the slice). A
level that reads such a view must not derate its cell delays again.

The top reads the slices this way. Its constraints keep 5% early and late
on every cell and net of the top, and set the cell-delay derate of the
``pb_slice`` instances to 1.0, early and late. The nets into and out of the
slices keep the top's 5%, and the views' checks are not derated at the top,
which derates no checks. Derated a second time, the slices' arcs read every
slice-to-top path about 5% of its arc short at the fast corner (7.3 ps on a
cluster output's 139 ps arc) and long at the slow one, and the top's hold
repair bought that difference with about 3,000 buffers (run record "Top
hold buffers").

The other choice, a view written without derates for the top to derate,
would leave the checks at the slices' inputs with no variation at all,
since a derate of cell delays does not reach a library check. The views
therefore keep their derates.

The neighbours read the top's views in the same way: they are written from
the top's functional constraints, so a chip that places ``skate_pb`` sets
the cell-delay derate of that instance to 1.0 and derates only the nets
around it. The flat timing check, which reads the slices as netlists with
their own parasitics and derates every cell once, judges the reading; its
figures stand in the run record.

The memories have no layout in the kit. They stay black boxes in the GDS,
and the LEF of each memory comes from the kit.

The figures below are from the layouts of release 1.4, which its release
run built from a clean checkout and signed off, and whose GDS and DEF the
hand-off carries (run record "Release 1.4, three RTL mends and new
layouts", Release run from a clean checkout).

Outline and placement
---------------------

===================== ================= ========== ==================
Revision              Outline (um)      Origin     Orientation
===================== ================= ========== ==================
``skate_pb``          844.128 x 297.54  lower left R0 as drawn
``skate_pb_revb``     801.922 x 297.54  lower left R0 as drawn
``pb_slice`` (inside) 182.898 x 99.36   lower left R0 north, MX south
===================== ================= ========== ==================

Every view is drawn with the origin at the lower left corner of the die, and
the pin positions count from there. The block may be placed in any
orientation, but the clock enters at the southwest corner as drawn, which
should face the chip's clock spine. The second revision is the first one with
the east 42.206 um (5% of the width) cut off. Its slices, zones and west,
north and south pins keep their places, and the rest of its layout is built
again from the same netlist.

Pins
----

West and east pins are on M4, north and south pins on M5, each at the die
edge. The pin order files in ``views/skate_pb`` give every pin with its
position.

====== ===== ============== ======================================================
Edge   Pins  Span (um)      Ports, in order along the edge
====== ===== ============== ======================================================
west   655   3.0 to 292.0   ``clk`` (y 2.988), ``rst_n``, ``scan_en``,
                            ``scan_in``, ``scan_out`` (15.6 to 97.5), ``in_*``
                            (105.8 to 191.8), the AHB slave with ``hclk`` (y
                            212.172) and ``hresetn`` (199.4 to 292.0)
east   31    134.2 to 163.4 ``desc_*``
north  2700  75.6 to 755.6  ``c0_*`` to ``c3_*``, 675 each, over slices 0 to 3
south  2700  75.6 to 755.6  ``c4_*`` to ``c7_*``, 675 each, under slices 4 to 7
====== ===== ============== ======================================================

Spans are along the edge: y on the west and east edges, x on the north and
south edges. Each cluster's pins stand straight outside its slice, because
the clusters abut.

======== ============== =====================
Column   Span (um)      Clusters
======== ============== =====================
0        75.6 to 188.8  0 (north), 4 (south)
1        264.4 to 377.6 1 (north), 5 (south)
2        453.6 to 566.8 2 (north), 6 (south)
3        642.4 to 755.6 3 (north), 7 (south)
======== ============== =====================

In the second revision the west, north and south pins keep their exact
positions. The east pins keep their order on the new east edge at x =
801.922 um, and ``skate_pb_revb_east.pins`` gives their positions.

Clock
-----

``clk`` enters on M4 at the west edge, 3 um from the southwest corner, and
``hclk`` on M4 in the AHB group. Inside the block a trunk of inverters climbs
the west zone and runs east along the spine to one tap per column of slices.
The port budgets below count from the mean arrival of the clock at the
block's registers, not from the pin. The chip's tree must therefore reach
``clk`` early by that mean latency, so that the block's registers are clocked
with the neighbours' registers.

======== ======= =================== ====================== ==================
Clock    Corner  Mean arrival at the Clock tree paths in    Flat, slices'
                 top's registers     the view (20 ps input  registers included
                 (sign-off)          slew)
======== ======= =================== ====================== ==================
``clk``  slow    486.2 ps            351.2 to 502.4 ps      554.8 ps latest
``clk``  typical 417.1 ps            306.4 to 432.5 ps      not run
``clk``  fast    386.8 ps            288.0 to 402.7 ps      443.5 ps latest
``hclk`` slow    139.6 ps            117.2 to 129.9 ps
``hclk`` typical 107.6 ps            92.5 to 103.5 ps
``hclk`` fast    90.8 ps             79.4 to 90.7 ps
======== ======= =================== ====================== ==================

The table gives the first revision. The second revision's flat latest
arrival is 528.6 ps at the slow corner and 423.1 ps at the fast one (own
checks of the release run).

The views carry the range as the minimum and maximum clock tree path of each
clock pin, which a tree builder reads as the pin's own insertion delay.
Behind each slice's clock pin the slice's registers are clocked a mean of
141.1 ps later at the slow corner (96.0 ps fast, the slice flow's clock
means), and the top balances the slices' pins against its own registers with
that latency. Counted flat, the port registers of both levels lie within
16.9 ps of their mean at the slow corner and 12.5 ps at the fast one.
The flat insertion delay meets the requirement of at most 595 ps and the
block's own aim of 560 ps.

Port budgets
------------

Each budget is the delay that the neighbour may take outside the block,
counted from the mean clock arrival at the block's registers (``at_mean_arrival``
in the constraints, which picks the register nearest the mean as the
reference). An input delay is the time from the neighbour's register clock to
our pin, and an output delay the time our pin must be ahead of the
neighbour's register clock. The minimum of each is 0. The budgets hold in the
functional mode.

============= =============================== ========= ========= ==========
Interface     Ports                           Input     Output    Clock
============= =============================== ========= ========= ==========
Ingress       ``in_*``                        470 ps    470 ps    ``clk``
Descriptor    ``desc_*``                      425 ps    425 ps    ``clk``
Clusters      ``c0_*`` to ``c7_*``            330 ps    380 ps    ``clk``
AHB-Lite      ``h*``                          1.25 ns   1.25 ns   ``hclk``
Scan          ``scan_*``                      25%       25%       its chain's
============= =============================== ========= ========= ==========

The constraints take a BUFx4 (LVT) as the driver of every input, and loads of
5 fF on the cluster outputs and 10 fF on every other output. In shift mode
every port has a quarter of the 10 ns period. The slice's own budgets are
derived from these inside the top (Slice floorplan, Port budgets) and concern
only the flat analysis of the block.

The neighbours take the chip clock at the same latency as the block's
registers, which is what lets the budgets count from the mean. A neighbour
whose registers are clocked earlier or later than that mean spends the
difference out of its budget.

Power
-----

The top's supply pins are its M7 straps. They run north to south across the
whole die, 0.544 um wide, and alternate VSS and VDD on a 10.8 um pitch.

==== ====== ============================= ===========================================
Net  Straps First strap (x, um)           Notes
==== ====== ============================= ===========================================
VSS  78     1.618                         full height
VDD  81     7.018                         78 of full height, and three more at x =
                                          225.7, 414.7 and 603.8 um over the slice
                                          rows only
==== ====== ============================= ===========================================

The chip's grid lands on these straps from M8, which runs east to west. The
top's drop figures assume a feed along every M7 strap, so every strap should
be joined.

The block draws 411.4 mW at the typical corner (0.7 V) on the testbench's
workload, which is 588 mA on each of VDD and VSS. Each slice draws 47.5 mW
(68 mA) of it, and the memories' power rests on the requirements' figures
(6 mW for each 256x128 macro and 2 mW for each 256x32 macro), so these are
estimates.

The requirements allow 3% of static drop on each rail, counted from the
block's supply pins. It is shared between the levels, because their drops
add: the slice keeps 1% (``signoff/pb_slice.limits.toml``) and the top 2%
(``signoff/skate_pb.limits.toml``). The whole 3% is therefore spent inside the
block, and the chip's own drop down to the M7 straps is not part of it. The
slice drops 0.44% and the top 1.11%, each within its share.

Layers and blockages
--------------------

The top uses M1 to M7 (signals on M2 to M7, clocks on M4 to M7), and its
abstract blocks M1 to M7 over the whole outline. The chip can route over the
block on M8 and M9 only, and reaches the pins on M4 and M5 from outside the
die edge. The slice uses M1 to M6 and its abstract blocks M1 to M6, so the top
crosses the slices on M7 alone.

The memories are inside the slices and need nothing from the chip.

The east strip
--------------

In the second revision the queue manager takes the strip from x = 801.922 um
to 844.128 um of the first revision's outline, over the whole height. Nothing
of the block lies in it. The descriptor stage keeps 12 um east of the slices,
west of the strip, and the cluster pins end at x = 755.6 um.

What goes to the queue manager's owner for acceptance is the second
revision's abstract (``views/skate_pb_revb/skate_pb_revb.lef``) with its east
pin order (``skate_pb_revb_east.pins``) and this section. Acceptance is given
outside this repository and is awaited. The second revision is built from
the frozen RTL and constraints, and its views join the hand-off once its
layout is finished.

Resets
------

Both resets are active low and asynchronous at the pins, and each passes a
two-flop synchronizer inside the block. Skate-PB interface (Resets) gives
what each does in full.

============ ======= ============== ==============================================
Reset        Clock   Minimum length Alone
============ ======= ============== ==============================================
``rst_n``    clk     8 cycles       Empties the block. Every input port stays not
                                    ready until the AHB registers have arrived
                                    after the reset ends. The AHB registers keep
                                    their values.
``hresetn``  hclk    4 cycles       Returns the AHB registers to their reset
                                    values and sends them to the core, while
                                    stored packets and traffic go on.
============ ======= ============== ==============================================

The clusters share ``rst_n`` with the block. A cluster must return its first
gather credit only after it has seen its gather request ready high following
the end of ``rst_n``.

Scan
----

The block has 19 chains, each in one clock domain, so no lockup latch is
needed. In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz from
the tester. Every ``scan_out`` is 0 while ``scan_en`` is 0. Every functional
flop is on a chain except the first stage of each synchronizer, which is a
plain flop. The spare flops are tied off and on no chain.

======== ========================= ======= =====================
Chains   Registers                 Clock   Length
======== ========================= ======= =====================
0 to 15  slice s has 2s and 2s+1   clk     2,703 and 2,702
16, 17   the top's                 clk     4,352 and 4,352
18       the top's AHB side        hclk    245
======== ========================= ======= =====================

A load therefore takes 4,352 shift cycles, 43.5 us at 100 MHz.

Timing views
------------

The views are written from the final database with its extracted SPEF, one
corner in each session, because with several corners loaded the fast view
takes the slow clock-to-output and hides hold misses. Their constraints are
the functional ones without the input drivers, since write_timing_model
would count the driver of the clock port into every arc (about 25 ps on
ASAP7), and without the case analysis on ``scan_en``. The views therefore
hold both the functional arcs and the shift arcs, including ``scan_en`` to
``scan_out``.

To use them:

- Read ``skate_pb_slow.lib`` and ``skate_pb_fast.lib`` (and the typical view
  where the chip times a typical corner) as the block's cell at the matching
  corner, one corner at a time.
- Hold ``scan_en`` at 0 in the functional mode and at 1 in shift, by case
  analysis in the chip's constraints.
- Derate the views no further. Their setup, hold and delay arcs already carry
  the block's 5% on-chip variation (10% on the memories). The clock tree path
  tables carry none.
- Give the block's inputs the chip's own drivers. The views assume none.

What they leave out:

- The memories have a typical view alone, used at every corner with a 10%
  derate. Every slow and fast figure through a memory is an estimate.
- Paths inside the block are not in the views. Sign-off times them, and flat
  timing of the chip must read the netlists and SPEF of both levels (the
  slice's once for each of the eight instances).
- The view writer leaves out exceptions given with ``-through`` or ``-to``.
  The setup cuts from ``scan_in`` to the slices and through the slices'
  ``scan_out`` are therefore timed in the views, which makes those arcs
  pessimistic in the functional mode.
- The constraints source the sign-off command's ``sdc.tcl`` for
  ``at_mean_arrival``. A chip flow without it sets the same budgets against
  the block's mean clock arrival from the table above.

Spare cells
-----------

Every level holds groups of spare cells in its base layers, so that a late
fix can be made in metal alone (the floorplan notes, Spare cells). A group
is one fixed row of 15 cells (two NAND2, two NOR2, two inverters, AOI22,
OAI22, AO22, XOR2, BUFx2, BUFx4, the HB2 delay cell, a flop and a flop with
asynchronous set and reset) and two tie cells. Every input is tied by the
group's own tie cells and every output is open, so an unused spare only
leaks. ``NAME_spares.txt`` lists them.

============= ====== ===== ===========================================
Level         Groups Cells Farthest placed cell from a group
============= ====== ===== ===========================================
``pb_slice``  10     170   30.6 um
``skate_pb``  56     952   37.8 um, in both revisions
============= ====== ===== ===========================================

A later change uses them as follows.

- Write the change as a script of calls to the stage's procs
  (``flow/spares/metal_eco.tcl``). ``spare_chain`` puts the nearest free
  spares of the given kinds in series ahead of some loads of one net
  (``flow/spares/trial_pb_slice.tcl`` is an example). ``pick_spare`` takes
  the nearest group to a point that still has a free spare of the kinds
  given, ``wire_spare`` joins its inputs to nets or to the group's other tie
  net, and ``move_loads`` moves pins to a new net. A spare is free while
  every pin is on its group's ties.
- ``make metal-eco ECO_LEVEL=NAME ECO_CHANGE=SCRIPT`` wires the change into
  a copy of the routed database, routes only the changed nets and the tie
  nets that lost a load, and writes ``build/metal_eco/NAME``. It stops if a
  cell was added, removed, resized or moved, and lists the used spares with
  their nets in ``spares_used.tsv``.
- ``make metal-eco-signoff ECO_LEVEL=NAME`` runs sign-off's frozen check
  with the base layers held, equivalence and timing on the result.
- A functional change is written in the RTL as a patch and synthesized, so
  that equivalence has a netlist to hold the layout to, and its terms are
  mapped onto spares in the change script. A spare flop takes its clock from
  a leaf net of the tree, which the change must time.

Changes from release 1.3
------------------------

Release 1.4 mends three faults of the RTL (the crossbar's grant per lane,
double frees of chunks that wait in the distributor's pointer queue, and
the register snapshot after a long ``hresetn``), makes DROPS stop at 0xFFFF
in the RTL, and lays out every level again. The metal-only levels of release
1.3 (``skate_pb_eco1``, ``skate_pb_revb_eco1``) are replaced and no longer
handed off.

A neighbour must take again the GDS, netlists, SPEF and timing views of
every level, and the slice's functional constraints, whose grant loop
budget changed (Slice floorplan, Port budgets). The abstracts, pin orders
and spare lists of all three levels equal those of releases 1.2 and 1.3
(sign-off's rebuilt check holds them to the committed views), and the top's
constraints are unchanged, so the second revision's abstract is the one
that awaits the queue manager's acceptance.

Open items
----------

These stand in the README, and the first also in ``signoff/pending``. Each
can change a figure above.

- The slice's own clock tree is 154.9 ps at the slow corner against the
  plan's 150 ps. The block's flat figures meet their limits.
- The second revision's setup slack is +1.8 ps in sign-off (an ingress
  input, ``in_valid``), so the ingress budgets of that revision have almost
  nothing in hand.
- The RTL check of both tops needs a list of registers that it cannot pair
  (run record "Release 1.4, three RTL mends and new layouts"); the
  equivalence script proves the first
  revision's final netlist equal to the RTL.
- The queue manager's acceptance of the second revision's abstract is
  awaited.
