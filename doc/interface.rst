=======================
Wigton-PRE interface
=======================

This document specifies what is seen at the ports and registers of
`wigton_pre`. It is complete enough to verify the block from its ports. The
field layouts of descriptors, nodes, table entries and replicas are given in
the Wigton-PRE specification (Function).

Ports
=====

======================== ===== ====== ======= ==========================================
port                     dir   width  clock   meaning
======================== ===== ====== ======= ==========================================
``clk``                  in    1              core clock, 943 ps
``rst_n``                in    1              core reset, active low, asynchronous assertion
``ing0_valid``           in    1      clk     descriptor on ``ing0_desc``
``ing0_desc``            in    96     clk     descriptor
``ing0_ready``           out   1      clk     port 0 can accept
``ing1_valid``           in    1      clk     as port 0
``ing1_desc``            in    96     clk
``ing1_ready``           out   1      clk
``slotN_valid``          out   1      clk     replica on ``slotN_data``, N = 0 to 3
``slotN_data``           out   128    clk     replica
``slotN_credit``         in    1      clk     receiver of lane N can take replicas
``cntN_valid``           out   1      clk     copy count, N = 0 (walkers 0, 1) and 1 (walkers 2, 3)
``cntN_handle``          out   32     clk     handle of the counted packet
``cntN_copies``          out   16     clk     number of replicas of the packet
``cfg_clk``              in    1              configuration clock, 5.0 ns, asynchronous to ``clk``
``cfg_rst_n``            in    1              configuration reset, active low, asynchronous assertion
``reg_req``              in    1      cfg_clk register request
``reg_we``               in    1      cfg_clk write when 1, read when 0
``reg_addr``             in    16     cfg_clk word address
``reg_wdata``            in    32     cfg_clk write data
``reg_ack``              out   1      cfg_clk register acknowledge
``reg_rdata``            out   32     cfg_clk read data, valid while ``reg_ack`` is high
``scan_en``              in    1              scan shift enable, 0 in functional mode
``scan_in``              in    16             scan chain inputs
``scan_out``             out   16             scan chain outputs
======================== ===== ====== ======= ==========================================

Every input and output is sampled or launched at the rising edge of its clock.
``valid`` outputs and ``reg_ack`` are 0 at the fourth rising edge of their
clock after their reset is asserted and later, until it is released, so the
last transfer can come at the third.

Descriptor ports
================

A descriptor is accepted at a rising edge of ``clk`` at which
``ingN_valid`` and ``ingN_ready`` are both 1. ``ingN_desc`` is ignored
while ``ingN_valid`` is 0. The sender may change or withdraw a descriptor
that has not been accepted. ``ingN_ready`` is 1 only while the
traffic-enable bit is set. It falls as soon as ``rst_n`` falls, before the
next clock edge, and it stays 0 after the core reset until the host sets the
traffic-enable bit again.

Two descriptors accepted at the same edge are ordered port 0 first. Their
arrival order defines the order of copies of one group to one egress port.
``ing0_ready`` and ``ing1_ready`` are always equal, because both ports feed
one arrival-order queue. A descriptor with ``group_valid`` clear belongs to
the walker that its ``group`` field gives.

Slot lanes
==========

A replica is transferred at each rising edge at which ``slotN_valid`` is 1.
There is no ready signal. A replica is transferred at edge ``m`` only if
``slotN_credit`` was 1 at edge ``m-2``. So after the credit is 0 at rising
edge ``k``, replicas may still be transferred at edges ``k`` and ``k+1``, and
the receiver must lower the credit while it still has room for two
replicas. Lane N carries exactly the
copies whose egress port ``p`` has ``p mod 4 = N``.

Count ports
===========

A count is transferred at each rising edge at which ``cntN_valid`` is 1.
There is no back pressure. Each accepted descriptor gives exactly one count,
on ``cnt0`` if its group's walker is 0 or 1 and on ``cnt1`` otherwise.
``cntN_copies`` equals the number of replicas that the block sends for that
packet. A count can be transferred before the packet's last replicas. The
counts of one walker leave in arrival order.

Register port
=============

Transfers
---------

A transfer is a four-phase handshake on ``cfg_clk``:

#. The host drives ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four until it sees ``reg_ack`` high.
#. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` holds the data while ``reg_ack`` is high.
#. The host lowers ``reg_req``.
#. The block lowers ``reg_ack``. The host may start the next transfer once it
   sees ``reg_ack`` low.

``reg_rdata`` is 0 while ``reg_ack`` is 0, and 0 during the acknowledge of
a write. Outside resets, at the rated clocks, ``reg_ack`` rises within 8
``cfg_clk`` cycles of ``reg_req`` and falls within 4 cycles of ``reg_req``
falling.

The block takes no transfer while either domain is in reset. A transfer that
the core completes by the second rising edge of ``clk`` after ``rst_n``
falls can still be acknowledged during
the core reset, at one of the first three rising edges of ``cfg_clk`` after
``rst_n`` falls, because the acknowledge crosses a synchronizer. Every other
transfer is acknowledged only when both domains are out of reset.

Register map
------------

