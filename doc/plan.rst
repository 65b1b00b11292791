=========================
Wigton-PRE specification
=========================

Wigton-PRE is the multicast and mirror replication engine of one match-action
pipe. It accepts packet descriptors from the ingress deparser, walks each
packet's replication list in node memory, and sends one replica descriptor per
copy into four recirculation slot lanes. For every accepted packet it returns
exactly one copy count to the buffer manager. The block is `wigton_pre`, one
flat ASAP7 level with 21 SRAM macros, clocked at 1.06 GHz (943 ps) at the SS
corner (0.63 V, 100 C). The switch holds four copies, one per pipe, so the
outline and pin order below are part of the pipe floorplan.

The ports and registers are specified in the Wigton-PRE interface. This
document gives the function, the
microarchitecture, the floorplan and the budgets.

Function
========

Descriptor
----------

A descriptor is 96 bits wide. Fields are listed from bit 0 upward.

============== ====== ======= ==================================================
field          bits   width   meaning
============== ====== ======= ==================================================
handle         31:0   32      packet handle, returned with the count
length         45:32  14      packet length in bytes
in_port        50:46  5       ingress port
group          62:51  12      multicast group
group_valid    63     1       the packet is multicast to ``group``
excl_id        79:64  16      exclusion ID
excl_valid     80     1       ``excl_id`` is to be applied
session        85:81  5       mirror session
mirror         86     1       the packet is mirrored to ``session``
meta           95:87  9       metadata, copied into every replica
============== ====== ======= ==================================================

Group table
-----------

The group table maps the 4,096 groups to list heads. Group ``g`` belongs to
walker ``w = g[1:0] ^ g[3:2] ^ g[5:4] ^ g[7:6] ^ g[9:8] ^ g[11:10]``. Each
walker has its own table of 256 rows of 64 bits, and each row holds four
16-bit entries. The entry of group ``g`` is in row ``g[11:4]`` of table
``w``, at entry position ``g[3:2]`` (bits ``16*g[3:2]+15 : 16*g[3:2]``).
Because the fold fixes ``g[1:0]`` once ``w`` and ``g[11:2]`` are known, every
entry belongs to exactly one group.

======== ====== ====================================================
field    bits   meaning
======== ====== ====================================================
head     11:0   pointer of the first node
valid    12     the group has a list
spare    13     stored and covered by parity, otherwise ignored
parity   15:14  bit 14 makes bits 6:0 and 14 even, bit 15 makes bits 13:7 and 15 even
======== ====== ====================================================

Node
----

A node pointer is 12 bits. The node lies in bank ``ptr[3:0]`` at row
``ptr[11:4]``, so consecutive pointers fall in different banks.

=========== ====== ===========================================================
field       bits   meaning
=========== ====== ===========================================================
next        11:0   pointer of the next node
last        12     this is the last node of the list
rid         28:13  replication ID
ports       60:29  port bitmap, bit ``p`` for egress port ``p``
prune_off   61     copies to the ingress port are kept
parity      63:62  bit 62 makes bits 30:0 and 62 even, bit 63 makes bits 61:31 and 63 even
=========== ====== ===========================================================

Session table
-------------

The session table has 32 entries of 46 bits.

=========== ====== ===========================================================
field       bits   meaning
=========== ====== ===========================================================
valid       0      the session is set up
port        5:1    egress port of the mirror copy
trunc_len   19:6   length of the mirror copy, at most
rid         35:20  replication ID of the mirror copy
meta        44:36  metadata of the mirror copy
parity      45     makes all 46 bits even
=========== ====== ===========================================================

Copies
------

A packet's copies are made in this order, which is the list order:

#. The mirror copy, when ``mirror`` is set and session entry ``session`` is
   valid with good parity. Its egress port, replication ID and metadata come
   from the session entry, and its length is ``min(length, trunc_len)``.
#. For each node of the list in list order, one copy for each set bit ``p``
   of ``ports``, in ascending ``p``, except that

   * port ``p = in_port`` is pruned unless ``prune_off`` is set, and
   * every copy of the node is pruned when ``excl_valid`` is set and
     ``rid = excl_id``.

   Such a copy carries the descriptor's length and metadata and the node's
   replication ID.

The walk starts at the head of the packet's group entry when ``group_valid``
is set and the entry is valid with good parity. It ends after a node whose
``last`` bit is set, at a node with bad parity, or after ``MAX_HOPS`` = 2,047
nodes. A node with bad parity makes no copies. The node that reaches the hop
limit makes its copies, and the walk ends there even if ``last`` is clear. A
packet with ``group_valid`` clear, an invalid entry or an entry with bad
parity has no walk, and gets only its mirror copy, if any. An entry with bad
parity is counted in GROUP_ERRORS when ``group_valid`` is set.

