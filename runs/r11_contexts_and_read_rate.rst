============================================
r11: order queue depth and the context count
============================================

In r10 one group of one-node lists was read at 0.925 node per cycle at every
walker (``test=latency``), short of ``min(CONTEXTS/8, 1)``. A one-node packet
holds its record in the expander's order queue for about 13 cycles, from its
start to the end of its expansion, and the queue held ``CONTEXTS`` + 4 = 12
records, so starts waited for a free record (12/13 = 0.923). The queue now
holds ``CONTEXTS`` + 5 records. The bench's read-rate case now runs one group
and four groups of one-node lists at every walker, and fails when 160 nodes
take more than ``ceil(160 * 8 / CONTEXTS)`` cycles. On the r10 RTL it fails.

With the fix, the flow's synthesis (``make synth``) and the whole bench were
run at ``CONTEXTS`` = 7 and 8, in copies of the tree with only the parameter,
and the bench's copy of it, changed. The workload test also ran on seeds 1
to 20.

======================================= ============ ============ ============ ============
figure                                  8, +4 (r10)  8, +6        7, +5        8, +5
======================================= ============ ============ ============ ============
synthesized cells                       97,180       100,771      92,343       98,678
area with macros (um2)                  28,503       29,059       27,951       28,741
replicas per cycle, seed 1              4.000        4.000        4.000        4.000
replicas per cycle, seeds 1 to 20       not run      not run      4.000 each   4.000 each
far-bank node read (cycles)             7            7            7            7
nodes per cycle, each walker            0.925        1.000        0.874        1.000
longest count wait (cycles)             42           42           57           42
counts per cycle (``test=flow``)        1.996        1.996        1.998        1.999
every other bench run                   pass         pass         pass         pass
======================================= ============ ============ ============ ============

Seven contexts at ``CONTEXTS`` + 5 records read 0.874 node per cycle, which
is 7/8 within the 160-node window (183 cycles). The sizing rule keeps the
count whose netlist comes nearest the planned 97,000 cells while every
figure holds: 8 gives 1.7% over it, 7 gives 4.8% under, so the block keeps
8 with ``CONTEXTS`` + 5 records. A depth of ``CONTEXTS`` + 6 reads no faster
and costs 2,093 cells more.

The 8, +6 column's latency run printed its figures before a watchdog at
8,000 cycles stopped it, because the longer read-rate case outgrew the
test's limit; the limit is now 14,000 cycles, and the 7, +5 and 8, +5
columns come from runs with it.
