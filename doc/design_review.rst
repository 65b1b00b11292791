=============
Design review
=============

The plan was reviewed from the requirements and the plan alone, in three
passes: ordinary operation; limits, errors and mode changes; and the budgets.
A second reading of the plan added the cases R1 to R5, and the bench found
P1. The two changes after the RTL freeze, the urgent lane priority and the
order queue depth, were each read from the requirements, the specification
and the change alone, with concrete cases worked cycle by cycle and in
directed simulation, which gave A1, A2 and B1 to B3. The fix of A1 and A2
had a reading of its own, which gave F1 and F2. The three changes of
release 1.2 (the register port's request in a configuration reset, the
context a new packet takes and the two-item place stage) were read the same
way, with a coverage monitor and a reset sweep in directed simulation, which
gave G1 to G6. Each row gives the
failing case, its severity, the fix now in the specification, and the bench
run (``test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 40 16

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A hot-group burst of one-node lists walks one context at a time, 1 replica per cycle.
     - serious
     - Walks of one group overlap, and order is kept at expansion, which takes each walker's packets in arrival order.
     - ``test=ordering``
   * - S2
     - Contexts held until the count is sent give 0.55 node per cycle at 6 contexts.
     - serious
     - A context is freed in the cycle its walk ends and may start the next packet. A returning context issues first.
     - ``test=workload``
   * - S3
     - One count port limits the block to one packet per cycle.
     - serious
     - Two count ports: walkers 0 and 1 on ``cnt0``, 2 and 3 on ``cnt1``.
     - ``test=flow``
   * - S4
     - A packet with no replica has no event to send its count, so contexts leak.
     - serious
     - No last-copy flag. Every walk ends with an entry that sends exactly one count, zero included.
     - ``test=errors``
   * - S5
     - A credit counter overruns when the receiver holds the credit high, and a reset of one side puts it out of step.
     - serious
     - Level credit registered at the pin. The overrun after it falls is at most two replicas.
     - ``test=flow``, ``test=resets``
   * - S6
     - ``rst_n`` between edges with ready high loses a descriptor.
     - serious
     - Ready falls with the reset synchronizer's asynchronous clear and stays low until traffic is enabled again.
     - ``test=resets``
   * - S7
     - A walk stalled on credits reads a node after the host reused it.
     - serious
     - Drain marker and drain-busy status, with the host procedure of the interface document.
     - ``test=regport``
   * - S8
     - Gated registers miss the synchronous reset and emit junk after a random start.
     - serious
     - Clock gates drive only data registers without reset, each qualified by a valid bit that has a reset.
     - ``test=resets`` from random starts; gate-level runs
   * - S9
     - A core reset after the low word clears the staging register, and the high word commits over zeros.
     - serious
     - Held, staging and read-data registers have no reset. A cut transfer is performed again after the reset and acknowledged then (Wigton-PRE interface, Where requests meet).
     - ``test=reset_transfer``
   * - S10
     - An SRAM clock tap of up to 600 ps breaks E4 hold at the fast corner.
     - serious
     - Tap of about 30 to 150 ps at the fast corner, checked against E2 to E3 setup (slow) and E4 hold (fast).
     - ``make project-checks`` (sram-tap) on each routed run from r10; sign-off ``slack``
   * - S11
     - E2 and E5 in the lower channel fill it to 70 to 80%.
     - serious
     - E2 and E5 sit in the central band at the channel mouths.
     - Not held: no fence places them. On r12's final database the E2 registers of quadrants 0 and 1 stand at y = 284 to 304 um, in the channels beyond the band (which ends at 265.68 um), and those of quadrants 2 and 3 mostly below it; most E5 registers of quadrants 0 and 1 are in the band, those of 2 and 3 below it. The fill that the finding feared did not stop routing (r12 routed clean), and the far bank's return path has +235.7 ps (r12, bank-path). Listed as open.
   * - S12
     - Bank conflicts cost about 9% of reads.
     - serious
     - The rate is stated without contention, and any ready context takes a free slot. More than 8 contexts do not recover the loss when every walker already issues every cycle, so the specification does not claim it.
     - ``test=workload``
   * - S13
     - Fixed lanes fed one node at a time block at the head.
     - serious
     - One queue per lane in each expander. Four per cycle needs copies spread over the lanes.
     - ``test=workload``
   * - M1
     - The south edge has 119 pins, not 120.
     - minor
     - Corrected.
     - pin order file
   * - M2
     - Register reads of a table had no way back.
     - minor
     - Read-data return path.
     - ``test=regport``
   * - M3
     - ``ce_in`` and ``we_in`` were not held off in shift, so shifting writes every macro.
     - minor
     - The SRAM wrappers hold both off while ``scan_en`` is high.
     - ``make scan-sim`` (scan shift simulation)
   * - M4
     - Exclusion ID 0 pruned replication ID 0 by default.
     - minor
     - Exclusion-valid bit.
     - ``test=errors``
   * - M5
     - Tables hold random contents after power-up.
     - minor
     - Traffic-enable bit.
     - ``test=resets``
   * - M6
     - The lane fixed the port's two low bits, so 8 east pins were constant.
     - minor
     - The replica carries the upper three bits.
     - ``test=workload``
   * - M7
     - Six macros and three channels left 20 um for edges.
     - minor
     - Group tables in the central band, halos of at most 5 um, 2.16 um macro grid.
     - floorplan check
   * - R1
     - A packet queued with the old head is not covered by the drain marker.
     - serious
     - Drain busy covers every descriptor accepted before the marker, wherever it waits.
     - ``test=regport``
   * - R2
     - One port stalled on a full walker queue lets a later packet of the same group overtake.
     - serious
     - One arrival-order queue for both ports, so a stall holds both.
     - ``test=ordering``
   * - R3
     - Retries every 8 cycles meet the same round-robin turn and starve.
     - serious
     - Top priority rotates to walker (c div 8) mod 4, so a retry is first within four tries.
     - ``test=arbitration``
   * - R4
     - Gates forced on in reset overwrite the no-reset holding registers.
     - serious
     - Only data registers without reset are gated, and no gate is forced on in reset.
     - ``test=reset_transfer``
   * - R5
     - The reset's asynchronous assertion reaches logic, gates and SRAM controls untimed.
     - serious
     - Two ordinary flip-flops after each synchronizer, so the logic sees assertion and release on clock edges.
     - ``test=resets``; timing run
   * - P1
     - One group of one-node lists is read at 0.925 node per cycle, not one, because a one-node packet holds its order record for about 13 cycles from its start and the queue holds 12.
     - minor
     - The order queue holds ``CONTEXTS`` + 5 records, 13 at 8 contexts.
     - ``test=latency``, which fails the old depth (160 nodes in 173 cycles)
   * - A1
     - Walkers 0 and 1 are urgent in turn, each fed eight-copy packets on lane 0. Walker 2's packet of ten lane 0 copies finishes 2,173 cycles after lane 0 is released (118 with the fix).
     - serious
     - While another walker has a copy waiting on the lane, urgent walkers take at most three grants in a row.
     - ``test=urgent``, bound 200 cycles
   * - A2
     - Walker 0 is urgent and walker 1 holds a long list on lane 0. Every urgent grant moves the round robin pointer to walker 0, so walker 1 wins every free cycle and walker 2's packet finishes after 2,722 cycles (154 with the fix).
     - serious
     - Urgent grants come from an arbiter of their own, and the plain round robin pointer moves only on plain grants.
     - ``test=urgent``, bound 200 cycles
   * - F1
     - Walkers 0 and 1 stay urgent, and walker 2 is urgent every other cycle, reading mirrored one-node lists at 0.5 node per cycle. When walker 2 is urgent no plain walker waits, so the run of urgent grants restarts and never reaches three. Walker 2's lane 0 copies still waited 3,040 cycles after the release.
     - serious
     - The run counts whenever a walker other than the one granted has a copy waiting.
     - ``test=urgent``, third case, bound 100 cycles
   * - F2
     - The list of changes after freeze gave figures for the fix that the bench does not give (103 cycles where the bench gives 154).
     - minor
     - The figures are the bench's own.
     - none (text)
   * - B1
     - The specification said a walker reading one-node lists keeps ``min(CONTEXTS/8, 1)`` nodes per cycle, but one group of mirrored one-node lists is read at 0.5, since the mirror copy takes an expansion cycle of its own.
     - minor
     - The rate is stated for lists without a mirror copy, and the mirrored case is listed with the slower cases.
     - none (text)
   * - B2
     - This table still gave P1 no fix after the order queue change.
     - minor
     - P1 gives the fix and its test.
     - none (text)
   * - B3
     - The bench cited sections of the specification that do not exist for the read rate and the context count.
     - minor
     - The comments cite Throughput and Walk contexts.
     - none (text)
   * - G1
     - The core is in its own reset with a read waiting when ``cfg_rst_n`` falls, and the host switches to a CONTROL write of 1. The cleared request is still seen by the core, the next start reloads the held fields under it, and the core performs the write when its reset ends, with no acknowledge (26 of 51 release offsets).
     - serious
     - A new request also waits until the core's synchronized request, echoed back through a synchronizer, has fallen.
     - ``test=resets``, core release sweep (0 of 51)
   * - G2
     - ``cfg_req`` with an asynchronous clear has no scan twin, and the scan stitch stopped on it.
     - serious
     - The stitch lists it with the reset synchronizer stages, and the specification's reset rules name it.
     - the flow's scan stitch; ``make scan-sim``
   * - G3
     - The specification said a request still raised when a configuration reset ends is not performed, while the block takes it then.
     - minor
     - The specification states that such a request is taken and acknowledged after the reset.
     - ``test=resets``
   * - G4
     - The two-item place stage misses the random workloads at most seeds: 3.994 to 3.999 replicas per cycle with even lanes, and the busiest lane of the uneven workload busy in 0.989 to 1.000 of the cycles.
     - serious
     - Listed as a miss with its cause. The rate runs use seeds 1 to 4.
     - project check ``rates``
   * - G5
     - Lists of one to four nodes in one walker are read at 0.839 node per cycle against one at ``CONTEXTS`` = 8 (run r20) and at 0.961 to 0.965 at 12 (run r21), and one group of four-node lists at 0.960 at 8 (run r20).
     - serious
     - Listed as a miss with its cause (order queue and node queue depths beyond the outline's area); the specification names both cases among the slower ones.
     - project check ``rates``
   * - G6
     - The interface said a transfer completed just before ``rst_n`` fell can be acknowledged in the core reset, while one can complete up to the second ``clk`` edge after the fall.
     - minor
     - The interface gives the second ``clk`` edge.
     - ``test=reset_transfer``