The hop limit makes the largest count 2,047 x 32 + 1 = 65,505, which fits
the 16-bit count.

Replica
-------

A replica is 128 bits: 113 bits of fields and 15 bits of parity. No bit is
constant.

============= ======== ======= =================================================
field         bits     width   meaning
============= ======== ======= =================================================
handle        31:0     32      descriptor's handle
length        45:32    14      descriptor's length, or the truncated length
port_high     48:46    3       egress port bits 4:2 (bits 1:0 are the lane)
rid           64:49    16      node's or session's replication ID
meta          73:65    9       descriptor's or session's metadata
in_port       78:74    5       descriptor's ingress port
group         90:79    12      descriptor's group
mirror        91       1       this is the mirror copy
session       96:92    5       descriptor's session field
copy_index    112:97   16      position of the copy in the packet, from 0
parity        127:113  15      bit ``113+k`` makes even the field bits ``i`` (0 to 112) with ``i mod 15 = k``
============= ======== ======= =================================================

The mirror copy has ``copy_index`` 0 when it exists, and the node copies
follow in list order.

Copy count
----------

Every accepted descriptor gets exactly one count, on ``cnt0`` for walkers 0
and 1 and on ``cnt1`` for walkers 2 and 3, carrying the handle and the number
of replicas made, zero included. The count is sent once the packet's last node
has been expanded. It can leave ahead of the packet's last replicas, which may
still wait for slot credit.

Lanes
-----

A copy to egress port ``p`` leaves on lane ``p mod 4`` (``slotN`` with
``N = p[1:0]``), so all copies to one port use one lane.

Ordering
========

The block keeps these orders:

* Within a packet, copies to one lane leave in list order.
* Copies of two packets of the same group to one egress port leave in the
  packets' arrival order. Mirror copies are included, and a descriptor with
  ``group_valid`` clear counts as one of the group in its ``group`` field.
* Arrival order is the order in which descriptors are accepted. When both
  ports accept in the same cycle, ``ing0`` is first.

Groups stay with their walker, and each walker expands packets strictly in
their arrival order, so copies of one group are made in arrival order. Each
walker's copies enter one queue per lane, and a lane queue is first in, first
out. The order between packets of different groups, and between different
lanes, is free.

Throughput
==========

The block accepts up to two descriptors per cycle. A walker reads at most one
node per cycle. A walk context issues a node read once every 8 cycles, so a
walker reads ``min(CONTEXTS/8, 1)`` nodes per cycle while no read is refused.
Each lane sends one replica per cycle while its credit is high.

A one-node packet holds its record in the expander's order queue for about
13 cycles, from its start to the end of its expansion. The order queue holds
``CONTEXTS`` + 5 records, 13 at ``CONTEXTS`` = 8, so that a walker reading
one-node lists without a mirror copy keeps ``min(CONTEXTS/8, 1)`` nodes per
cycle. With
``CONTEXTS`` + 4 records, one group of one-node lists was read at 0.925 node
per cycle (run r10).

Each lane grants one walker's lane queue a cycle, round robin. A walker whose
walk queue is full is served first on every lane where it has a copy,
because ingress takes descriptors in arrival order and waits for that
walker. With equal shares such a walker drained too slowly, the other
walkers ran dry, and the lanes lost four cycles in 1500 on a random workload
(run r8). Such urgent walkers share their grants round robin among
themselves. While any walker other than the one granted has a copy waiting
on the lane, urgent grants run at most three in a row, and the fourth goes
to the plain round robin over all walkers with a copy, whose pointer moves
only on its own grants. The plain round robin reaches every walker within
four of its turns, so a copy at the head of a lane queue waits at most 15
cycles while the lane's credit is high. Copies of one group stay in one walker's lane queues,
so the orders above are kept.

Four replicas per cycle are sustained when, over the window measured, all
four lanes always have copies ready. The balanced workload (every node with
one port on each lane) gives 4.000. A workload whose packets carry unequal
shares of copies on the four lanes cannot reach four, because each lane sends
at most one replica a cycle. There the lane with the largest share must send
a replica in every cycle, and the rate is the total over that lane's share.
Two random workloads, both of 96 groups at random over the four walkers with
lists of one to three nodes at random pointers, prune-off on half the nodes
and no mirror copies, measure this over 4,000 cycles after 1,500 cycles of
warm-up, with both ingress ports valid in every cycle and every credit high:

* even lanes, each node with the same random number (one to three) of ports
  on every lane: 4.000 replicas per cycle is required;
