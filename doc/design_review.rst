=============
Design review
=============

The plan was reviewed from the requirements and the plan alone, in three
passes: ordinary operation; limits, errors and mode changes; and the budgets.
A second reading of the plan added the cases R1 to R5. Each row gives the
failing case, its severity, the fix now in the specification, and the bench
run (``test=NAME``) or flow run that covers it.

========= ==================================================== ======== ============================================================ ==========================
finding   failing case                                          severity fix                                                          covered by
========= ==================================================== ======== ============================================================ ==========================
S1        a hot-group burst of one-node lists walks one context serious  walks of one group overlap; order is kept at expansion, which  ``test=ordering``
          at a time, 1 replica per cycle                                 takes each walker's packets in arrival order
S2        contexts held until the count is sent, 0.55 node per  serious  a context is freed in the cycle its walk ends and may start   ``test=workload``
          cycle at 6 contexts                                            the next packet; a returning context issues first
S3        one count port limits the block to one packet per     serious  two count ports, walkers 0 and 1 on ``cnt0``, 2 and 3 on       ``test=flow``
          cycle                                                          ``cnt1``
S4        a packet with no replica has no event to send its     serious  no last-copy flag; every walk ends with an entry that sends   ``test=errors``
          count, so contexts leak                                        exactly one count, zero included
S5        a credit counter overruns when the receiver holds     serious  level credit registered at the pin; overrun after it falls    ``test=flow``,
          the credit high; a reset of one side desynchronizes            is at most two replicas                                      ``test=resets``
S6        ``rst_n`` between edges with ready high loses a       serious  ready falls with the reset's asynchronous clear and stays low  ``test=resets``
          descriptor                                                     until traffic is enabled again
S7        a walk stalled on credits reads a node after the host serious  drain marker and drain-busy status; the host procedure in the  ``test=regport``
          reused it                                                      interface document
S8        gated registers miss the synchronous reset and emit   serious  clock gates drive only data registers without reset, each     gate-level bench runs
          junk after a random start                                      qualified by a valid bit with reset                          from random starts
S9        a core reset after the low word clears the staging     serious  held, staging and read-data registers have no reset; a cut     ``test=resets``
          register, and the high word commits over zeros                  transfer completes after the reset with the same result
S10       SRAM clock tap window of 600 ps breaks E4 hold at     serious  tap of about 30 to 150 ps at the fast corner, checked against  clock tree run (open)
          the fast corner                                                 E2 to E3 setup (slow) and E4 hold (fast)
S11       E2 and E5 in the lower channel fill it to 70 to 80%   serious  E2 and E5 sit in the central band at the channel mouths         placement run
S12       bank conflicts cost about 9% of reads                 serious  rate stated without contention; any ready context takes a      ``test=workload``
                                                                         free slot
S13       fixed lanes fed one node at a time block at the head  serious  one queue per lane in each expander; four per cycle needs     ``test=workload``
                                                                         copies spread over the lanes
M1        south edge has 119 pins, not 120                      minor    corrected                                                    pin order file
M2        register reads of a table had no way back             minor    read-data return path                                        ``test=regport``
M3        ``ce_in`` and ``we_in`` not held off in shift, so      minor    SRAM wrappers hold both off while ``scan_en`` is high        scan shift simulation
          shifting writes every macro
M4        exclusion ID 0 pruned replication ID 0 by default     minor    exclusion-valid bit                                          ``test=errors``
M5        tables hold random contents after power-up            minor    traffic-enable bit                                           ``test=resets``
M6        lane fixed the port's two low bits, 8 constant pins   minor    replica carries the upper three bits                         ``test=workload``
M7        six macros and three channels left 20 um for edges    minor    group tables in the central band, halos of at most 5 um,     floorplan check
                                                                         2.16 um macro grid
R1        a packet queued with the old head is not covered by   serious  drain-busy covers every descriptor accepted before the       ``test=regport``
          the drain marker                                               marker, wherever it waits
R2        one port stalled on a full walker queue lets a later  serious  one arrival-order queue for both ports; a stall holds both    ``test=ordering``
          packet of the same group overtake
R3        retries every 8 cycles meet the same round-robin      serious  top priority rotates to walker (c div 8) mod 4, so a retry   ``test=arbitration``
          turn and starve                                                is first within four tries
R4        gates forced on in reset overwrite the no-reset       serious  only data registers without reset are gated, and no gate is  ``test=resets``
          holding registers                                              forced on in reset
R5        the reset's asynchronous assertion reaches logic,     serious  two ordinary flip-flops after each synchronizer, so the      ``test=resets``,
          gates and SRAM controls untimed                                logic sees assertion and release on clock edges              timing run
========= ==================================================== ======== ============================================================ ==========================
