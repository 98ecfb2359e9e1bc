Slice, first synthesis and placement
====================================

The first full synthesis of ``pb_slice`` (RTL of "Add the slice body",
RETURN_DEPTH 12) gave 14,065 cells, 4,839 of them flops, and 2,273.7 um2 of
standard cells (synthesis' total less the memories' Liberty area of
5,847.7 um2). The plan expected about 23,000 cells per slice at 0.14 um2, so
the slice has 39% fewer cells than planned and about 30% less standard cell
area. The outline below was first sized from 2,152.6 um2, with the memories'
drawn area subtracted in place of their Liberty area, so it came out 2.2 um
too narrow. Synthesis took 4 s of CPU.

::

   cells 14065
   registers 4837
   area 8121.471
   Note: [FLOW-040] 14065 cells, 4837 of them registers, area 8121.5; the
   clock of 943 ps is met with 3 ps to spare, by an estimate of the layout

The first placement used a trial outline of 244.1 x 121.0 um, sized before
the body existed, with the macros centred in height. It came out at 31%
utilization, against the 50% that the specification asks for at the start.
We recomputed the core from the synthesis (see Slice floorplan, Outline). A
second trial at the plan's 183.9 x 99.4 um, with the macros turned and moved
against the outer edge, had 48% by the rule of the floorplan notes (cells at
scan size and macros over the core), so the core lost 137 sites of width. The third placement is the present floorplan,
with the control pins of the spine edge spread halfway into the channels.

======================= ============== ============== ==============
Figure                  244.1 x 121.0  183.9 x 99.4   176.5 x 99.4
======================= ============== ============== ==============
Utilization, placed     30.9%          49.8%          51.7%
Setup WNS               +41.1 ps       +44.9 ps       +37.3 ps
Setup TNS               0              0              0
Hold WNS (ideal clock)  -7.1 ps        -7.3 ps        -8.4 ps
======================= ============== ============== ==============

All figures are at the slow corner with 5% derates, 28 ps of uncertainty,
placed wires and ideal clocks, under the router's sign-off aim. The worst
setup paths are the ``xl_link`` outputs, whose budget leaves the slice 130 ps
from the clock to the pin::

   u_readout.xl_link[12]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_L)   53.72
   _13135_/Y (INVx4_ASAP7_75t_L)                              67.59
   rebuffer411/Y (BUFx12f_ASAP7_75t_L)                        91.75
   xl_link[12] (out)                                          92.67
   output external delay                          -785.00   130.00
   slack (MET)                                                37.33

The worst internal path is the free map's find-first and update loop
(``u_freemap.free_map[243]``, 58.6 ps of slack), and the worst input path is
``xr_link_valid`` into the walker (63.3 ps).

Not checked: routing, the clock tree, hold at any real corner, static drop,
and the early sign-off run, whose configuration does not exist yet. The
memories have typical views only, so every path through them is an estimate.
