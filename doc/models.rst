===============
Protocol models
===============

The ordering, refusal and flow-control rules of the walkers, the crossbar and
the expanders are checked with two Murphi models in ``protocol/``. The message
model (``messages.m``) checks the rules without timing, as messages between
walkers, banks, the register port and the expanders. The pipeline model
(``walk_pipeline.m``) checks one walker cycle by cycle with all its tables.
Both are at the smallest size at which requests collide.

``make model`` generates each verifier with Rumur (Debian package ``rumur``),
compiles it with ``cc -O2 -mcx16`` and runs it on two threads. It fails if a
model reports an error, if the verifier's pass line is missing, or if a model
runs longer than 300 s. ``make model-broken`` switches off one rule at a time
and fails unless each such model reports an error. Neither target runs in CI.

Properties
==========

Both models check the same four properties.

============ ==========================================================================
property     check
============ ==========================================================================
ownership    every return reaches the context that sent the read, found through the
             walker's request record, and a return for a context with no read in
             flight is an error
data         a walk sees a node either whole old or whole new, and never a node that
             was rewritten for reuse while the walk could still reach it (message model)
order        the expander finds at the head of each node queue only entries of its head
             packet, in list order, and finishes packets in arrival order
deadlock     from every reachable state, a state is reachable in which every accepted
             packet has its count (a liveness property), so every walk paused on a
             full node queue resumes
============ ==========================================================================

Any message that its receiver does not expect is an error. This covers an
entry written to a full node queue, an order record written to a full order
queue, a second count for one packet and a count sent while the walk goes on.

The pipeline model also checks the retry bound of the arbitration rule. A
refused read must be sent again exactly one period after its previous try,
and a read that the register port has not refused must be granted by its
fourth try.

Message model
=============

Two walkers have two contexts each. Group A belongs to walker 0 and has the
list 0, 1. Group B belongs to walker 1 and has the list 3, 2. Nodes with even
pointers are in bank 0 and odd ones in bank 1, so walks of both walkers meet
in both banks. Three packets arrive, and each is of group A, of group B or
without a walk (on walker 0), chosen anew at each arrival. The walker queues
and node queues hold two entries, and each order queue holds two records.

Two walkers suffice because the rules are the same for every walker. Walkers
share only the banks and the register port, and a walker sees a bank conflict
only as a grant or a refusal of its own read. The model lets any walker win a
conflict, so a third or fourth walker would add no outcome that a walker does
not already see. The rotation of the top priority is checked in the pipeline
model.

Returns reach each walker in request order, as the fixed latency makes them.
A bank takes the oldest pending read of each walker. It grants a read alone,
or arbitrates two walkers' reads to one bank, or a read against a
register-port access, which always wins.

The register port follows the unlink procedure of the interface
specification (Table updates under traffic). It writes the low word of node 0
so that node 0 becomes the last node of group A, commits it with the high word
in one bank access, writes the drain marker, polls the drain-busy bit and then
rewrites node 1 for reuse. While drain busy is set it may write the marker
again. The drain marker is kept with a one-bit epoch per packet, a count of
walks in flight per epoch, and a pending flag for a marker written while
drain busy is set.

The model leaves out the slot lanes, slot credits and count ports (a count
leaves as soon as the expander finishes the packet), the mirror copy, parity
errors and the hop limit (each ends a walk like a last node), group-table
rewrites, and register-port reads.

Pipeline model
==============

One walker is modelled in full. It has the contexts, the request record, the
stations, one node queue of ``NODE_DEPTH`` = 2 entries per context with its
free count, the order queue and the expander's head. The other three walkers,
the register port, the expander's lane stalls and the ingress appear only as
free inputs in each cycle:

* the read being arbitrated is granted, refused by a walker of higher priority
  (only while the modelled walker, walker 1, is not the top-priority walker
  ``(c div PERIOD) mod 4``), or refused by the register port,
* the expander takes one entry from its head packet's queue or stalls,
* a packet without a walk, or with a list of one or two nodes, is offered to
  the walker,
