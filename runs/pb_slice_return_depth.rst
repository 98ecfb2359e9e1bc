Slice, cells against RETURN_DEPTH
=================================

RETURN_DEPTH is to be set to the depth nearest 23,000 cells per slice among
those that meet gather_solo_pct. We synthesized the slice at the two ends of
the accepted range, with the RTL of "Align the read-out and walker
declarations" and only the package's depth changed, beside the run at the
planned depth.

=========== ======= ========= ==================== ===============
Depth       Cells   Registers Standard cells (um2) Slice width (um)
=========== ======= ========= ==================== ===============
8           11,773  4,287     1,936.9              169.1
12          13,539  4,839     2,229.8              176.0
15          14,184  5,253     2,399.4              180.1
=========== ======= ========= ==================== ===============

The standard cell area is synthesis' total less the memories' Liberty area
(5,847.7 um2). The width is the core width of the floorplan notes' rule
(cells at scan size and macros at 50% of a 97.2 um core), before the 2.16 um
of margins. Each
beat of depth adds about 140 registers. Every depth in the range stays far
below 23,000 cells, so the rule picks 15 if it meets gather_solo_pct.

All three met the clock by synthesis' own estimate (5, 3 and 0 ps to spare).
Not checked: placement or timing of depths 8 and 15.

Choice
------

We set RETURN_DEPTH to 15, the depth nearest 23,000 cells. It also meets
gather_solo_pct. The testbench in the four-state simulator, on the RTL of
"Hold the return multiplexers' assertions off while the reset is unknown too"
with only the depth changed, gave:

=========== =============== ========== ================
Depth       gather_solo_pct gather_pct gather_short_pct
=========== =============== ========== ================
12          100.0           96.1       83.3
15          100.0           97.2       87.6
=========== =============== ========== ================

The depth 12 figures are the Verilator runs of the same testbench on the RTL
before the depth change. At 12 the short-packet rate (1- and 2-chunk packets
to every port, ingress at full rate) misses the 85% of the plan review's first
case. At 15 it meets it.

The plan review's fifth case asks for the rate at a depth of 8 as well.
``scripts/return_depth.sh 8 15`` builds the testbench in Verilator on a copy
of the RTL with only the depth changed and runs the solo and short runs:

=========== ==================== ================
Depth       gather_solo_min_pct  gather_short_pct
=========== ==================== ================
8           80.1                 68.0
15          100.0                87.6
=========== ==================== ================

At 8 the slowest port alone streams 80% of a beat per cycle, as the review
predicted, so depths below 12 are ruled out by gather_solo_pct. The
testbench does not fail a run on a low rate, so both runs passed their
checks at depth 8.
