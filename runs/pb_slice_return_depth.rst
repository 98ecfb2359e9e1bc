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
8           11,773  4,287     1,815.8              166.6
12          13,539  4,839     2,108.6              173.5
15          14,184  5,253     2,278.3              177.6
=========== ======= ========= ==================== ===============

The width is the core width of the floorplan notes' rule (cells at scan size
and macros at 50% of a 97.2 um core), before the 2.16 um of margins. Each
beat of depth adds about 140 registers. Every depth in the range stays far
below 23,000 cells, so the rule picks 15 if it meets gather_solo_pct.

All three met the clock by synthesis' own estimate (5, 3 and 0 ps to spare).
Not checked: placement or timing of depths 8 and 15.
