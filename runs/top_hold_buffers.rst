Top hold buffers
================

Release 1.0.1 placed 13,207 hold buffers at the top of the first revision
and 13,093 in the second, more than the top's 8,927 flops. This record traces
them to their causes on the layouts of release 1.0.1, weighs each term, and
gives the fixes that were tried, the two that were kept, and the figures
before and after.

The layouts of release 1.0.1 were rebuilt from commit 8e4738d on a new
machine: the slice's flow, the top's synthesis and both revisions' flows, at
the pinned thread counts. Their final summaries equal those of the release
(first revision +5.9 ps setup, +7.5 ps fast hold; second +1.0 and +6.9 ps),
and the hold buffers count the same.

How the trace was made
----------------------

``make hold-trace [REVISION=revb]`` runs ``scripts/hold_trace.tcl`` in the
router three times and ``scripts/hold_trace.py`` once:

- on the final database with the flow's extracted parasitics: each hold
  buffer, the driver at the head of its chain and the pins past its end, and
  each end's worst hold path in both modes at both corners, clock paths
  expanded; each repair and port buffer tree from its driver to its loads;
- on the clock-tree database as built, for the ends of that stage's chains;
- on the clock-tree database with all its hold buffers taken out
  (``remove_buffers``) and wires estimated from placement, which is the
  state that the clock-tree stage's hold repair saw: the same ends' paths,
  and the early and late clock arrival of every register, clock gate and
  slice clock pin at both corners.

The Python script places each buffer in the repair call that inserted it
(by the stage DEFs that first hold it and the order of names within the
stage, against the counts in the stage logs), classes its end by the pins
where the end's worst path starts and ends, and splits each path's slack
into terms. The clock term, the capture clock's late arrival less the launch
clock's early one and the shared-path credit, is split into the skew of the
two registers' mean arrivals and the early-to-late spread. A path launched
by a slice also shows the second derate of the view's arc, 1/0.95 - 1 of
the arc. The script fails on a missing file, an unparsed path report, an
end with no path, or a stage whose log and DEF disagree on the count.

The tables below are its output for release 1.0.1's layouts (first revision
13,207, second 13,093). "Before repair" is the fast corner's slack of the
end on the clock-tree database with its hold buffers out; "as built" is on
the final database.

Trace of the first revision (release 1.0.1)
-------------------------------------------

