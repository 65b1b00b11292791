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
synthesis to the sign-off run, with the flow at 12 threads. The run was
still in detailed routing when this record was first written; the rows
below stop where it stood.

=================== ============ ===========================================
stage               time         result
=================== ============ ===========================================
synthesis           4 min        120,893 cells; netlist identical to r19's
floorplan           5 min        54.7% utilization
placement           48 min       database identical to r19's
clock tree, tap     49 min       cells, nets and locations identical to r19's
global route        39 min       guides identical to r19's; no overflow
detailed route      running      iterations 0 and 1 as r19's: 40,432 and 4,489 violations; peak 47.2 GB so far
=================== ============ ===========================================

From the SRAM tap on, the database files differ from r19's in a few bytes
(30 bytes of ``4_2_cts_tap.odb`` and ``4_cts.odb``, both of the same size
as r19's), while every instance, master, location, orientation, net, pin
connection, placement status and non-default rule read the same in a dump
of both (OpenROAD, ``4_cts.odb``). The clock fix step's log lists the same
swaps in another order. The global route's guides are identical.

