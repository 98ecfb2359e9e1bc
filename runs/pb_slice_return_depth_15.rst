Slice, outline at RETURN_DEPTH 15
=================================

RETURN_DEPTH was set to 15 ("Set the return depth to 15"). Synthesis then
gave 14,595 cells, 5,253 of them flops, and 2,431.3 um2 of standard cells.
We resized the core by the floorplan notes' rule to 3,347 sites, and found
that the earlier outlines had taken the memories' drawn area off synthesis'
total where their Liberty area belongs, which had made them 2.2 um narrow.

The macros of the second pair moved 6.4 um east, and the fixed M5 strap
offset of the grid then ended straps on the macros' halos again::

   [WARNING PDN-0195] Removing 3 via(s) between M2 and M5 ...

109 such warnings. The grid step now computes the offset from the macros'
edges and halos, and chose 1.45 um, with no warning.

=========================== ================ ================
Figure                      176.5 x 99.4 um  182.9 x 99.4 um
                            (depth 12)       (depth 15)
=========================== ================ ================
Cells at synthesis          13,541           14,595
Utilization, floorplan rule 50.4%            50.0%
Utilization, placed         51.6%            51.2%
Setup WNS, placed           +39.6 ps         +45.3 ps
Setup WNS, clock tree       +6.4 ps          +1.1 ps
Hold, clock tree, slow      -1.1 ps          +1.0 ps
Hold, clock tree, fast      +0.5 ps          +4.4 ps
Hold buffers                not recorded     4,071
Static drop VDD / VSS       0.73% / 0.72%    0.42% / 0.46%
=========================== ================ ================

At placement the worst paths by unit are the ``xl_`` outputs (+45.3 ps, two
stages behind the register), the free map's find-first and update loop
(+53.3 ps, ``free_map[29]`` to ``free_map[241]``, 12 stages), the
``xr_link_valid`` input into the walker (+57.6 ps) and the read-out lanes
(+65.6 ps). The memory address paths from the arbiter's grants have +141 ps
at placement and are the worst behind the clock tree (+1.1 ps), where the
memories clock later than the grant registers.

The early sign-off run on this placement passed lock, placement, exceptions
and constrained, and failed sdc only for the missing port entries of the
slice's configuration. With those entries in the configuration it passed all
five groups that it runs::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 3 s
   PASS  exceptions   3 of 3 items passed, 44 s
   PASS  constrained  19 of 19 items passed, 44 s
   PASS  sdc          20 of 20 items passed, 45 s
   SIGNOFF PARTIAL pb_slice (not signed off): 5 passed

Not checked: routing, extraction, and the slack, clock and electrical checks
of a whole sign-off run, which need a routed slice.