"Cluster requests, credits" are the cluster inputs that enter a slice
(``hdr_req_*``, ``gth_req_*`` and ``gth_credit``). Every hold buffer came
from a functional-mode repair except 371 from the
shift-mode pass of the clock-tree stage. By stage: clock tree 12,381 (27 in
the setup repair's own hold step, 11,983 functional, 371 shift), global
route 33, ECO 793 (the cluster-output pass).

============================= ======= ===== ========================================= ============ =============================================
Class                         Buffers Ends  Typical path                              Before       Cause (buffers)
                                                                                      repair
============================= ======= ===== ========================================= ============ =============================================
Cluster outputs               8,106   4,505 ``u_slice7/hdr_rsp_data[487]`` to         -2.9 ps      output budget against the reference's late
                                            ``c7_hdr_rsp_data[487]``                  (median;     arrival, credit only to the trunk's split
                                                                                      worst -14.1) (5,614); padding of ends that met the margin
                                                                                                   (1,098); later stages (804); the slice view
                                                                                                   derated a second time (590)
Ingress                       4,105   636   ``in_data[94]`` to                        -68.2 ps     input budget: early reference against late
                                            ``u_ingress.g_entry[1].data[94]``         (worst       capture with no shared credit (4,084); later
                                                                                      -85.1)       stages (16); padding (5)
Cluster requests, credits     749     216   ``c3_gth_req_head[6]`` to                 -28.8 ps     input budget (749)
                                            ``u_slice3/gth_req_head[6]``              (worst
                                                                                      -42.8)
Scan Q to SI, top flops       169     161   ``u_distributor.queue_read[2][1]`` to     +7.1 ps      skew of the mean arrivals (68); padding (52);
                                            ``u_ingress.g_entry[0].in_range`` SI      (worst       spread beyond the shared credit (44); later
                                                                                      -29.6)       stages (5)
Descriptor                    57      25    ``desc_ready`` to                         -15.2 ps     input budget (56); later stages (1)
                                            ``u_desc.desc_length[2]``                 (worst
                                                                                      -58.3)
Slice outputs to crossbar     11      11    ``u_slice4/xq_index[8]`` to an arbiter    +9.5 ps      padding (8); the slice view derated a second
                                            register                                               time (2); skew (1)
Scan ports                    5       1     ``scan_in[16]`` to a distributor SI       -58.2 ps     input budget (5)
Top register to register      4       2     a spine supply stage to the next          +23.3 ps     spread beyond the shared credit (3); padding (1)
AHB side                      1       1     ``hwdata[0]`` to ``u_ahb``                +4.0 ps      input budget (1)
Write bus, clock-gate enables 0
============================= ======= ===== ========================================= ============ =============================================

Typical paths term by term at the fast corner, before repair (ps; the
clock term is the capture clock's late arrival less the launch clock's early
one, less the shared-path credit):

================ ========= ======= ================ ======= ======= ============ ======== ======= ======
Class            Launch    Capture Credit (CRPR)    Skew of Spread  Data (slice  Hold     Uncer-  Slack
                 clock     clock                    means           arc)                  tainty
================ ========= ======= ================ ======= ======= ============ ======== ======= ======
Cluster output   273.2     465.3   31.6             +113.4  +47.1   165.5        0.0      8.0     -2.9
                 (slice                                             (139.3, of
                 pin)                                               which 7.3
                                                                    the second
                                                                    derate)
Ingress          378.2     458.9   0.0              -6.3    +86.9   24.8         4.3      8.0     -68.2
                 (ref.)
Cluster request  378.2     343.7   0.0              -113.2  +78.7   31.6         86.9     8.0     -28.8
                 (ref.)    (slice                                                (view)
                           pin)
Scan Q to SI     370.4     460.2   74.6             +3.5    +11.7   37.0         6.7      8.0     +7.1
================ ========= ======= ================ ======= ======= ============ ======== ======= ======

The cause column names, for each buffer's end, the first term in this order
whose removal leaves the end at or above the clock-tree stage's 8 ps margin:
the end met the margin already (padding); the slice view's second derate;
the port budget (input or output); the skew of the mean arrivals; the
spread. A buffer that a later stage inserted is counted as "later stages".
This order is the script's; the rebuilds below measure what each fix
actually saves, which is larger than the per-end count for the second
derate, because the repair does not stop at the margin.

Trace of the second revision (release 1.0.1)
--------------------------------------------

13,093 hold buffers: clock tree 12,165 (29 in the setup repair, 11,873
functional, 263 shift), global route 13, ECO 915 (912 in the cluster-output
pass, 3 in the ECO's own hold repair).

============================= ======= ===== ========================================= ============ =============================================
Class                         Buffers Ends  Typical path                              Before       Cause (buffers)
                                                                                      repair
============================= ======= ===== ========================================= ============ =============================================
Cluster outputs               8,056   4,801 ``u_slice4/hdr_rsp_data[41]`` to          -0.6 ps      output budget (4,918); padding (1,232); the
                                            ``c4_hdr_rsp_data[41]``                   (worst       slice view derated a second time (990); later
                                                                                      -13.8)       stages (916)
Ingress                       4,050   639   ``in_data[67]`` to                        -68.3 ps     input budget (4,042); later stages (3);
                                            ``u_ingress.g_entry[1].data[67]``         (worst       padding (1); no path before repair (4)
                                                                                      -82.3)
Cluster requests, credits     768     232   ``c2_hdr_req_index[6]`` to                -28.1 ps     input budget (768)
                                            ``u_slice2/hdr_req_index[6]``             (worst
                                                                                      -39.8)
Descriptor                    93      31    ``desc_ready`` to                         -26.8 ps     input budget (88); padding (3); later stages
                                            ``u_desc.desc_length[6]``                 (worst       (2)
                                                                                      -69.3)
Scan Q to SI, top flops       90      79    an arbiter register to the next one's SI  +6.6 ps      spread (46); padding (25); skew (18); later (1)
Slice outputs to crossbar     17      16    ``u_slice*/xq_*`` to an arbiter register  +6.6 ps      the slice view derated a second time (7);
                                                                                                   padding (4); later stages (4); skew (1)
Top register to register      10      7                                               +5.5 ps      spread (6); padding (3); skew (1)
Scan ports                    7       1     ``scan_in[16]`` to a distributor SI                    input budget (7)
AHB side                      2       2                                                            input budget, later stage
============================= ======= ===== ========================================= ============ =============================================

The terms weighed
-----------------

- **Clock skew between the launching and capturing registers.** Small
  where both are top registers: the ingress entries' mean arrival lies
  6.3 ps before the reference register's, the descriptor's 2.4 ps. It is
  large only between a slice's clock pin and the top (113 ps), which is the
  slice's own insertion delay and stands in the view's arcs and checks, so
  it cancels.
- **The slices' views derated again.** The view's arc from ``clk`` to a
  cluster output (139.3 ps at the fast corner on the typical path) already
  carries the slice's early derate, and the top took 5% off it again:
  7.3 ps. Against a median slack of -2.9 ps before repair and an 8 ps
  margin, that decided about half of the cluster outputs.
- **The min 0 budgets at the ports.** An input's hold counts from the early
  clock arrival of the reference register to the late arrival of the
  capturing one, and the timer gives no credit for the clock path that the
  two share, since the reference is no launching register. The whole
  early-to-late spread of the tree, 87 ps at the fast corner after a 420 ps
  tree, stands against every input (both the router's timer and sign-off's
  show 0.0 ps of credit on these paths). An output's hold counts to the
  reference's late arrival and gets credit only up to the trunk's west/east
  split (31.6 ps). These budgets and their min 0 delays are the
  specification's and stay; the inputs' delay is what the ingress, the
  descriptor, the cluster requests and the scan inputs need.
- **The repair's own margin against the 8 ps uncertainty.** The tree's
  repair keeps 8 ps in hand on top of the uncertainty, and it also keeps
  slack at ends that met the margin (1,098 buffers on the cluster outputs of
  the first revision, 1,232 on the second) and aims past it: the ends it
  repaired lay at a median of +28.5 ps on the clock-tree database as built
  and +35 ps on the final one. The smallest buffer gives 11 to 17 ps, so a
  2 ps miss took two buffers. The margin stays; its padding was tried below.
- **The chains' stitching by location.** 169 buffers on the first revision
  (90 on the second) stand between a top flop's output and the next flop's
  scan input, 1.3% of the count. Stitching by clock arrival was not tried:
  it could save at most these.
- **A buffer inserted by one mode's repair that the other did not need.**
  The shift pass inserted 371 (263): on the first revision 178 on cluster
  outputs and 147 on ingress inputs, ends that the functional pass had left
  under its margin ("Unable to repair all hold checks within margin") and
  that shift mode times the same way, and 5 on scan paths. A single pass over
  both modes would still need them.

Repair and port buffers by net class
------------------------------------

The same run counts the 30,967 repair and port buffers of the first
revision by the nets they serve, with the span of each buffered tree (half
the perimeter of the box round its driver and loads):

================================= ====== ======= =========== ============
Net class                         Trees  Buffers Span (mm)   Buffers/mm
================================= ====== ======= =========== ============
Crossbar requests and returns     4,509  13,392  1,007.8     13.3
Write bus into the slices         1,263  7,298   440.8       16.6
Cluster ports (one each)          5,400  5,400   25.7
Top logic                         2,476  3,625   212.7       17.0
Scan enable and chains            31     797     14.1        56.6
Ingress, AHB, descriptor, other   316    452     22.4
================================= ====== ======= =========== ============

The spine's count follows from its wire lengths and bus widths: the
crossbar's 4,509 nets and the write bus's 1,263 span on average 224 um and
349 um, and take one buffer for every 60 to 75 um of span, about three and
six a net, the same density as the top's own logic (17 a mm). The cluster
ports take exactly one buffer a port. No change was asked there and none
was made.

Fixes tried
-----------

Each was a whole rebuild of the top from its floorplan or its stage, in a
folder of its own, counted from the stage logs (``Inserted N hold buffers``)
and on the final DEF. The trace decided what to try; each was judged on the
routed layout by the flow's final summary, the flat timing check and, for
the ones kept, ``signoff run --only timing``, since the whole flow of a
revision takes about ten minutes here.

=== ============================================== ================ =========================================================
Run Change                                         Hold buffers     Verdict
                                                   (first revision)
=== ============================================== ================ =========================================================
0   release 1.0.1                                  13,207           (clock tree 12,381, global route 33, ECO 793)
A   the clock-tree stage's repair keeps nothing    13,151           rejected: clock tree 10,942, but global route added
    at ends that meet its 8 ps margin                               1,153 and the ECO 1,056; the padding was standing in for
    (``hold_misses_only``)                                          what routing takes away
B   the slices' cell delays taken as their views   10,241           kept: clock tree 9,328 (functional pass 9,061 against
    give them (derate 1.0 on the pb_slice                           11,983); the cluster outputs fell from 8,106 to 5,156
    instances, 5% kept on nets)
C   B, and the ingress entries' clock gates hung   13,869           rejected: slow setup -162.9 ps; the entries, clocked
    on their column's tap, two stages ahead                         45 ps earlier, moved the delay onto their own paths to
                                                                    the write bus and the distributor
D   B and A, and the repair aimed at the margin    (8,134 at the    not judged: ``hold_beyond 0`` left the stage exactly as
    (``hold_beyond 0``)                            tree)            B with A; detailed routing of both left 5 shorts at
                                                                    (74, 295) um in the west zone and extraction refused
                                                                    the layout
E   delay cells (HB1 to HB4) freed for every       5,681            the delay per cell, not the count of ends, set the count
    hold repair
F   B and E                                        4,127            kept; second revision 6,023
G   B, E and A                                     5,600            rejected: global route added 2,283
H   F, and the ECO's repair of the inputs against  4,129            kept; second revision 6,037
    the reference that the flat check and sign-off
    take at the fast corner
=== ============================================== ================ =========================================================

Run H is the flow of this record. The candidates of the task were weighed
as follows:

- Stitching the chains by clock arrival or skew group: not tried. Scan
  paths between top flops hold 169 buffers (90 on the second revision).
- The slices' views derated once: kept (B). The views keep their derates
  and the top takes the slice instances' cell delays at 1.0 (integration
  notes, Timing views and on-chip variation, which give the reasoning).
  Sign-off's constraint check names it as an instance derate under 5% with
  the reason that both top configurations give (``depth_derates``). In the
  flat check the two lines meet only the slices' hierarchical instances and
  change no delay: a cluster output's path read the same with and without
  the global derate set again after them.