* uneven lanes, each node with a random number of ports on each lane: the
  busiest lane must send in every cycle.

The block misses both at four seeds each (run r18). The even workload gives
3.994 to 3.999 replicas per cycle, and the busiest lane of the uneven one
sends in 0.989 to 1.000 of the cycles. A lane can run at most one item ahead
of the slowest lane of its expander, and an expander whose two items both
wait on one full lane queue stops feeding the others.

These cases run slower:

* All copies on one lane: one replica per cycle.
* Lists longer than ``NODE_DEPTH`` nodes pause at the head of the expander
  for a read loop every ``NODE_DEPTH`` nodes.
* Lists that fill their context's node queue. The expander takes packets
  in arrival order, so a packet's nodes stay in its context's node queue
  until every older packet has been expanded. Once every context is busy,
  the next packet starts in the context whose walk has just ended, and its
  walk waits for room there. One group of four-node lists is read at 0.960
  node per cycle at ``CONTEXTS`` = 8 (run r20), where a walk restarted in a
  context whose four entries are still queued pauses, and at 1.000 at 12
  (run r21). Lists of one to four nodes in one walker are read at 0.836 to
  0.844 node per cycle at 8 and 0.961 to 0.965 at 12 (run r21, seeds 1 to
  6), since a short list's nodes also wait behind an older list that is
  still being read. Other counts were not measured. One node per cycle at 8
  needs about ``2 * CONTEXTS`` + 9 records in the order queue and six node
  queue entries a context, which the outline's area does not hold.
* A mirror copy takes an expansion cycle of its own, so one group of
  mirrored one-node lists is read at 0.5 node per cycle.
* A single group, or a single packet, with a long list: one node per 8 cycles,
  so at most ``copies per node / 8`` replicas per cycle for that walker.
* Two mirrored descriptors in one cycle: one is delayed a cycle, since the
  session table is read once a cycle. Likewise two descriptors of one walker.
* Register-port accesses take one bank or table cycle each.
* Walkers 0 and 1 together, and walkers 2 and 3 together, finish at most one
  packet per cycle, since they share a count port.

Flow control
============

Ingress
-------

``ingN_ready`` is a registered output, qualified by the reset as described
under resets. A descriptor is accepted in a cycle in which ``ingN_valid`` and
``ingN_ready`` are both high at the rising edge. ``ingN_ready`` is high only
while the traffic-enable bit is set and the block can take two more
descriptors, so it never drops because of the other port's transfer.

Slot credit
-----------

``slotN_credit`` is a level: high means that the receiver can take replicas.
The block registers it at the pin, and loads a replica into the output
register only while the registered credit is high. So when the credit is low
at rising edge ``k``, replicas may still be transferred at edges ``k`` and
``k+1``, and none at ``k+2`` or later until the credit is seen high again.
The overrun after the credit falls is therefore at most two replicas. The link keeps no count, so a reset of either side alone
cannot put it out of step.

Copy counts
-----------

The count ports have no back pressure. Each port sends at most one count per
cycle, for two walkers that can each finish a packet every cycle with one-node
lists. An expander therefore holds the end of a walk while its count queue is
full, and that walk's node queue and the walks behind it wait.

The walk pipeline
=================

A node read takes exactly 7 cycles from the walker's request register (E0) to
its node register (E7), for every bank, and a refused read comes back at the
same time as a refusal. Parity, the hop limit and the returning context are
decoded on the way into E7, so the eighth cycle only forms the next request.
One context therefore issues once every 8 cycles.

===== ================================================ =========================
edge  register                                         place
===== ================================================ =========================
E0    walker request: valid, bank, row                 walker
E1    hub request station                              hub
E2    quadrant request station, per walker             central band, at the quadrant's channels
E3    SRAM inputs, after one cycle of arbitration      bank pins
E4    bank output register, with the winner's tag      bank channel
E5    quadrant return station, 4:1 OR per walker       central band, at the quadrant's channels
E6    hub return station, 4:1 OR per walker            hub
E7    walker node register                             walker
===== ================================================ =========================

Bank ``b`` is in quadrant ``b[3:2]``: 0 north-west, 1 north-east, 2
south-west, 3 south-east. Returns cannot be stalled, so each return is
written to its expander's node queue in the cycle after E7, and a walker
issues a read only when that queue has an entry free for it. Each context has
a node queue of ``NODE_DEPTH`` = 4 entries, so a list of up to four nodes is
read without a pause while its packet waits for expansion. With two entries
the mixed workload of the bench ran at 3.62 replicas per cycle, because a
three-node list at the head of the expander paused its walk for a full read
loop.

