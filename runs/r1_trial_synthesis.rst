==========================================
r1: trial synthesis and the context count
==========================================

The first synthesis of the full RTL, at ``CONTEXTS`` = 8 with node queues of
two entries, gave 85,206 cells, of which 24,536 were flip-flops and about
15,700 of those sat in the four expanders (the order queues, the node queues
and the lane queues). That is well over the 50,000 cells of the plan, and
under the specification's ceiling of 100,000.

========================= ============ ========= ==================== ==========================
netlist                   ``CONTEXTS`` node      cells (area um2)     bench ``test=workload``
                                       queue
========================= ============ ========= ==================== ==========================
first synthesis           8            2         85,206 (12,900)      3.62 replicas per cycle
after the queue change    8            4         96,024 (14,300)      4.000
smallest context count    6            4         85,502 (12,760)      3.995, fails
========================= ============ ========= ==================== ==========================

Cell areas exclude the 14,113 um2 of macros. The context count moves the
size by about 10,500 cells between 6 and 8, but 6 contexts miss the
sustained rate by a small margin (the bench reported ``sustained rate 3.995
replicas per cycle, below 4.0``), so the block keeps 8. The size is set by
the queues, not the contexts. The outline follows the 96,024-cell netlist.
