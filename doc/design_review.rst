Skate-PB design review
======================

The plan was read against the requirements before design work, by readers
who had no part in it. Each reading worked concrete cases through the plan
(ordinary operation; limits, errors and mode changes; budgets) and kept only
faults it could show with a failing case. A second reading of the plan added
four cases (R15 to R18). The table keeps the result. Runs are named by their
testbench plusargs (Skate-PB verification) or by the flow stage that shows
them.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1. Eight ports at one beat per cycle against eight slices at one beat per cycle: queue models gave the slowest port 71 to 85%.
     - serious
     - Two 128-bit read-out lanes per slice, one toward each half of the die. The spine is sized for them (about 2,500 wires at the busiest cut).
     - ``test=workload`` and ``test=short`` (1- and 2-chunk packets to random clusters, all ports, ingress at full rate): gather_pct
   * - R2. Port 0 alone, context A in slice 3 and B in slice 6 granted a cycle apart: three beats collide on one return input and are lost.
     - serious
     - One return multiplexer and one return-queue write port per tag.
     - ``test=solo`` with a scoreboard of every beat of both tags, and an assertion of one beat per port and tag per cycle
   * - R3. Ports 1, 2 and 3 granted in slice 5 in three cycles need three beats per cycle on one bus.
     - serious
     - A gather read starts only when the lane toward its port is free for the chunk's four beats.
     - ``test=directed`` (three ports on one slice), lane-overlap assertion
   * - R4. Four write credits against a loop of five to eight cycles: 64-byte packets all for cluster 7 are written at 50%.
     - serious
     - Writes always win the macros, so the write bus needs no credits. A slice written in every cycle serves no reads until the burst ends, as Skate-PB interface states.
     - ``test=single``: write_single_pct for cluster 7 and cluster 0
   * - R5. Whole-chunk reservations at a return depth of 8 stretch a context's loop to 10 cycles (about 80%).
     - minor
     - Short end chunks give back their unused beats. RETURN_DEPTH is chosen only among depths that meet gather_solo_pct.
     - gather_solo_pct at depths 8 and 12, in the run record of the depth choice
   * - R6. Configuration after a reset of one domain depended on the parity of the writes before it.
     - serious
     - A forced transfer when either reset ends. The core holds its input ports not ready until the registers arrive.
     - ``test=reset_ahb`` (one and two writes, then hresetn alone), ``test=reset_core``
   * - R7. Gather credits after a core reset: reset to full, the cluster adds more and beats overflow, or reset to 0 and an idle port never regains credit.
     - serious
     - The credit count resets to 0, and the cluster, which shares ``rst_n``, returns its full credit after reset.
     - ``test=reset_core`` (one port idle, one mid-packet)
   * - R8. Malformed input: SOP inside a packet leaves a stale link, a byte count of 0 sends no last beat, 100 bytes overrun the slots, 16,384 bytes wrap the length to 0.
     - serious
     - Framing checks at ingress close the packet with an error end chunk and ``desc_error``, counted in FRAME_ERRORS. Byte counts are always 1 to 64 and lengths at most 16,383.
     - ``test=framing``
   * - R9. Every slice at 15 free with threshold 16 stalls ingress with 120 chunks free, and one cluster's full slice stops every cluster.
     - serious
     - Tail fallback to any enabled slice with a free chunk. Admission at SOP drops and counts a packet instead of stalling.
     - ``test=admission`` (credits stopped on port 3 at full ingress)
   * - R10. Port budgets counted from the clock pin cannot absorb about 500 ps of insertion delay.
     - serious
     - Budgets count from the mean clock arrival. Every port register, the slices' included, is clocked within 47 ps of the mean, counted flat.
     - Sign-off port budgets at both levels, and the flat clock script's port-register spread (not run yet)
   * - R11. The spine read as a channel of at most 12 um holds 432 tracks against 545 write-bus wires.
     - serious
     - The 12 um limit applies to gaps between neighbouring slices. The spine is the top's logic region.
     - Floorplan check of every gap, and of the spine height against its wire count
   * - R12. The kit's SRAM models OR each write into the old word.
     - serious
     - Own overwrite models of both macros for simulation, named as their models in the sign-off configuration.
     - ``test=directed`` (write, free, rewrite and read one chunk)
   * - R13. Two freeing gathers of one packet, the second after reuse, free the new packet's chunks without an error.
     - minor
     - None in hardware. Skate-PB interface states that a second free after reuse is not detected.
     - ``test=directed`` checks only the stated outcome
   * - R14. Clock trunk planned on M7, which is vertical in the kit.
     - minor
     - Trunk on M6 with a wide rule, its tracks counted in the spine.
     - Layer report of the routed clock nets (not run yet)
   * - R15. ``rst_n`` rises near a clock edge, the cluster leaves reset one edge before the slice, and its first credit is lost for good.
     - serious
     - The cluster returns its first credit only after it has seen ``c<i>_gth_req_ready`` high after reset, and the slice holds that ready low until its credit counter is out of reset.
     - ``test=reset_core`` (the cluster agent waits for ready, beats never exceed credits)
   * - R16. Port 3 frees a packet that port 0 is still gathering with its credits stopped. The chunks are reused and port 0 reads another packet.
     - serious
     - A freeing gather may be requested only after every other read of the packet has returned its last data, stated as a rule for the clusters.
     - ``test=directed`` (two gathers of one packet, the freeing one after the other has finished)
   * - R17. Slices 1 to 7 disabled and slice 0 with 20 free: a 16,383-byte packet is admitted and stops ingress after 20 chunks. Clearing every enable mid-packet hangs ingress.
     - serious
     - Admission counts only enabled slices' free chunks, and a change of ENABLE applies only while no packet is open.
     - ``test=admission`` (slices disabled before and during a packet)
   * - R18. SOP inside an open packet: the pre-chosen chunk is never written, or a good packet is lost. A beat outside a packet has no cluster for a descriptor.
     - serious
     - The SOP beat waits one cycle while a 1-byte error end chunk is written at the pre-chosen chunk, then starts its own packet. Beats outside a packet are discarded and counted in DISCARDS, without a descriptor.
     - ``test=framing``