- Bringing a register group's clock to where its paths need it: tried on
  the ingress (C) and rejected. The ingress entries' mean arrival is
  already the top's mean (6.3 ps before the reference register); their
  inputs miss by the tree's early-to-late spread, which no shift of the
  group's arrival removes without moving the same delay onto the paths
  that the group launches.
- A single repair pass over both modes: not tried. The shift pass added 371
  (263), on ends that the functional pass had left under its margin.

The ingress, the descriptor and the cluster requests keep their delay: it
is the input budget's, and only the number of cells that carry it changed.
With the delay cells the ingress needs 2.6 cells a port (1,738 on 681 ends)
where it took 6.5 buffers (4,105 on 636).

Flat hold at the inputs
~~~~~~~~~~~~~~~~~~~~~~~

Run F read +0.4 ps in the flat check on sign-off's parasitics of the first
revision (the flat check run by hand on the netlist and SPEF of a ``signoff
run --only timing``). A first input pass in the ECO, against each side's
register nearest the top's mean at the fast corner, brought the first
revision to +4.4 ps, but left the second at -4.6 ps there (sign-off read
+1.1 ps): on the second revision the slices' registers were clocked 5.4 ps
before the top's at the fast corner, so the flat check's reference, the
register nearest the mean over all registers, lay 5 ps earlier than any
that the top's registers alone give. The ECO therefore repairs the inputs
that count from ``clk`` against the earliest of three registers: each
side's register nearest the top's mean at the fast corner, and the top
register nearest the mean over all the block's registers, the slices' taken
at their clock pin's arrival plus the slice's mean register latency (104.4
ps at the fast corner and 151.2 ps at the slow one, from
``flow/pb_slice/clock_means.tcl``). That pass added 2 cells on the first
revision and 14 on the second (run H), and the flat check on sign-off's
parasitics then read +6.3 and +3.4 ps.