Arbitration
-----------

Each bank takes at most one access per cycle. A register-port access always
wins. Among the walkers, walker ``(c div 8) mod 4`` has top priority, where
``c`` counts core cycles from the end of the core reset, and the others follow
in increasing walker number, modulo 4. A refused context reissues the same
read in its next issue slot. A refusal writes no entry, so the refused context keeps its reservation and
its place as the returning context. It is therefore reissued exactly 8
cycles later, meets each walker's priority turn within four tries, and is
granted within 32 cycles unless the register port takes the same bank in
that cycle. The cycle counter wraps at 32, a multiple of the rotation, so the
turn order holds across the wrap. A read refused by the register port has no
bound of its own, but the host's transfers are far apart.

Walk contexts
-------------

Each walker has ``CONTEXTS`` contexts (range 6 to 12). The block uses 8,
the count whose netlist came nearest the planned size of about 97,000 cells
while every figure of the main bench held (Size). At 6 contexts the balanced
workload gave 3.995 replicas per cycle, below the required four. At 8 the
balanced workload gives 4.000 and one-node lists are read at one node per
cycle a walker, against 0.875 at 7. At 8 the random workloads are missed,
and lists that fill a context's node queue are read below one node per
cycle at 8 and at 12 (Throughput).
A context
holds one packet's walk: the current pointer, the hop count and the packet's
drain epoch. A context is freed in the cycle its walk ends, and may take the
next packet of the walker's queue in that cycle. Any ready context may take a
free issue slot, and a context whose read has just returned comes first, so
that busy contexts keep their 8-cycle period. Paused contexts follow, oldest
first, and then a new packet. A new packet takes the lowest-numbered free
context whose node queue is empty, and only when there is none, the
lowest-numbered free context with a free entry, so that its walk does not
wait behind the queued nodes of an older packet. A context restarted at the end of a walk
competes as a new packet. A walk pauses while its node queue has no free
entry. The reservation counts the node queue's free entries as registered,
less the walker's own write at the same edge, and never a pop at that edge.
A packet without a walk writes its one entry at start, so it needs a free
entry then, and a cycle in which no return writes an entry. It counts as
ended, for the drain, at its start. Starting a packet needs room in the
expander's order queue, which holds ``CONTEXTS`` + 5 records.

Expansion
---------

Each walker has one copy expander. The expander takes the walker's packets in
arrival order. For the packet at its head it first makes the mirror copy, then
expands each queued node of the packet's context, and finishes when it reaches
the entry that ends the walk. In one cycle it can place one copy in each of
the four lane queues, taking for each lane the lowest remaining port of that
lane. The place stage holds two items (a node or the mirror copy), the
oldest and the next, which may belong to the next packet. A lane takes the
next item's copies once the oldest item has none left for that lane, so a
lane queue that stays full holds back the other lanes only after they have
placed the next item too. Copies on one lane therefore still leave in list
order. The oldest item finishes when all its copies are placed, and the next
item then takes its place. Each lane queue holds 2 replicas and the count
queue 2 counts. The count is queued when the end-of-walk entry
has been expanded, so one walker's counts leave in arrival order.

Table updates under traffic
===========================

A register-port write to a table is one access that replaces a whole entry,
so a walk sees either the old or the new entry, never a mixture. A node is
read when the walk reaches it, and a group entry is read when the descriptor
is looked up in ingress, before it waits for a walk context.

A node that has been unlinked may be reused only after every packet that
could still reach it has ended its walk. The drain marker serves this. A write
to the drain register marks every descriptor accepted so far. The drain-busy
status bit is set until each marked packet has ended its walk, including
packets still in the skid buffers, in lookup or in the walker queues. The host
unlinks the node, writes the marker, polls until drain-busy is clear, and then
reuses the node. A marker written while drain-busy is set extends the drain
as the Wigton-PRE interface gives (Table updates under traffic).

Clocks and resets
=================

============= =========== ===================== ======
clock         port        func                  shift
============= =========== ===================== ======
core          ``clk``     943 ps                10 ns
configuration ``cfg_clk`` 5.0 ns, asynchronous  10 ns
============= =========== ===================== ======

Setup uncertainty is 30 ps and hold uncertainty 8 ps in every mode.
``cfg_clk`` may stop between transfers outside either reset. Traffic does not
use it.

