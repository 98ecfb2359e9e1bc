Top, gate simulation from a random start
========================================

The top's first whole sign-off run (run record "Top, first whole sign-off
run") failed gate simulation in every item. Each random start stopped at
time 0 on a slice assertion, on both netlists, and every start from all ones
passed::

   FAIL  gatesim      0 of 24 items passed, 1116 s
           fail synth/test=workload,seed=1: fails from seed1, seed2, seed3: %Error: pb_readout.sv:266:
           Assertion failed in skate_pb_tb.dut.u_u_slice0.u_readout.g_lane[1]

Of the 36 random starts on each netlist, 24 stopped on the read-out's grant
queue count (``pb_readout.sv:266``) and 12 on the walker's request check
(``pb_walker.sv:237``).

Cause
-----

At the top the slices are simulated from their RTL. A slice's ``rst_n`` is
the top's reset pipeline flop, behind a two-flop synchronizer, and all three
flops start random. The slice's assertions were guarded by ``rst_n`` alone,
so where the region flop started low they were live from the first edge on
a random state. No input of the slice is known from time 0, so no guard on
a slice port can hold them off. The top's own assertions also wait for the
``rst_n`` pin and did not fail.

Fix
---

Commit beea0cd gave each of the seven modules with assertions a flag,
``reset_seen``, set at the first clock edge with the module's reset asserted,
and disabled all 14 assertions until then. The flag starts at 0 in an
``initial`` block, so a random start can't set it.

A first version held the flag in ```ifndef SYNTHESIS`` blocks. Sign-off's
design check fails that, since one tool then reads other code than another::

   fail rtl/tool_switches: 7 places where one tool reads other code than another, assertions aside:
   rtl/pb_desc.sv:26 `ifndef SYNTHESIS, rtl/pb_distributor.sv:51 `ifndef SYNTHESIS, ...

The flag is therefore plain RTL. Only assertions read it, and synthesis
lists it as removed and unused in its register record.

The four-state simulator then showed that one reset edge is not enough. From
its random start 2 (the DUT in two states) all twelve runs stopped at the
second clock edge (1.414 ns) in slices 2, 4 and 7, on the read-out's lane
check (``pb_readout.sv:282``) and the return queue's slot check
(``pb_return_fifo.sv:144``).

The three random reset flops can pulse a slice's ``rst_n`` low for one
edge and release it for the next two before the pin's reset arrives, while
the top around the slice runs on its random state. Such a pulse is at most
two edges long, and a run of three reset edges always continues into the
real reset. Commit 994fca1 keeps the last two reset samples in each module
and sets ``reset_seen`` only at the third reset edge in a row.

Netlists
--------

We synthesized both levels (``make synth-slice`` and ``make synth-top`` with
``CPUS=14``) from clean exports of the same commit, once with the frozen RTL
and once with the fixed RTL, reading the same slice timing view. The
netlists are byte-identical, so no equivalence run was needed, and they are
equal to those in the build folder that the layouts came from.

========== ======== =========== ================= =================
Level      Cells    Registers   Frozen RTL        Fixed RTL
========== ======== =========== ================= =================
pb_slice   14,595   5,253       905c0048abda      905c0048abda
skate_pb   32,097   8,927       9d1f4177acd9      9d1f4177acd9
========== ======== =========== ================= =================

The last two columns are the start of each netlist's sha256. The top's
figure follows the slice view. The first fix was compared the same way on
the two earlier views (top netlists 5a18728be9e0 and 2d581b45b139), also
without a difference. The register records list the flags and the two
samples as removed (9 in the slice, 78 in the top). The lint passes as
before.

Runs
----

Both gate simulation runs are ``--only gatesim`` on one thread, pinned to
one core.

============================== ====================================== ==========================
Run                            Output folder                          Result
============================== ====================================== ==========================
top, whole run, frozen RTL     ``build/signoff/skate_pb``             gatesim 0 of 24
slice, gatesim, beea0cd        ``build/signoff/gs_slice``             24 of 24, 793 s
top, gatesim, beea0cd          ``build/signoff/gs_top``               24 of 24, 653 s
slice, gatesim, 994fca1        ``build/signoff/gs_slice``             24 of 24, 741 s
top, gatesim, 994fca1          ``build/signoff/gs_top``               24 of 24, 735 s
slice, bench to mutants        ``build/signoff/reset_guard_ci``       all pass, mutants 28 of 30
top, bench to mutants          ``build/signoff/reset_guard_ci``       all pass, mutants 30 of 30
four-state simulator, RTL      scratch folder                         108 of 108
============================== ====================================== ==========================

The bench rows are ``make test-bench-slice`` and ``make test-bench-top`` on
994fca1 (lock, design, bench, coverage and mutants). Coverage stays at 100%
of lines and branches in the slice and 99.9% and 99.7% at the top, with the
same one line of ``pb_distributor.sv`` missed. Control mutants are 19 of 20
in the slice and 18 of 20 at the top, as before the fix. The runs on 994fca1
replaced those on beea0cd in the same folders. The four-state runs are the
twelve tests from X and from eight random starts of the DUT.

On beea0cd the top's run passed all 24 runs and failed only its pending
row, which had nothing left under it, and the row was then removed::

   fail pending/*: nothing fails under the pending row skate_pb:gatesim: remove the row

Fault check
-----------

To see that the flag hides no fault after reset, we broke a copy of the
read-out outside the repository so that every arriving grant is also pushed
into the lane queue, and a grant that starts at once is read twice. On the
top's synthesized netlist, built as sign-off builds it, the workload run
stopped on a guarded assertion from each of three random starts, some 440
ns after the slices left reset::

   [465000] %Error: pb_return_fifo.sv:148: Assertion failed in
   skate_pb_tb.dut.u_u_slice5.u_gather.u_return.g_slot[10]: 'assert' failed.

The four-state simulator stopped the same copy on the top's return
multiplexer check (``pb_return_mux.sv:112``) at 461.6 ns.

Not checked
-----------

- No whole sign-off run was made on the fixed RTL.
- The equivalence check was not run, because both netlists are unchanged.
- Sign-off draws three random starts per run. The four-state simulator
  covered eight more per run on the RTL, not on the netlists.