* a choice among the free contexts for a start, and among the ready contexts
  for a free request slot.

The model runs at a reduced size. It has 2 contexts and a latency of 3 cycles
from the request register to the node register, in place of 8 contexts and
7 cycles, so the period is 4 cycles in place of 8. The request register, one
station before the bank, the bank output and the node register stand for E0,
E1 and E2, E3 and E4, and E7. The bank arbitrates the read held in the station
before it, one cycle after the request register. The top priority rotates every
period, ``(c div 4) mod 4`` with ``c`` counted modulo 16, and the request
record is 3 deep. These reductions keep the ratios that the retry bound rests
on (one period is one cycle more than the latency, the priority moves on once a
period, and 2 contexts fill half the request slots as 4 contexts of 8 would).
The order queue holds ``CONTEXTS`` + 1 records.

The model leaves out more contexts than request slots (the case of
``CONTEXTS`` above 8), free counts that show a pop a cycle late, the contents
of nodes and register-port writes (the data property is checked in the
message model), lanes, credits and counts, and the hop limit and parity
errors.

Runs
====

============== ================================== ============ ============= ====== ========
model          size                               states       rules fired   time   result
============== ================================== ============ ============= ====== ========
messages       2 walkers, 2 contexts, 3 packets   1,149,738    4,477,698     26 s   no error
walk_pipeline  2 contexts, latency 3, period 4    1,655,176    5,404,320     101 s  no error
============== ================================== ============ ============= ====== ========

The times are those of the verifiers on two threads, and ``make model``
takes about 2.5 minutes in all with generation and compilation. Larger sizes
were tried once and are not part of ``make model``. The message model with
four packets explored 25,916,049 states in 758 s with no error. The pipeline
model at full latency (7 cycles, 2 contexts, with pops shown a cycle late) explored
21.3 million states in 556 s without an error, but its liveness pass had not
finished after 28 minutes and was stopped, so its deadlock check is
unproven. The pipeline model with 3 contexts (latency 1, period 2) passed
14 million states within 600 s and was stopped.

The checks were shown not to be vacuous with temporary assertions that had
to fail. A read refused three times, a walk paused on a full node queue, two
walkers meeting at one bank and a read refused by the register port were all
reached.

Broken rules
============

Each model fails when one of its rules is switched off.

=============== ========================== =================================================== =======
model           rule switched off          error                                               steps
=============== ========================== =================================================== =======
messages        node queue reservation     node entry sent to a full node queue                10
messages        wait for drain busy clear  walk read a node after its reuse                    16
walk_pipeline   node queue reservation     node entry written to a full node queue             13
walk_pipeline   returning context first    refused read not retried one period later           10
walk_pipeline   priority rotation          refused read not granted within four tries          15
=============== ========================== =================================================== =======

Decisions
=========

The models take the following choices where the rules that they check allow
more than one. The RTL must do the same or stay within them.

#. A context restarted in the cycle its walk ends does not take the
   returning context's priority for the request slot. Its first read competes
   with the other ready contexts for a free slot.
#. When several ready contexts can take a free request slot, any of them may.
   The model checks every choice, so any fixed policy (oldest first included)
   is covered.
#. A packet with a walk may start in any free context, and the models try
   every one. The RTL takes the lowest-numbered free context whose node
   queue is empty, and only when there is none, the lowest-numbered free
   context with a free entry (specification, Walk contexts), which is one of
   the choices checked. A packet
   without a walk starts only in a context whose queue has a free entry,
   because its entry is written at the start.
#. The walker writes at most one node queue entry a cycle. A packet without a
   walk does not start in a cycle in which a return writes an entry.
#. The reservation counts the free entries as they stand in the cycle of the
   request, less any entry that the walker writes at the same edge. A pop at
   the same edge is not counted, and a write to a queue that is full before
   the edge is an error even if the queue is popped at that edge.
#. A start needs a free record in the order queue. The specification gives
   ``CONTEXTS`` + 5 records. The models use ``CONTEXTS`` + 1, and no model
   has been run at the larger depth.
