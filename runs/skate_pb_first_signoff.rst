Top, first whole sign-off run
=============================

We ran the whole sign-off on the routed top (the command of ``make
signoff-top``, six threads) on commit 5134150, with the slices as their routed views and the
slice's own passing run as its level report. Routing, LVS, clocks, power,
equivalence, the RTL proof, bench, coverage and mutants passed. Five checks
failed::

   FAIL  structure    5 of 6 items passed, 40 s
           fail unread_input: 23 unread inputs not listed under [[allow]]
           what = "unread_input": haddr[0], haddr[1], htrans[0], hwdata[12], hwdata[13] and 18 more
   FAIL  crossings    2 of 3 items passed, 110 s
           fail unlisted/func: 183 crossings with no [[crossing]] entry
   FAIL  slack        33 of 36 items passed, 440 s
           fail setup/func/SS: -0.029568 ns (at least 0), in_bytes[3] to u_ingress.head_in_range$_DFF_P_/D; 12 of 25347 endpoints miss
           fail hold/func/FF: -0.001966 ns (at least 0), in_valid to u_ingress.head_bytes[5]$_DFFE_PP_/D; 16 of 25359 endpoints miss
           fail hold/shift/FF: -0.001966 ns (at least 0), in_valid to u_ingress.head_bytes[5]$_DFFE_PP_/D
   FAIL  gatesim      0 of 24 items passed, 1116 s
           fail synth/test=workload,seed=1: fails from seed1, seed2, seed3: %Error: pb_readout.sv:266:
           Assertion failed in skate_pb_tb.dut.u_u_slice0.u_readout.g_lane[1]
   FAIL  ir           0 of 2 items passed, 1124 s
           fail drop/VDD: 2.262 % (at most 2), 15.8 mV at u_slice6 (509.625, 55.803)
           fail drop/VSS: 2.2627 % (at most 2), 15.8 mV at u_slice7 (698.409, 56.187)

Causes and what followed
------------------------

- The AHB registers are words of at most 12 bits at word addresses, and
  NONSEQ and SEQ are treated alike, so the low address bits, htrans[0] and
  hwdata[31:12] are unread by design. The configuration lists them.
- The 183 crossings are the configuration and snapshot handshake: its two
  levels through ``pb_sync``, the two held buses they qualify, and the
  scan inputs into the slices. The configuration lists them with their
  schemes.
- Slack: the ingress head registers sit behind a clock gate in the west zone
  and are clocked about 45 ps after the mean arrival at the fast corner only.
  Their hold buffers cost the input budget at the slow corner. More buffering
  trades one miss for the other, so the branch has to be brought to the mean.
  Pending.
- Gate simulation of the top starts the slices' RTL from a random state. The
  slice's assertions are held off only by its own synchronous reset, which
  the top's pipeline flop drives and which is itself random at the first
  edges. The slice has no input that is known from time 0. Pending.
- The static drop counts each slice at its own run's 47.6 mW, fed over the
  top's M7 straps. Pending. A closer M7 pitch over the slices is the next
  step.

The run took 64 minutes, most of it in DRC, which then passed with the
level and goal checks::

   PASS  drc          3 of 3 items passed, 3810 s
           note: the deck ran on 510 of the die's 2550 windows; --seed draws others
           note: 200805 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for skate_pb: run once with --record, and commit it
   SIGNOFF FAIL skate_pb (not signed off): 24 passed; failed: gatesim, structure, crossings, ir, slack, record

The top draws 415.0 mW with the slices' 47.6 mW each, on 32,130
synthesized cells of its own. The record row is pending: a run with
``--record`` waits until slack, gate simulation and drop pass.

With the configuration of commit 88f400d, ``--only structure,crossings``
(its own output folder) passed both::

   PASS  structure    7 of 7 items passed, 28 s
   PASS  crossings    7 of 7 items passed, 60 s
           note: listed with a reason, and not verified: static/scan_in