Both resets are active low and asserted asynchronously. Each is taken through
a reset synchronizer in its own domain (two flip-flops with asynchronous
clear), and the synchronizer's output passes through two ordinary flip-flops,
so that the reset that the logic sees is asserted and released synchronously
to its clock. Every other flip-flop has a synchronous reset or none, except
the register port's request to the core (``cfg_req``). The configuration
reset synchronizer's output clears it as soon as ``cfg_rst_n`` is asserted,
so that a request presented in the cycles before the timed reset acts is
never passed to the core. A new request also waits until the core's
synchronized view of the last one, echoed back through a synchronizer, has
fallen, because a core leaving its own reset can still take a request that
the configuration reset has cleared, and the held fields must not change
under it. The registers without reset hold data only, and every such register is qualified
by a valid bit or a handshake that has a reset. Clock gates drive only
registers without reset, and none is forced on during reset, so that the
register port's held address and data, the staging register and the
read-data register keep their values through either reset.

A core reset
------------

``ing0_ready`` and ``ing1_ready`` fall as soon as ``rst_n`` is asserted,
through the synchronizer's first asynchronous clear, without waiting for a
clock edge. They stay low until the host sets the traffic-enable bit again.
A core reset alone loses every packet that has not yet received its count,
every replica not yet sent, including those of packets whose count has left,
and the registered slot credits. Valid outputs are cleared as the
Wigton-PRE interface gives (Ports). The tables keep their contents. The
buffer manager must treat every handle that has no count at a core reset as
lost, although replicas of it may already have been sent. A register-port
transfer that the core reset cuts is performed again after the reset
(Wigton-PRE interface, Where requests meet), and the sticky core-reset bit on
the configuration side records that the core was reset.

A configuration reset
---------------------

A configuration reset alone returns the register-port handshake to idle
with ``reg_ack`` low. Traffic is not affected. A request presented while
``cfg_rst_n`` is low is not performed during the reset. A request still
raised when the reset ends is taken then and acknowledged. A transfer that the
configuration reset cuts may or may not have taken effect. Repeating it gives
the same result, since writes place whole values.

Minimum lengths
---------------

``rst_n`` must stay low for at least 32 core cycles, and ``cfg_rst_n`` for
at least 4 configuration cycles, with both clocks running. The core reset
needs 4 cycles to pass its synchronizer and timed flip-flops, and 32 core
cycles (30.2 ns) cover six configuration cycles, enough for the
configuration side to record the core reset through its own synchronizer.
Both resets may be asserted together, in either order.

Test
====

The modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1).
Full scan uses 16 chains, each in one clock domain. The clock gates take their
test enable from ``scan_en``. The SRAM wrappers hold chip enable and write
enable off while ``scan_en`` is high, so shifting leaves the tables unchanged.
The reset synchronizer flip-flops stay out of the chains. Chains 0 to 14 run
on ``clk`` and chain 15 on ``cfg_clk``, and each ``scan_in`` port has a buffer
of its own.

Microarchitecture
=================

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - function
   * - ``u_ingress``
     - skid buffers, arrival-order queue, group and session lookup, walker queues
   * - ``g_walker[w].u_walker``
     - walk contexts, issue, node register E7
   * - ``u_hub``
     - E1 request stations and E6 return stations
   * - ``g_quad[q].u_quad``
     - E2 request stations and E5 return stations of quadrant ``q``
   * - ``g_bank[b].u_bank``
     - arbitration, SRAM (E3), bank output register E4
   * - ``g_expander[w].u_expander``
     - packet order queue, node queues, pruning, lane queues, count queue
   * - ``u_slots``
     - lane scheduler, replica parity, slot and count ports
   * - ``u_reg_cfg``
     - register port on ``cfg_clk``
   * - ``u_reg_core``
     - register port on ``clk``: table accesses, status, drain epochs
   * - ``u_core_reset``, ``u_cfg_reset``
     - reset synchronizers


SRAMs are instantiated through ``pre_sram_256x64`` and ``pre_sram_32x46``,
clock gates through ``pre_clock_gate``, and bit synchronizers through
``pre_sync``.

Ingress
-------

Each port has a two-entry skid buffer. Both ports write into one
arrival-order queue, port 0 first, so a stall holds both ports and no
descriptor can overtake another. The lookup stage takes up to two descriptors
a cycle from the head of that queue: the second goes with the first only if it
belongs to another walker and at most one of the two is mirrored. It reads the
group table of the owning walker and, for a mirrored packet, the session
table. One cycle later the result is checked and the packet record is written
to that walker's queue. A descriptor enters lookup only when its walker queue
has room for it, counting those already in lookup. A register-port access to
a table takes that table for one cycle, and lookup waits for it.

Packet record
-------------

