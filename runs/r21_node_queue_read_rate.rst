=================================================================
r21: read rate of lists that fill a node queue, 8 and 12 contexts
=================================================================

Run r21 measured the bench's mixed-list read rate on release 1.2's RTL
(commit 04c3258, the same at c91c246) at ``CONTEXTS`` = 8 and 12, to state
the specification's slower case for lists that fill their context's node
queue at more than one context count. It ran on the RTL only; no flow stage ran.

What was run
------------

Two scratch copies of the RTL, the model and the testbench, not committed,
each with two changes: the parameter ``CONTEXTS`` of ``wigton_pre`` and the
testbench's copy of it set to 8 or 12, and a plusarg ``only_length`` added
to the testbench's ``mixed_read_rate`` task, which keeps only the group whose
lists have that many nodes on both ingress ports. Without the plusarg the
task is the committed one: walker 1, four groups with lists of one, two,
three and four nodes, each list in consecutive banks, each node with one
copy and prune-off set, both ingress ports valid in every cycle with a group
picked at random, no mirror copy, no register traffic, every credit high,
600 cycles of warm-up and a window of 12,000 cycles. Each copy ran through
the sign-off command's bench (``signoff run ... --only design,bench``) with
``+test=rates_mixed`` at Verilator seeds 1 to 6, and the 12-context copy
also with ``+only_length=4`` at seeds 1 and 2.

Results
-------

Nodes read per cycle in the window (copies leaving, one a node):

====== =============================== ===============================
seed   lists of 1 to 4 nodes, 8        lists of 1 to 4 nodes, 12
====== =============================== ===============================
1      0.8393 (10,072 nodes)           0.9647 (11,576 nodes)
2      0.8355 (10,026)                 0.9633 (11,559)
3      0.8435 (10,122)                 0.9613 (11,536)
4      0.8396 (10,075)                 0.9618 (11,542)
5      0.8379 (10,055)                 0.9613 (11,536)
6      0.8366 (10,039)                 0.9612 (11,534)
====== =============================== ===============================

One group of four-node lists at 12 contexts was read at 1.0000 node per
cycle at seeds 1 and 2, and the task passed. At 8 contexts the same group
gave 0.960 (run r20). Every mixed-list run failed the task's limit of
``min(CONTEXTS/8, 1)`` = 1.000 node per cycle, at both counts.

Seed 1 at 8 contexts repeats the project check ``rates`` of run r20
(0.8393). Counts 6, 7, 9, 10 and 11 were not run.

Reading
-------

More contexts lift the mixed lists from about 0.84 to about 0.96 node per
cycle, but not to one: a short list's nodes still wait in their context's
node queue behind an older list that is still being read, and the context's
next walk waits for room, as the specification states for this case
(Throughput, the slower cases).
