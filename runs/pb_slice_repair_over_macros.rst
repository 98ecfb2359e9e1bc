Slice, repair buffers over the memories
=======================================

With the RTL of "Shorten the macro address and chunk request paths" and the
routing layers set to M2 to M6, placement ended at -31.7 ps although its
setup repair had reported +38.1 ps. The worst path ran from a read-out
register in the first channel to a lane pin under ``g_data[1]``::

   118.00  118.00 v u_readout.g_lane[0].beat_out[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    96.33  214.32 ^ _13811_/Y (INVx1_ASAP7_75t_L)
    95.08  309.40 ^ rebuffer549/Y (BUFx2_ASAP7_75t_L)
    16.27  325.68 ^ xd_data[0] (out)
           -31.74   slack (VIOLATED)

The repair had put ``rebuffer549`` on the straight line from the register
to the pin, which crosses the memory, and legalization moved it out to the
first free site east of the memory's halo, 10 um off its path. Timing read
before and after legalization showed the whole loss there:

============================== =========
Step                           Setup WNS
============================== =========
after repair                   +38.1 ps
after legalization             -31.7 ps
second repair and legalization +36.9 ps
============================== =========

Placement now repairs a second time from the legal places. The clock tree
run on this placement gave -4.7 ps setup at the slow corner and -1.1 ps hold
at the fast corner, at the ``xr_link`` inputs, whose 130 ps of setup budget
leaves hold repair little room. The memories' inputs took most of the 5,046
hold buffers.

A trial global route of that clock tree database, on M2 to M6 with the
platform's 25% capacity adjustment, used 21.9% of the tracks and left no
edge short of tracks. 49 edges exceeded the adjusted capacity by 50 tracks in
all, 43 of them on M6. The tightest spot was the read data pins of
``g_data[1]`` (47.9, 82.1 um), at 99% of what detailed routing can fill.

Not checked: detailed routing, and whether the lane pins under the memories
route clean.