The packet record (``packet_t`` in the package) travels from the walker queue
to the expander's order queue. It holds the descriptor, the head pointer and
its valid bit, the group-entry error bit, the mirror copy's fields and valid
bit, the session error bit and the drain epoch.

Unit interfaces
---------------

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``start_valid/ready/packet``
     - ingress, walker ``w``
     - next packet of walker ``w``, valid/ready
   * - ``order_valid/packet/ctx``
     - walker, expander
     - packet started in context ``ctx``, sent in start order
   * - ``order_room``
     - expander, walker
     - the order queue can take one more record
   * - ``e0_valid/bank/row``
     - walker, hub
     - node read request, E0
   * - ``e6_valid/data``
     - hub, walker
     - node return for that walker, loaded into E7. Valid low at the expected time means refused
   * - ``entry_valid/ctx/entry``
     - walker, expander
     - node queue write (``node_entry_t``), at most one a cycle
   * - ``node_free[ctx]``
     - expander, walker
     - free entries of each node queue, registered
   * - ``lane_valid/replica/pop``
     - expander, slots
     - head of each lane queue, popped when granted
   * - ``walker_full``
     - ingress, slots
     - the walker's walk queue is full, registered in the slots
   * - ``count_valid/handle/copies/pop``
     - expander, slots
     - head of the count queue, popped when sent
   * - ``walk_end/walk_end_epoch``
     - walker, register core
     - a walk ended (or a packet had none), with its drain epoch
   * - ``accepted[1:0]``
     - ingress, register core
     - descriptors accepted this cycle
   * - ``epoch``
     - register core, ingress
     - drain epoch given to accepted descriptors
   * - ``traffic_enable``
     - register core, ingress
     - host's traffic-enable bit
   * - ``bank_req_*``, ``bank_ret_valid``, ``bank_ret_data``
     - register core, quadrants
     - one register-port node access, answered by a pulse 4 cycles later from the quadrant that holds the bank
   * - ``table_req_*``, ``table_done``, ``table_rdata``
     - register core, ingress
     - one register-port table access, answered 3 cycles later
   * - error event pulses
     - walker, ingress, register core
     - counted in the status registers


A node queue entry (``node_entry_t``) holds the node's ports, replication ID
and prune-off bit, and the flags ``has_node``, ``ends_walk``,
``parity_error`` and ``hop_limit``. A node with bad parity gives an entry with
``has_node`` clear and ``ends_walk`` set. A packet with no walk gives one
entry with ``has_node`` clear and ``ends_walk`` set. The walker never writes
to a full node queue: with ``NODE_DEPTH`` entries a queue, it issues a read
for a context only when that context's queue keeps a free entry for the
return, counting the entries that it writes in the same cycle.

Floorplan
=========

Outline
-------

The trial synthesis at ``CONTEXTS`` = 8 gave 96,024 cells with 14,300 um2 of
cell area. The swap to scan flip-flops adds about 2,400 um2, and the macros
take 14,113 um2 (20 x 702.2 um2 and 68.1 um2), so 50% utilization asks for
about 61,500 um2. The core is 174.96 x 349.92 um (61,222 um2), a 1:2
rectangle with the long side north-south, in a die of 179.28 x 354.24 um. Both
core sides are multiples of 2.16 um, the least common multiple of the 0.27 um
rows and the 0.048 um M4 pitch, so that a macro on that grid has its pins on
M4 tracks and its edges on rows. Utilization is 50.3% at floorplan.

The RTL is frozen, and with it this outline: the die of 179.28 x 354.24 um,
the pin edges and layers, and the reserved M7 tracks stay as they are for
the pipe floorplan. A later RTL change needs a reason from a report, a
review or a failing test.

Macros
------

Each node bank is a ``fakeram_256x64`` of 16.72 x 42.0 um with all its pins on
its west edge. A pair is an even bank turned MY and an odd bank at R0, whose
pin edges face each other across a 10 um channel. The west pairs stand against
the west core edge and the east pairs against the east core edge. In each
quadrant the pair of banks ``4Q+0`` and ``4Q+1`` is nearer the band, and the
pair ``4Q+2`` and ``4Q+3`` is stacked outside it at a pitch of 43.2 um. The
four group tables form two more facing pairs at the west end of the central
band, in line with the west bank channels, and the session table stands east
of them with its pins facing the ingress logic. The central band runs from
y = 87.36 um to y = 265.68 um. Rows stop 0.54 um beside a macro and 1.08 um
above and below it, so the halos stay well under 5 um.

Pins and layers
---------------

Pins are on M6 on the west and east edges, across the band, and on M5 on the
north and south edges, across the stems between the pairs. Their order is in
``flow/pin_order.txt``. Signals use M1 to M7. One M7 track in three is
blocked over the whole die for the top level's routes, supply metal and vias
included. M8 and M9 carry the supply mesh, and the block's supply pins are on
M9.

