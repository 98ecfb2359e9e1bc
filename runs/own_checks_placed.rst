Own checks on the placed databases
==================================

These are the first runs of ``make checks`` (Skate-PB own checks). Every
figure is from databases before the final layout of the top. The slice was
read from the netlist and extracted SPEF of its routed layout, as its
sign-off run wrote them, and the top from its first clock tree database with
wires estimated from the placement. The top's figures are therefore
estimates. Both levels were being rebuilt while the checks ran, so the cell
mix read the slice's clock tree DEF of a later run.

Scan flush and reset
--------------------

Every chain of both levels returned the whole pattern after exactly its
traced length, and no control output was unknown after either reset.

========= ============================================= ==========================
Level     Scan chains                                   Reset from X
========= ============================================= ==========================
pb_slice  chain 0 2,627 flops (inverting), chain 1      14 control bits known from
          2,626                                         the 8th edge of rst_n (16
                                                        with the free flags)
skate_pb  chains 0 to 15 as the slices', chain 16       53 bits known from the 8th
          4,339 (inverting), 17 4,340, 18 244 (hclk)    ``clk`` edge, 2 from the 4th
                                                        ``hclk`` edge
========= ============================================= ==========================

Each check failed on the copies it breaks itself::

   FAIL chain 16 of skate_pb is cut at the scan input of u_xbar.g_port[5].g_tag[1].u_return.xr_data[7]$_DFF_P_, which reads 1'b0
   FAIL chain 16: 4339 flops, inverted, 32 of 64 bits right, pattern not seen
   FAIL clk: 53 control output bits read at 301 falling edges from edge 8 of rst_n, 1 unknown: desc_valid (edge 8)
   FAIL clk: 14 control output bits read at 301 falling edges from edge 8 of rst_n, 1 unknown: gth_req_ready (edge 8)

The second line is the copy whose flop has its scan enable tied low. Its
chain traces whole, so only the simulation finds it.

Flat clock figures and timing
-----------------------------

==================================== ========== ========== ============
Figure                               Slow       Fast       Limit
==================================== ========== ========== ============
``clk`` insertion delay (late)       730.9 ps   502.4 ps   595 ps
``clk`` arrivals, midway             635.8 to   434.7 to
                                     681.8 ps   469.8 ps
``clk`` skew                         46.1 ps    35.1 ps    100 ps
``clk`` port registers from mean     23.7 ps    20.8 ps    47 ps
``hclk`` insertion delay             170.5 ps   110.0 ps   595 ps
``hclk`` skew                        6.7 ps     17.1 ps    100 ps
``hclk`` port registers from mean    3.9 ps     10.0 ps    125 ps
Setup, func                          -31.0 ps   +168.8 ps  0
Hold, func                           +26.0 ps   +6.3 ps    0
Setup, shift                         +637.6 ps  +803.1 ps  0
Hold, shift                          +26.0 ps   +6.3 ps    0
==================================== ========== ========== ============

The port registers are 6,516 on ``clk``, of which 5,400 sit inside the slices
(675 a slice), and 70 on ``hclk``. The worst of them is a header response
register of slice 4.

The insertion delay misses its limit by 136 ps at the slow corner. The top's
trunk brings the clock to the slices' pins at about 490 ps, and each slice's
own tree adds about 190 ps, so even the midway arrivals (up to 682 ps) are
over 595 ps. At the fast corner it is 502 ps.

The slow setup misses are input ports of the west and east zones::

   u_desc.count[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1480.21 1511.23  -31.02 (VIOLATED)
   u_ingress.g_entry[1].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1302.30 1320.01  -17.71 (VIOLATED)
   u_ingress.head_full$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1471.73 1488.85  -17.12 (VIOLATED)

Their input delays count from the mean arrival of every register, and flat
that mean includes the 42,024 slice registers, which are clocked 20 ps later
than the top's 8,681 on average (661.6 against 641.2 ps midway). The reference register of the flat run is
``u_slice6/u_header.hdr_rsp_data[181]`` at 705.7 ps (late), while
``u_desc.count[2]`` at the east end is clocked at about 590 ps. The top's own
sign-off, with the slices as timing views, does not see this shift. Either
the top's tree is balanced to the slices' registers or the budgets of these
inputs are met with that margin.

Constraint in flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

The first flat functional run showed -606 ps of slow setup slack from
``scan_in[6]`` to ``u_slice3/write_data_q[99]/SI``, the first flop of a slice
chain. The top's constraints cut that path at the slice's ``scan_in`` pin,
which is no endpoint once the slice is read flat (the timer warned that no
path ends there). The flat run now makes the same cut through those pins.

================================ ============= ============
Flat run, first top clock tree   Setup, slow   Setup, fast
================================ ============= ============
before the cut                   -606.3 ps     -30.6 ps
after the cut                    -5.2 ps       +182.8 ps
================================ ============= ============

The later clock tree database, with the slice's extracted wires, gives the
-31.0 ps of the table above. A run with the slice's wires estimated from its
routed DEF as well gave -17.9 ps.

The placed top from before its tree fails as it should, with the ``clk``
port's net on 4,622 pins and an insertion delay of 55.7 ns.

Cell mix
--------

========= =================== ============= ===========
Level     SLVT                Utilization   Limit
========= =================== ============= ===========
pb_slice  0 of 20,311 cells   53.0%         56%
skate_pb  0 of 66,897 cells   61.8%         70%
block     0 of 229,385 cells                35% SLVT
========= =================== ============= ===========

The bad case (``tests/cases/cell_mix_bad.def``) failed on 67% SLVT and 90%
utilization.

Not checked
-----------

- The top's wires are estimates. The 172 drivers without parasitics in the
  flat runs are unread inputs (``hwdata[31:12]``, ``haddr[1:0]``,
  ``htrans[0]``), tie cells and unused outputs (link memory bits, adder
  carries), which load nothing.
- The top's final netlist and SPEF do not exist yet, so no figure here is
  final. Signed-off figures come from ``make checks`` once sign-off has
  written both levels.