Checks of the script
~~~~~~~~~~~~~~~~~~~~

``hold_trace.py`` stopped on run H's stage log before its list of repair
calls was brought up to date ("eco.log: 5 repair calls, the stage script
makes 4"), and on a register of ``hclk`` and a clock gate that its arrival
file first left out; each was mended in the script and the run repeated.

After
-----

Run H at commit c8f1be4, rebuilt from that commit's files in the working
build (the same DEF as the first build of run H). The figures of sign-off
are from ``signoff run --only timing`` on those layouts; the whole sign-off
run of the same layouts follows below and gave the same slacks.

Hold buffers by class:

=================================== ============ ============ ============ ============
Class                               First, 1.0.1 First, now   Second,      Second, now
                                                              1.0.1
=================================== ============ ============ ============ ============
Cluster outputs                     8,106        1,791        8,056        3,426
Ingress                             4,105        1,738        4,050        2,074
Cluster requests into the slices    749          371          768          371
Scan Q to SI, top flops             169          168          90           59
Descriptor                          57           44           93           80
Others                              21           17           36           27
All                                 13,207       4,129        13,093       6,037
=================================== ============ ============ ============ ============

The hold cells now are 797 HB1, 910 HB2, 1,247 HB3, 628 HB4 and 547
buffers on the first revision, and 1,626 HB1, 2,041 HB2, 1,103 HB3, 491
HB4 and 776 buffers on the second.

Placed cells by kind (``scripts/cell_counts.py``; the second revision
counted against the first revision's synthesis, which it reads):

================================ ============ ============ ============ ============
Cells                            First, 1.0.1 First, now   Second,      Second, now
                                                           1.0.1
================================ ============ ============ ============ ============
Synthesized                      32,089       32,029       32,089       32,029
Flops                            8,927        8,927        8,927        8,927
Clock gates                      277          277          277          277
Other logic                      22,971       22,876       22,990       23,152
Tie cells                        28           28           28           28
Clock tree buffers and inverters 719          755          641          681
Hold buffers                     13,207       4,129        13,093       6,037
Repair and port buffers          30,967       30,881       30,853       29,748
Placed                           77,096       67,873       76,809       68,850
================================ ============ ============ ============ ============

The synthesized count changed with the constraints (the slices' derate is
read by synthesis too).

=================================== ============== ============== ============== ==============
Figure                              First, 1.0.1   First, now     Second, 1.0.1  Second, now
=================================== ============== ============== ============== ==============
Top cell area (without fill, taps)  9,921 um2      9,054 um2      9,956 um2      9,130 um2
Routed wirelength                   2,310,147 um   2,283,287 um   2,323,214 um   2,231,631 um
Sign-off setup, worst (SS)          +16.6 ps       +7.4 ps        +9.5 ps        +3.2 ps
Sign-off hold, worst (FF)           +3.0 ps        +2.8 ps        +6.4 ps        +4.6 ps
Flat fast hold, flow's parasitics   +4.0 ps        +7.3 ps        +6.9 ps        +7.9 ps
Flat fast hold, sign-off's SPEF     +2.1 ps        +6.3 ps        not run        +3.4 ps
Flat cluster outputs (flow's)       +14.0 ps       +15.1 ps       +24.4 ps       +40.4 ps
Flat slow setup (flow's)            +14.8 ps       +10.1 ps       +14.3 ps       +15.9 ps
=================================== ============== ============== ============== ==============

The 1.0.1 columns are the release run's where it gave the figure (cell
area, sign-off slacks) and the rebuilt layouts' otherwise (wirelength, flat
figures). The top cell area of the layouts is summed from the kit's LEF
sizes, which gives the release run's 9,956 um2 on the rebuilt second
revision.

The worst sign-off paths are inputs now: setup at the slow corner from
``in_bytes[6]`` to ``u_ingress.head_bytes[6]`` (first revision) and from
``desc_ready`` to ``u_desc.desc_length[13]`` (second), which carry delay
cells for hold; hold at the fast corner from ``in_data[202]`` and
``in_data[37]`` to the ingress entries. The setup slack of these input
paths fell with the delay that hold puts on them (+16.6 to +7.4 ps, +9.5
to +3.2 ps): a delay cell is slower at the slow corner, relative to its
fast delay, than the buffers were.

Whole sign-off run of the layout commit
---------------------------------------

``make signoff RECORD=1`` in the working checkout at commit fcc2499 (layout
inputs those of c8f1be4; later commits change docs, records and the trace
script only), beside the locked limits, 11,004 s::

   SIGNOFF PASS pb_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS skate_pb: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS skate_pb_revb: 31 passed; not applicable: antenna, faults, record
   PASS  drc          3 of 3 items passed, 4388 s     (skate_pb, 510 windows)
   PASS  drc          3 of 3 items passed, 4888 s     (skate_pb_revb, 486 windows)
   PASS  frozen       3 of 3 items passed, 252 s      (skate_pb_revb)
   PASS  gatesim      24 of 24 items passed           (both tops)
   make signoff: PASS (every sign-off run and own check)

Top DRC with other draws of windows, each ``signoff run --only drc --seed
N`` with its own output folder, beside the recording run on the same
layouts, two cores each:

================================ ============ ============== ================
Run                              Time         Windows        Result
================================ ============ ============== ================
First revision, ``--seed 2``     9,842 s      510 more       PASS, 3 of 3
First revision, ``--seed 3``     9,746 s      510 more       PASS, 3 of 3
Second revision, ``--seed 2``    9,435 s      486 more       PASS, 3 of 3
Second revision, ``--seed 3``    not finished 486 more       not finished
================================ ============ ============== ================

The second revision's ``--seed 3`` ran on one core and had written 263 of
its 486 windows' reports when the session's time for landing came; it has
no result. It was run again beside the release run, on two cores, and
passed in 10,112 s (run record "Release 1.1, the top's hold buffers cut").

The 1.0.1 columns give release 1.0.1's run where its record names the
figure (slacks, cell area, power) and the record of release 1.0 otherwise
(wire length), which that run matched within 2%. The record check is not
applicable in a recording run; the run wrote its
figures to ``runs/signoff.csv``, committed alone as b5a8ae3. The slice's
figures equal those of release 1.0.

============================== ============== ============== ============== ==============
Figure (sign-off)              First, 1.0.1   First, now     Second, 1.0.1  Second, now
============================== ============== ============== ============== ==============
Setup, worst (SS)              +16.6 ps       +7.4 ps        +9.5 ps        +3.2 ps
Hold, worst (FF)               +3.0 ps        +2.8 ps        +6.4 ps        +4.6 ps
Cell area                      9,921 um2      9,054 um2      9,956 um2      9,130 um2
Wire length                    2.309e6 um     2.283e6 um     2.322e6 um     2.232e6 um
Power, typical                 410.8 mW       410.1 mW       410.7 mW       409.4 mW
Synthesized cells              32,089         32,029         32,089         32,029
============================== ============== ============== ============== ==============

Power fell by only 0.2% and 0.3%: sign-off's typical power is mostly the
slices', the clock's and the memories', and the hold cells that went were
the smallest buffers. On the second revision, summed from the kit's LEF
sizes, the hold cells covered 1,140 um2 in release 1.0.1 and cover 450 um2
now, of a cell area that fell by 826 um2.

Own checks in the same run (``make checks``, on sign-off's netlists and
parasitics):

================================ ====================== ======================
Check                            First revision         Second revision
================================ ====================== ======================
Flat fast hold, worst            +6.60 ps               +4.51 ps
Flat fast hold, cluster outputs  +13.43 ps or more      +38.52 ps or more
Flat fast hold, cluster inputs   +39.17 ps or more      +37.06 ps or more
Flat slow setup, worst           +13.7 ps               +18.1 ps
Insertion delay, flat            538.5 ps SS, 429.1 FF  539.2 ps SS, 431.0 FF
Clock skew, flat (SS)            27.9 ps                34.7 ps
Port registers from the mean     10.5 ps SS, 10.7 FF    13.5 ps SS, 13.3 FF
SLVT share of the block          1.2%                   1.2%
Scan flush, reset from X         pass                   pass
================================ ====================== ======================
