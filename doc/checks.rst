Skate-PB own checks
===================

Sign-off judges most targets of Skate-PB. Four short scripts of our own cover
the rest: a scan shift simulation through every chain, a simulation of both
resets from an unknown state, the clock figures and slack of the top timed
flat with its slices, and the cell mix of each level. ``make checks`` runs all
four from the make include ``scripts/checks.mk``. Every check also runs on a
bad input and fails unless that input fails. A check that cannot run (a
missing file, an unread line, a crash or a time-out) fails too.

Inputs
------

Each level is read from the final netlist and the extracted SPEF of the slow
(SS) and fast (FF) corners that sign-off writes into its output folder. Until
those exist, a netlist and estimated wires are written from the newest of the
level's final, clock tree and placed DEF, and the output says so. With
``CHECK_PLACED=1`` every level is read from its DEF. The checks read the
layouts as they stand and never start the flow.

Checks
------

=================== ========================= ================================= ======================= ===================================
Target              Script                    Checks                            Limit                   Bad input it fails on
=================== ========================= ================================= ======================= ===================================
check-scan          ``scan_flush.py``         each chain of both levels         pattern back after      a copy with one flop's scan input
                                              returns a shifted pattern after   exactly the traced      tied low (the chain is cut), and a
                                              its length, with its inversion    length, every bit       copy with one flop's scan enable
                                                                                                        tied low
check-reset         ``reset_x.py``            no control output of either       no X or Z from the      a copy whose flop behind one
                                              level is unknown once both        last edge of the        control output takes its own output
                                              resets have acted, from X         minimum reset on        in place of its reset
check-clock         ``flat_timing.tcl``,      insertion delay, skew and the     595 ps, 100 ps, 5% of   the placed top before its clock
                    ``clock_figures.py``      port registers' spread around     the period (47 ps on    tree (``check-clock-no-tree``)
                                              the mean arrival, and setup and   ``clk``), slack of 0
                                              hold slack in both modes, at the
                                              slow and fast corners, flat
check-cells         ``cell_mix.py``           SLVT share and utilization of     35% of the cells,       ``tests/cases/cell_mix_bad.def``
                                              each level from its DEF           56% slice, 70% top      (67% SLVT, 90% utilization)
=================== ========================= ================================= ======================= ===================================

Scan flush
~~~~~~~~~~

The chains are first traced in the netlist from each ``scan_out`` back to its
``scan_in``, through buffers, inverters, the output gate and, at the top, the
slices' own chains. Every scan flop passes its scan input out on QN, so a
chain inverts when the count of its flops and inverters is odd. The
simulator then shifts from X with ``scan_en`` high and both clocks at
100 MHz, and reads every output at each falling edge. The pattern is 0011
repeated eight times, a walking one and a walking zero (64 bits). Chain k gets
it k cycles late, so that two crossed chains cannot pass. Each output must
show the whole pattern, inverted where the trace says, exactly the traced
length after it went in. The output also gives the length and inversion at
which the pattern was actually seen.

Reset from X
~~~~~~~~~~~~

Every register and memory starts unknown. ``rst_n`` is held for 8 ``clk``
cycles and ``hresetn`` for 4 ``hclk`` cycles from the start, ``scan_en`` is 0
and every other input is idle (``hready`` high, all else low). The slice alone
gets ``port_enable`` 16 cycles after its reset ends, as the top gives it once
the settings arrive. The control outputs are every ``*_valid`` and
``*_ready`` output, ``hreadyout``, ``hresp``, ``scan_out`` and the slice's
free flags (``ptr_freed``, ``ptr_double_free``), which no valid qualifies. Each is read at
every falling edge of its clock from the last edge of the minimum reset to 300
cycles after it, which covers the settings request after ``rst_n``.

Flat clock figures and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timer reads each slice netlist into its instance with the slice's SPEF
on that path, and the top's SPEF, in one session for each mode and corner.
It takes the top's constraints of the mode with clocks through the built
trees, and the 10% derate of the memories, which have a typical view alone.
The top's constraints cut setup from ``scan_in`` at the slices' ``scan_in``
pins, which are no endpoints in a flat design, so the functional run makes
the same cut through those pins. Without it the first flop of each slice
chain showed -606 ps of setup slack on a path that ``scan_en`` at 0 blocks.

- Insertion delay is the latest arrival, late derate included, at the clock
  pin of any flop of the clock.
- Skew and spread use each flop's arrival midway between early and late.
  Skew is the largest less the smallest.
- The mean arrival is over every rising-edge flop of the clock, slices
  included. The port registers are the flops that a combinational path joins
  to an interface port of the top in functional mode (ingress, descriptor,
  cluster ports on ``clk``, AHB on ``hclk``), found in the netlists, so the
  cluster-port registers inside the slices count.
- A clock whose port net reaches more than 64 pins has no tree, and the
  check fails on it.
- The memories' clock pins are printed but not held to the limits.
- In the functional mode the worst hold slack at each slice's cluster
  outputs and from its cluster inputs is written on a line of its own, 16
  in all, and each must be 0 or more. A report without all 16 fails. On the
  release 1.0 netlists the check failed the outputs of slices 1 and 5
  (-0.52 ps and -1.12 ps), and on the release 1.0 reports, which lack the
  lines, it failed with 0 of 16 (run record "Release 1.0.1, flat fast hold
  and the whole sign-off").
- The port budgets' reference is the register nearest the mean, picked
  among all registers read flat, so it may lie inside a slice. The timer
  times an output's hold against its late arrival, less the clock path that
  it shares with the launching register, which makes this reading stricter
  than sign-off's at the cluster outputs (Top floorplan, Hold at the cluster
  outputs).

``make signoff`` runs ``make -k checks`` for both revisions after the three
sign-off runs, and fails, naming the step, when any check fails.

Cell mix
~~~~~~~~

The SLVT share counts the standard cells that carry logic, with taps,
fillers, decaps and end caps left out, in each level and in the whole block
(the top and eight slices). Utilization is the standard cells and blocks over
the core, as the floorplan check counts it, and the limits are read from that
script, so the two never disagree.

Limits of the checks
--------------------

- The scan flush tests shift alone, with no timing, and does not capture.
  Every flop on a chain is tested, but whether every flop is on a chain is
  left to the floorplan check.
- The reset check runs one sequence (both resets together from time 0, with
  idle inputs). Data outputs may stay unknown, since their valid qualifies
  them. The kit's gate models are pessimistic about X, so a failure can be
  the model's, and needs a look at the netlist.
- Until the final SPEF exists, the clock figures and slack rest on estimated
  wires and are estimates. The port registers are found from combinational
  paths, so one reached only through a memory or a clock gate is not counted.
- The ``hclk`` port registers are held to 5% of their own period (125 ps).