#. The cycle counter ``c`` counts modulo a multiple of 32 (the models use four
   periods). A counter that wraps anywhere else breaks the rotation at the
   wrap.
#. A read that the register port has refused is excused from the retry bound
   until it is granted, because the specification gives no bound under
   register-port traffic to the same bank.
#. A packet without a walk ends its walk, for the drain count, when it
   starts.
#. A drain marker written while drain busy is set is held as pending. The
   epoch changes once every walk of the older epoch has ended, so the
   extended drain also waits for packets accepted after the second marker.
   The Wigton-PRE interface states this rule (Table updates under traffic).

The pipeline model also shows that a refused read is always sent again
exactly one period later, without the conditions that the specification
attaches (at most 8 busy contexts and no paused walk). The returning context
always has the request slot, and its reservation is still held because a
refusal writes no entry. The model checks this only with fewer contexts than
request slots.

Testbench cases
===============

No model found an error in the specified rules. Each error of a broken rule
gives a testbench case.

#. A packet without a walk and then a two-node packet of the same walker,
   with every lane credit held low so that the expander takes nothing. The
   second packet's second read must wait until an entry of its queue is free,
   and the counts must be 0 and 2.
#. A walk that has read node ``n`` but not yet its successor ``m`` when the
   host rewrites ``n`` to skip ``m`` and writes the drain marker. Drain busy
   must stay set until that walk has ended, and after ``m`` is rewritten the
   packet's replicas must show the old ports of ``m``.
#. All lane credits low while a context that ended its walk starts the next
   packet of its walker. No context may send a read while its queue has no
   entry free for the return.
#. A read refused by a register-port access in a cycle in which another
   context becomes ready. The refused read must be sent again exactly 8 cycles
   after its previous try.
#. Walkers 0 to 3 busy with one-node lists whose nodes are all in bank 0, so
   that reads meet every period. Every read that the register port does not
   refuse must be granted by its fourth try, within 32 cycles of its first try.

Walker mutant proof
===================

One mutant of the sign-off draw survives the bench: bit 0 of the walker's
``return_free`` forced high (``rtl/pre_walker.sv``). ``make formal`` proves
the mutated walker equivalent to the original with SymbiYosys, by
k-induction on smtbmc with Yices. The miter (``tests/formal/``) holds both
copies on the same inputs, and compares every output under its valid bit and
the two copies' state. ``tests/formal/mutate_walker.sh`` writes the mutant
into ``build/formal``, so the RTL is never changed.

The walker is proved alone, with the hub and the expander replaced by these
rules of the specification:

#. A return (``e6_valid``) comes only exactly six cycles after a read left
   E0 with no reset between (The walk pipeline; Unit interfaces).
#. ``node_free`` of a context never falls by more than the walker's own
   write of the cycle before. Pops and reset may raise it (Walk contexts).
#. ``scan_en`` is low (Test). Reset lasts at least one cycle, and every
   other input is free in every cycle.

Invariants on the reads in flight and the waiting contexts are asserted and
proved with the rest. With the second rule removed, bounded model checking
finds a difference in ``start_ready`` after 17 steps, so the equivalence
rests on it.

=============== ============ ======== ======= ===================================
task            contexts     engine   time    result
=============== ============ ======== ======= ===================================
equivalent      8            yices    9 s     proof by k-induction, depth 6
equivalent_6    6            yices    4 s     proof by k-induction, depth 6
equivalent_12   12           yices    98 s    proof by k-induction, depth 6
reach           8            yices    11 s    all 6 covers reached by step 17
selftest        8, bit 1     yices    80 s    fails in the base case at step 17
=============== ============ ======== ======= ===================================

``make formal-selftest`` must find the bit 1 mutant, which is not
equivalent, by bounded model checking from reset. ``make formal-cross`` runs
the same proof on smtbmc with Z3 and on ABC's PDR (about 20 minutes). The
contexts 7 and 9 to 11 were not run.