Addresses are 16-bit word addresses of 32-bit words. A 64-bit table entry
takes two words: the low word (bits 31:0) at the even address and the high
word (bits 63:32) at the odd address.

=============== ========================== ====== =================================================
address         register                   access meaning
=============== ========================== ====== =================================================
0x0000-0x1FFF   node memory                RW     node ``addr[12:1]``, word ``addr[0]``
0x2000-0x27FF   group tables               RW     table ``addr[10:9]``, row ``addr[8:1]``, word ``addr[0]``
0x2800-0x283F   session table              RW     entry ``addr[5:1]``, word ``addr[0]``; the high word holds entry bits 45:32 in bits 13:0
0x3000          CONTROL                    RW     bit 0: traffic enable, 0 after a core reset
0x3001          STATUS                     RW     bit 0: core reset seen (write 1 to clear); bit 1: drain busy (read only)
0x3002          DRAIN                      W      any write sets the drain marker; reads 0
0x3003          NODE_ERRORS                R      nodes with bad parity
0x3004          HOP_LIMITS                 R      walks ended at the hop limit
0x3005          GROUP_ERRORS               R      group entries with bad parity
0x3006          SESSION_MISSES             R      mirrored descriptors whose session entry was invalid or had bad parity
=============== ========================== ====== =================================================

The four counters are 16 bits wide, stop at 0xFFFF, and are cleared by a
core reset. GROUP_ERRORS counts only lookups of descriptors with
``group_valid`` set. A walk whose node 2,047 has ``last`` set ends normally
and is not counted in HOP_LIMITS. A node 2,047 with bad parity is counted in
NODE_ERRORS only. A counter read requested after a packet's count includes
that packet's events. Unused bits read 0 and ignore writes. Other addresses
are acknowledged, ignore writes and read 0.

Table entries
-------------

A write to a low word places the data in the staging register and changes no
table. A write to a high word commits the high word and the staging register
to the addressed entry in one access. A read of either word reads the whole
entry in one access and returns that word. The host writes the parity bits
of every entry, and the block checks them when it uses the entry.

Each table access takes the addressed bank or table for one core cycle. A
node read of a walker that meets a register access in the same bank and cycle
is refused and retried.

Status
------

The core-reset-seen bit is set while the core is in reset and stays set
until the host writes 1 to it. It is also set by a configuration reset. The
drain-busy bit is described under table updates below.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - Register write and a walker read, one bank, one cycle
     - The register access is performed. The walker's read is refused and retried, and sees the new node.
   * - Two or more walkers, one bank, one cycle
     - The walker with priority wins (specification, arbitration). The others retry 8 cycles later.
   * - Two descriptors of one walker, one cycle
     - Both are accepted. Port 0's is older, and lookup takes them one after the other.
   * - Two mirrored descriptors, one cycle
     - Both are accepted. The session table is read for one after the other.
   * - Register access to a table and a lookup, one cycle
     - The register access is performed first. The lookup reads the table in a later cycle.
   * - Group entry rewritten under traffic
     - A descriptor accepted after the write's acknowledge uses the new entry. One accepted before uses the old or the new entry.
   * - Node rewritten under traffic
     - A walk reads each node when it reaches it, as one whole entry, old or new.
   * - Low word written, then a high word of another table
     - The staging register is shared, so the commit uses the last low word written.
   * - Core reset during a transfer
     - The transfer is performed again after the core reset and acknowledged then, so a read returns the state after the reset. A transfer acknowledged during the core reset (Transfers) is not repeated.
   * - Configuration reset during a transfer
     - The transfer is abandoned and may or may not have taken effect. The host repeats it.

Table updates under traffic
---------------------------

To unlink a node and reuse it, the host:

#. changes the group entry or the previous node's ``next`` so that no new
   walk reaches the node,
#. writes the DRAIN register,
#. reads STATUS until drain busy is 0,
#. rewrites the node.

Drain busy is 1 from the DRAIN write until every descriptor accepted before
that write has ended its walk, wherever it was waiting: in a skid buffer, in
lookup, in a walker queue or in a walk context. A DRAIN write while drain busy
is 1 extends the wait to every descriptor accepted until the walks of the
earlier marker have ended. A STATUS read requested after every covered packet
has sent its count reads drain busy 0. A walk that has ended reads no more
nodes, though its copies may still be leaving.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - event
     - effect
   * - ``rst_n`` low (core reset)
     - ``ingN_ready`` falls at once. Every packet without a count is lost, and so is every replica not yet sent. Replicas of a packet without a count may already have been sent. Counts already sent stand. The traffic-enable bit, drain busy and the status counters clear, and the tables keep their contents. A register transfer in progress is performed again after the reset (Where requests meet).
   * - ``cfg_rst_n`` low
     - ``reg_ack`` falls as given under Ports, and a transfer in progress is abandoned. Traffic continues, and the status counters keep their values.
   * - minimum length
     - ``rst_n`` low for 32 ``clk`` cycles and ``cfg_rst_n`` low for 4 ``cfg_clk`` cycles, with both clocks running.
   * - after a core reset
     - The host sets traffic enable before descriptors are accepted.