Clock trees
-----------

``clk`` has one tree of BUFx12 cells, built on M5 wire figures, to about
28,000 register clock pins, most of them behind 364 clock gates. The SRAM clock
pins are not part of it. After the tree is built, each SRAM is driven by one
buffer at its clock pin, fed from the buffer of the ungated tree nearest to
it whose arrival leads the mean register arrival by the tap's advance (see
Clock tap of the SRAMs). ``cfg_clk`` has its own small tree to the
configuration registers. ``scan_en`` gets a buffer at its port and a buffer
tree of its own after the clock trees.

Budgets
=======

Timing
------

The core period is 943 ps. Less the 30 ps setup uncertainty, a register path
has 913 ps, and with the 5% late derate on cells and wires about 870 ps of
nominal delay. The SRAM views are typical only and carry a 10% derate.

============== ============================================================================
stage          budget
============== ============================================================================
E2 to E3       913 ps less the SRAM's 55 ps setup and the clock tap's advance: quadrant
               station to the bank pins, one cycle of arbitration and the address mux
E3 to E4       the SRAM's clock-to-output of 240 ps (218 ps derated), then the channel wire
E4 to E5       a far bank to the band: up to 130 um of wire and a 4:1 OR per walker
E5 to E6       the band's width to the hub and a 4:1 OR per walker
E6 to E7       the hub to the walker, with node parity and the hop limit
============== ============================================================================

At placement the farthest bank's return path (bank 10) had +603 ps on E4 to
E5, +575 ps on E5 to E6 and +530 ps on E6 to E7 (run r3).

Hold
----

Every hold check of the block keeps at least 6 ps of slack above the 8 ps
hold uncertainty, at SS, TT and FF in both modes. The block is placed four
times on the chip, and flat timing of a top level has read hold inside a
block 4 to 6 ps worse than the block timed alone (the sign-off command's
closing notes for the kit, ASAP7 at 20,000 cells and more). That margin is
therefore kept inside the block.

The clock tree and global route stages repair hold to 15 ps on their own
estimates. The worst paths are scan hops from one unit's gated clock branch
into another's, with the launching flip-flop's clock-to-output as their only
delay. On the routed clock both clocks arrive 16 to 54 ps earlier than the
global route's estimate, and the launching branch more than the capturing
one, so routing takes 16 to 20 ps from the 50 worst endpoints (run r16). The
ECO stage therefore holds 10 ps on the extracted routed database at all
three corners. It swaps one cell of each short path, most often the
launching flip-flop, to a slower threshold voltage where every path through
the cell keeps 40 ps of setup, so no wire changes.

Ports
-----

Port delays count from the mean clock arrival at the registers.

============ ============ ==================================================
ports        budget       what is left inside the block
============ ============ ==================================================
``ing*``     420 ps       493 ps less derate for the input logic to the skid and arrival registers
``slot*``    470 ps       443 ps for the output register's clock-to-output and the wire to the east edge
``cnt*``     380 ps       533 ps from the count registers at the north edge
``reg*``     2.0 ns       3.0 ns of the 5.0 ns configuration period
``scan*``    50% in func  half the period; 30% in shift
============ ============ ==================================================

Clock tap of the SRAMs
----------------------

The SRAMs need 50 ps of hold at every input, and their clock pins are tapped
ahead of the register tree by an advance ``T``. At the fast corner, data from
the E2 stations reaches the SRAM pins about 40 ps after the register clock,
so ``T`` of at least about 30 ps meets the SRAM hold without delay chains. The
SRAM output is launched ``T`` early into E4, and its 218 ps clock-to-output,
196 ps with the early derate, must stay above the E4 hold time and the 8 ps
hold uncertainty, which bounds ``T`` at about 150 ps with margin. At the slow
corner ``T`` comes off the E2 to E3 budget above. The tree is built for 30 to
150 ps at the fast corner, and both checks are read on the routed design.

The SRAM views are typical only, so the SRAM clock-to-output is the same at
both corners while the tree's delay about doubles at the slow corner, and
so does ``T``. The E4 hold at the slow corner then binds first: a tap with
``T`` = 126 ps at the fast corner missed it by 121 ps (run r7), while 76 ps
met it (run r9). On the routed clock nets ``T`` came out up to 20 ps below the
estimate that the tree was built on (run r9, 24.8 ps at one bank). The tree
therefore aims at ``T`` = 62 ps at the fast corner and keeps each tap within
12 ps of it.

