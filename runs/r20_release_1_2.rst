=====================================================
r20: release 1.2, sign-off from a clean checkout
=====================================================

Run r20 has two parts: a measurement of one group of four-node lists on the
RTL, and one ``make signoff JOBS=8`` from a clean checkout of commit
04c3258, at 12 flow threads.

One group of four-node lists
----------------------------

The bench's mixed-list task (``mixed_read_rate`` in the testbench, walker 1)
was run on 04c3258's RTL with one change in a scratch copy of the testbench,
not committed: both ingress ports offer only the group whose list has four
nodes, in four consecutive banks, each node with one copy and prune-off set.
No mirror copy, no register traffic, every credit high; 600 cycles of warm-up,
then a window of 12,000 cycles. It ran through the sign-off command's bench
(``--only design,bench``) with ``+test=rates_mixed`` at Verilator seeds 1
and 2.

============ =========================== =================
seed         nodes in the window         node per cycle
============ =========================== =================
1            11,520 in 12,000 cycles     0.9600
2            11,520 in 12,000 cycles     0.9600
============ =========================== =================

The task's own limit (one node per cycle at ``CONTEXTS`` = 8) failed at both
seeds, as the specification now lists (Throughput, the slower cases). A
four-node walk fills its context's node queue, whose entries stay until
every older packet has been expanded, and a packet started in that context
waits for room.

Sign-off from a clean checkout
------------------------------

Commit 04c3258 was cloned into an empty folder, with ``build/`` a link to an
empty cache folder, and ``make signoff JOBS=8`` ran there once, from
synthesis to the sign-off run, with the flow at 12 threads.

=================== ============ ===========================================
stage               time         result
=================== ============ ===========================================
synthesis           4 min        120,893 cells; netlist identical to r19's
floorplan           5 min        54.7% utilization
placement           48 min       database identical to r19's
clock tree, tap     49 min       cells, nets and locations identical to r19's
global route        39 min       guides identical to r19's; no overflow
detailed route      2 h 41 min   0 violations, the same count after each iteration as r19 (40,432, 4,489, 2,699, 55, 6, 6, 0); peak 48.4 GB (48,378,316 kB)
ECO                 13 min       0 setup, slew or clock swaps; 17 hold swaps for 19 endpoints under 10 ps, as r19
final, GDS          15 min       final DEF, SPEF and netlist identical to r19's, their date lines aside
hand-off views      25 min       abstract LEF and both Liberty models byte-equal to the committed ones (built from r19)
sign-off run        71 min       SIGNOFF PASS, 29 checks passed; project checks 8 of 9 passed, rates failed as listed
=================== ============ ===========================================

From the SRAM tap on, the database files differ from r19's in a few bytes
(30 bytes of ``4_2_cts_tap.odb`` and ``4_cts.odb``, both of the same size
as r19's), while every instance, master, location, orientation, net, pin
connection, placement status and non-default rule read the same in a dump
of both (OpenROAD, ``4_cts.odb``). The clock fix step's log lists the same
swaps in another order. The global route's guides are identical.

Sign-off
--------

``make signoff`` printed ``SIGNOFF PASS`` (29 checks passed; frozen,
antenna, levels, faults and record do not apply). The figures are r19's, as
the layout is: setup +11.3 ps at SS; hold +7.9 ps (FF), +15.1 ps (TT) and
+17.2 ps (SS) in both modes; shift setup +568.0 ps; cell area 22,965 um2 and
61.0% routed utilization; IR drop 2.41% (VDD) and 2.20% (VSS); power
160.8 mW; clock slew 38.1 ps; port register skew 33.8 ps (SS), 21.5 ps (TT)
and 15.1 ps (FF); coverage 99.7% of lines and 99.6% of branches; mutants
96.7% and 95%. The ``rebuilt`` check found the committed views equal to the
rebuilt ones, and ``crossings`` passed 8 of 8 items with the corrected entry.
``runs/signoff.csv`` is the recording that ``--record`` wrote in the clone.

The project's own checks, run beside it:

::

    floorplan: PASS utilization 54.7% at floorplan
    layout: PASS all passed
    slvt: PASS SLVT 10.18% of cells, at most 25%
    bank-path: PASS far bank E4 to E7 worst slack 276.9 ps, at least 0
    sram-tap: PASS least SRAM clock lead 52.0 ps, 30 to 150
    xcheck: PASS 1107 core samples, 206 configuration samples, 8 replicas, 1 counts
    scan: PASS 29453 flip-flops in chains, 9 excluded, 1974 shifts, 2147 scan_out checks, 471248 flip-flop checks, 21 SRAMs compared
    hold-model: PASS internal hold 10.48 ps in the fast model's session, at least 0
    rates: FAIL 8 of 9 runs failed, bench_random_replicas_per_cycle=3.931 bench_random_busiest_lane_per_cycle=1 (see build/project/rates.log)
    project-checks: 1 of 9 failed

``rates`` failed as listed in ``signoff/pending``: the even random workload
gave 3.994, 3.997, 3.999 and 3.998 replicas per cycle at seeds 1 to 4, the
busiest lane of the uneven workload sent in 1.000, 0.989, 0.990 and 0.999 of
the cycles, and lists of one to four nodes were read at 0.8393 node per
cycle.

Not run on r20's database: ``make handoff-compare``, ``make handoff-check``
and ``make scan-en-timing``. They ran on r19's database, whose final DEF and
SPEF r20 repeated.
