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

In progress: commit 04c3258 was cloned into an empty folder, with ``build/``
a link to an empty cache folder, and ``make signoff JOBS=8`` started there.
Synthesis gave a netlist identical to run r19's (``1_2_yosys.v``).
