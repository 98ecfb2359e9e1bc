Slice, clock tree rebuilt
=========================

The slice's first tree had five levels of LVT buffers (BUFx12f to BUFx24),
with every clock gate an ICGx1 behind which the tree builder put two more
levels, and the memories among the leaves. It reached the registers at 184 ps
(sign-off's mean arrival at the slow corner) against the 150 ps of the plan,
and the memories' 50 ps of hold took about five buffers on each memory input.

We rebuilt it in ``flow/pb_slice/clock.tcl`` on the same placement:

- The tree's buffers are SLVT (BUFx12f, BUFx16f and BUFx24 of the SLVT
  library, which the data paths don't use). They take a fifth off each level.
- Every clock gate is an ICGx4, and the three gates with more than 136
  registers (the header response gate with 512, the two held-data gates with
  384) are copied, each copy taking a group of nearby registers and sharing
  the enable. No gated branch then needs more levels than the free-running
  ones.
- The memories come off the tree while it is built. Each then gets a BUFx16f
  of its own beside its clock pin, fed from the root buffer's net, so that it
  is clocked about 30 ps ahead of the registers that write it at the fast
  corner.

Runs
----

All on the slice's placement of commit fcbd8f9, eight threads. The first
column is the flow of commit 6daaf8d rebuilt in a scratch checkout.

=============================== ============ ============ ============ ============
Figure                          LVT tree     Memories on  On a net     On own
                                             leaf nets    two up       buffers,
                                                                       from root
=============================== ============ ============ ============ ============
Tree, tree builder (ps)         185 to 204   154 to 171   154 to 171   154 to 171
Hold buffers                    5,010        4,839        4,372        2,446
of which on memory inputs       1,812        1,845        810          144
Setup, slow, flow (ps)          +1.0         -1.6         -8.0         +6.6
Hold, fast, flow (ps)           +7.0         +7.8         +5.9         +1.8
=============================== ============ ============ ============ ============

- On the leaf buffers' input nets, the wire to each memory's clock pin left
  the memory 15 ps behind the registers that write it, so every input still
  took three buffers.
- Straight on a net two levels up, the memories' clock pins (the largest
  clock loads of the slice) slowed that whole branch, and the ``xl_link``
  outputs, whose registers hang there, missed setup by 8 ps.
- With a buffer of its own, fed two levels above the nearest leaf, a memory
  came out level with its writers (1,219 hold buffers); fed from the root,
  it leads them::

     write_data_q[5]$_DFF_P_/CLK                  101.8 ps  (fast, early)
     g_data[0].u_sram.u_macro_clock_buffer/Y       70.5 ps  (fast, late)
     slack (MET)                                   19.2 ps

The memory inputs' setup at the slow corner pays for the lead and still has
room: the slice's worst setup paths are its output ports, not the memories.

Sign-off
--------

``signoff run signoff/pb_slice.toml --only clocks,slack`` on that layout
(own output folder ``build/signoff/s_clocks``) passed both checks::

   PASS  slack        36 of 36 items passed, 82 s
   PASS  clocks       10 of 10 items passed, 265 s

=============================== ============ ============ ============
Figure (slow corner)            First tree   This tree    Aim
=============================== ============ ============ ============
Mean arrival at registers       184 ps       165.0 ps     150 ps
Skew                            24.6 ps      19.7 ps
Port registers from the mean    15.6 ps      8.7 ps
Setup                           +8.5 ps      +10.6 ps     0
Hold (fast)                     +12.7 ps     +11.8 ps     0
=============================== ============ ============ ============

The final layout (commit 3cf5661 on), with the slice's M6 supply straps
widened for the top's drop, placed and repaired again: it has 2,931 hold
buffers, 156 of them on memory inputs (``make`` flow, counted on the final
database), and its own figures come from the recorded whole run.

The tree misses the aim of 150 ps by 15 ps. Three tries stand behind that
figure:

1. SLVT buffers alone under the tree builder: 166 to 186 ps, still five
   levels, since every gate had an ICGx1 and two levels behind it.
2. A tree written out by the script, with a bank of clock gates and branch
   buffers beside the root, each driving its leaves directly (three levels):
   the long wires from the bank to far leaves made it 74 to 307 ps, and with
   the gates and branch buffers moved to the middle of their leaves the root
   net grew to 131 fF and the gates' arrival to 110 ps. It was dropped.
3. This tree: 165 ps. The worst gated path is still the root, one buffer, the
   gate, one buffer behind the gate and the leaf::

      clk (in)                                      10.8
      clkbuf_0_clk/Y (BUFx24 SLVT)                  36.3    47.1
      clkbuf_leaf_0_clk/Y (BUFx16f SLVT)            46.0    93.0
      u_slot_gate.u_icg/GCLK (ICGx4)                28.0   121.0
      clkbuf_0__05807_/Y (BUFx24 SLVT)              28.3   149.3
      clkbuf_leaf_0__05807_/Y (BUFx12f SLVT)        32.2   181.5

A fourth level off this path needs the gates on the root's own net and their
leaves straight behind them, which try 2 showed the root cannot drive across
the slice. The flat figures of the block, which the slice feeds, are in the
top's clock record.

Not checked in these runs: DRC, LVS, drop and the other sign-off checks,
which the slice's next whole run covers.