Size
----

The planned size is about 97,000 cells at ``CONTEXTS`` = 8, from trial
synthesis, and the specification's ceiling is twice that. The present
netlist, release 1.2's at ``CONTEXTS`` = 8, has 120,893 cells after
synthesis, 24.6% above the plan, and starts at 54.7% utilization at the
floorplan (run r18). The queues, not the contexts, set most of it (run r1).
The count was chosen on release 1.0's RTL: with the order queue at
``CONTEXTS`` + 5 records, both counts that kept the balanced workload's rate
were synthesized and run through the whole bench (run r11).

.. list-table::
   :header-rows: 1

   * - ``CONTEXTS``
     - cells
     - area with macros (um2)
     - replicas per cycle, seeds 1 to 20
     - far-bank node read (cycles)
     - nodes per cycle a walker
     - longest count wait (cycles)
   * - 7
     - 92,343
     - 27,951
     - 4.000 at every seed
     - 7
     - 0.874
     - 57
   * - 8
     - 98,678
     - 28,741
     - 4.000 at every seed
     - 7
     - 1.000
     - 42

In run r11 eight contexts came within 1.7% of the planned size and seven
4.8% below it, so the block uses 8.

Power and IR drop
-----------------

At full load the macros take 71 mW (3.5 mW each for the twenty
``fakeram_256x64`` and 1 mW for the session table), and the logic about
35 mW, so about 150 mA at 0.7 V. The specification's 3% of the supply allows
21 mV per rail at the typical corner. The block's share in the chip is its
own drop from its M9 pins, since the top level's drop adds to it.

The SRAM supply pins are M4 stripes across each macro, reached by M5. The
session table is 6.08 um wide, so the 5.4 um pitch of the core's M5 straps
gives it one strap of each net, and it had the worst drop of the block
(3.27% in run r9) though it takes the least power. It has M5 straps of its
own at 1.08 um.

Changes after freeze
====================

The RTL was frozen with the outline. Each later change has a reason from a
bench figure or a review, and its own design review (Design review).

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - figures
   * - The slot scheduler serves a walker whose walk queue is full first.
     - The workload lost four cycles in 1500 on 36 of 200 seeds (runs r8 and r9).
     - 4.000 replicas per cycle on seeds 1 to 20.
   * - The expander's order queue holds ``CONTEXTS`` + 5 records, not ``CONTEXTS`` + 4.
     - One group of one-node lists was read at 0.925 node per cycle (run r10, ``test=latency``), because a one-node packet holds its record for about 13 cycles.
     - 1.000 node per cycle at every walker, for one group and for four groups (run r11).
   * - Urgent walkers take at most three grants in a row on a lane while another walker waits there, from an arbiter of their own.
     - Review findings A1 and A2: with two walkers urgent in turn, or one urgent beside a backlog, a third walker's packet of ten lane 0 copies finished 2,173 and 2,722 cycles after the lane was released.
     - 118 and 154 cycles (``test=urgent``, bound 200), against 2,173 and 2,722 without it; 4.000 replicas per cycle on seeds 1 to 20.
   * - The run of urgent grants counts whenever a walker other than the one granted waits, not only a walker that is not urgent.
     - Review finding F1: a walker urgent every other cycle beside two walkers that stay urgent was never passed over, so the run never reached three, and its lane 0 copies still waited 3,040 cycles after the release.
     - 19 cycles in ``test=urgent``, third case (bound 100), against 239 without it (run r13).
   * - The register port's request is cleared by the configuration reset synchronizer's output, not only by the timed reset.
     - A request presented in the first two ``cfg_clk`` cycles of a configuration reset was performed and never acknowledged (a CONTROL write set traffic enable, and table writes overwrote entries and the staging register).
     - ``test=resets`` presents CONTROL, low-word, node and group-row writes at three points of a configuration reset, and none takes effect (run r18).
   * - A new packet takes a free context whose node queue is empty first.
     - A second four-node packet of a group took the context whose queue still held the first packet's nodes and paused, so drain busy stayed set while every credit was low and seven contexts were free.
     - ``test=drain``, last case, reads drain busy 0 (run r18).
   * - The expander's place stage holds two items, and a lane takes the next item's copies once the oldest has none left for it.
     - A lane queue that stayed full held back every other lane of its expander, so random workloads lost up to 3% of the lane cycles.
     - The even random workload gives 3.994 to 3.999 replicas per cycle against 4.000 (3.990 to 3.997 before), and the busiest lane of the uneven one sends in 0.989 to 1.000 of the cycles (0.979 to 0.994 before), at seeds 1 to 4 (run r18).

