Slice, first clock tree
=======================

The first clock tree of ``pb_slice`` was built on the third placement, with
slow and fast corners loaded, the port budgets read again behind the tree and
``scan_en`` left free so that the shift paths get hold repair too. Before any
repair, hold failed at 1,041 input ports, 559 memory inputs and 103 scan
inputs at the fast corner, by up to 37 ps.

The input ports failed because their minimum delay of 0 counts from the
mean clock arrival with no common path credit, while the capturing register
clocks later than the mean and both take the 5% derates::

   0.00    0.00   clock clk (rise edge)
 186.20  186.20   clock network delay (propagated)
   0.00  186.20 v input external delay
   3.33  189.53 v wr_data[244] (in)
 225.57  225.57   clock network delay (propagated)
   8.00  233.57   clock uncertainty
  10.24  243.81   library hold time
         -55.76   slack (VIOLATED)

A register on the top's side of the spine takes at least its own clock to
output and a wire before a change reaches the slice, so we moved 30 ps of the
hold budget of the spine and link inputs to the top (minimum input delay 30
ps). The cluster inputs keep the top's minimum of 0.

The memories ask 50 ps of hold, and their inputs took about five buffers each
at the fast corner, as expected in the floorplan.

========================== ================ ================
Figure                     min input 0      min input 30
========================== ================ ================
Hold buffers               6,171            4,243
Hold WNS, slow             -17.8 ps         +8.0 ps
Hold WNS, fast             -23.6 ps         +3.5 ps
Setup WNS, slow            -6.4 ps          -5.8 ps
Setup TNS, slow            not recorded     -35.8 ps
Utilization                55.1%            54.1%
========================== ================ ================

The tree has six levels of BUFx12f to BUFx24, 194 to 207 ps of latency and
13 ps of skew at the slow corner. A trial with a slew aim of 60 ps at the
registers had the same depth and 195 to 218 ps, and added 1,000 hold buffers,
so it was dropped. The latency stays about 50 ps over the plan's 150 ps.

An earlier trial took the memories' clock pins off the tree while it was
built and joined each to the nearest register's leaf net. The memories were
then clocked 30 to 40 ps after the registers, and hold needed 1,000 buffers
more, so the memories stay among the tree's sinks.

The worst setup paths are the ``xl_link`` outputs. Their registers clock
later than the reference register of the mean arrival, which the early derate
moves earlier still, and keep only 130 ps to the pin::

   208.58  208.58   clock network delay (propagated)
    74.72  283.30 v u_readout.xl_link[12]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_L)
    12.95  296.25 ^ _13135_/Y (INVx5_ASAP7_75t_L)
    23.84  320.09 ^ rebuffer410/Y (BUFx12f_ASAP7_75t_L)
   178.09 1121.09   clock network delay (propagated)
     7.12 1100.21   clock reconvergence pessimism
  -785.00  315.21   output external delay
            -5.84   slack (VIOLATED)

Not checked: routing, extraction, static drop, and the flat timing of the
slices in the top.
