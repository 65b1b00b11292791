====
Runs
====

Each row is one flow run of the full netlist. Timing is setup at the SS
corner in ``func`` with the sign-off SDC. Up to r5 it has ideal clocks and
wires estimated from placement, and hold is the fast-corner figure. For r6
and r7 it is the flow's own figure with the clock tree built (r7 at global
routing, where its worst path is a scan path that sign-off does not time in
``func``). For r8 to r14 it is the sign-off command's, with extracted
parasitics, and hold is the worst over the corners. DRC counts the router's
violations, then the rule classes that the sign-off deck found beyond a
stock block's.

===== ================================ ========= =========== ============ =========== ========== ===== ==================
run   change                           stage     WNS (ps)    TNS (ps)     hold (ps)   overflow   DRC   cell area (um2)
===== ================================ ========= =========== ============ =========== ========== ===== ==================
r1    first synthesis, queues 2 deep   synthesis n/a         n/a          n/a         n/a        n/a   12,900
r2    node queues 4 deep               synthesis n/a         n/a          n/a         n/a        n/a   14,300
r3a   first full placement             placement -8,135      -76,893      -12.3       n/a        n/a   not read
r3b   scan_en free in the flow         placement -22.2       -22.2        +27.9       n/a        n/a   31,083 with macros
r4    stock tree, flow repair log      CTS       -421        -170,490     -515.9      n/a        n/a   +0.4% in repair
r5a   SDC read after the tree          CTS       -719        -5,599,184   not reached n/a        n/a   stopped
r5b   and scan_en untimed in the flow  CTS       -162.8      -13,810      not reached n/a        n/a   33,170 with macros
r6    own SRAM tap, scan enable tree   CTS       -25.1       -57          +15.0       0          n/a   not read
r7    committed flow, tap aim 50 ps    GRT       -53.6       n/a          +15.0       0          n/a   +6.7% in repair
r8    r6 routed, trial sign-off        GDS       -20.8       -164.3       -2.9        0          0; 1  32,667 (53%)
r9    r7 routed, recorded sign-off     GDS       -13.2       -51.4        -5.4        0          0; 1  34,430 (56%)
r10   frozen RTL, make signoff         GDS       +14.1       0            +4.2        0          0; 4  34,472 (56%)
r10b  ECO extracts on its own          GDS       +14.1       0            +4.2        0          0; 0  34,472 (56%)
r11   order queue + 5, contexts 7/8    synthesis n/a         n/a          n/a         n/a        n/a   14,628 at 8
r12   order queue RTL, clean build     GDS       +20.7       0            +3.8        0          0; 0  34,806 (57%)
r12b  r12 with ECO clock-cell swaps    GDS       +20.7       n/a          -8.0        0          n/a   8 nets opened
r13   bounded urgent lane priority     placement +4.7        0            n/a         n/a        n/a   14,662 at synthesis
r14   r13's RTL, clock fixes, ECO      GDS       +21.6       0            +1.4        0          0; 0  34,922 (57%)
r15   release 1.0, clean checkout      GDS       +21.6       0            +1.4        0          0; 0  34,922 (57%)
r16a  hold buffers on r15's database   ECO       +21.6       n/a          +10.0 est.  n/a        n/a   stopped in routing
r16   hold swaps on r15's database     GDS       +21.6       0            +9.4        0          n/a   34,922 (57%)
r17   release 1.1, clean checkout      GDS       +21.6       0            +9.4        0          0; 0  34,922 (57%)
r18   release 1.2 RTL, stopped at tap  CTS       -157 est.   -117,982     -113 est.   n/a        n/a   33,463 at floorplan (54.7%)
r19   release 1.2, new SRAM tap        GDS       +11.3       0            +7.9        0          0; 0  22,965 (61%)
r20   release 1.2, clean checkout      GDS       +11.3       0            +7.9        0          0; 0  22,965 (61%)
===== ================================ ========= =========== ============ =========== ========== ===== ==================

Records: r1 (trial synthesis and the context count), r2 (sustained rate and
the node queue depth), r3 (placement and the scan enable transition), r4 (first clock tree,
stopped in hold repair), r5 (clock tree with the SDC read again after it),
r6 (own SRAM clock tap), r7 (placement of the committed flow and the tap
aim), r8 (first routed database and a trial sign-off run), r9 (the
committed flow to GDS and the recorded sign-off run), r10 (the frozen RTL
through make), r10b (the ECO stage that keeps the patch wires), r11 (the
order queue depth and the context count), r12 (the order-queue RTL from a
clean build through make signoff), r12b (clock-cell swaps in the ECO
stage, which opened the swapped cells' nets), r13 (the bound on the urgent lane
priority, to placement), r14 (the bounded priority from a clean build, with
the clock tree and ECO fixes for r12's clock misses, through make signoff),
r15 (release 1.0, one make signoff from a clean checkout), r16 and r16a
(where the hold margin goes, hold buffers and then threshold-voltage swaps
on r15's routed database), r17 (release 1.1, one make signoff from a clean
checkout), r18 (release 1.2's RTL and shift constraints, stopped at the
clock tree stage's SRAM tap), r19 (release 1.2's layout with the reworked
SRAM tap, in the working tree, through make signoff), r20 (release 1.2, one
make signoff from a clean checkout). Run r21 (the read rate of lists that
fill a node queue at 8 and 12 contexts) ran the bench on the RTL alone and
has no row.
