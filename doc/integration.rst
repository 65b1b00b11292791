=========================
Wigton-PRE integration
=========================

The pipe floorplan places four copies of ``wigton_pre``, one per pipe. Each
copy is a hard block of 179.28 x 354.24 um with its signal pins on M5 and M6
at the edges, its supply pins on M9, and every third M7 track left free for
routes of the top level. The block's floorplan is described in the Wigton-PRE
floorplan note, its ports and registers in the Wigton-PRE interface.

Figures come from run r20, the release 1.2 run: one ``make signoff`` from a
clean checkout of commit 04c3258 with an empty build folder, unless a row
names another run. Release 1.2 keeps release 1.1's outline, pin order and
edges and reserved M7 tracks; its netlist, clock tree and routing are new.
The committed abstract and models were built from run r19's database, and
the port comparison below was made on it. Run r20 rebuilt that database and
those views from a clean checkout, and its sign-off held the committed views
to the ones that it rebuilt.

Outline and orientation
=======================

The die is 179.28 x 354.24 um with its origin at the lower left corner, and
the core is inset by 2.16 um on every side. The margin holds the pins and the
wires that leave them. It contains no cells, and the supply straps stop at
the core edge. The block was built and timed at R0.

The block's pin and routing tracks lie at 0.012 + 0.048 k um (M5) and
0.016 + 0.064 k um (M6 rows and M7 columns) from its origin, and each copy
must be placed so that they fall on the top level's tracks. MX keeps that
possible, with the copy's y chosen for the mirrored M6 tracks, and exchanges
the north and south edges. MY and R180 cannot put the M5 and M7 columns on
the grid at once, because the mirrored tracks need shifts of 0.024 um on M5
and 0.016 um on M7, which no placement gives both, so they must not be used.

Pins and port budgets
=====================

Pins sit in the order below along each edge: the west and east edges from
south to north, the north and south edges from west to east. Buses start at
bit 0. The order is kept in ``flow/pin_order.txt``.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - order
     - clock
     - budget, func (max, min)
   * - west
     - M6
     - ``ing1_valid``, ``ing1_desc[0:95]``, ``ing1_ready``, ``clk``, ``ing0_valid``, ``ing0_desc[0:95]``, ``ing0_ready``
     - ``clk``
     - 420 ps, 0 in and out
   * - east
     - M6
     - for N = 3 down to 0: ``slotN_credit``, ``slotN_valid``, ``slotN_data[0:127]``
     - ``clk``
     - 470 ps, 0 in and out
   * - north
     - M5
     - ``cnt0_valid``, ``cnt0_handle[0:31]``, ``cnt0_copies[0:15]``, then the same for ``cnt1``
     - ``clk``
     - 380 ps, 0 out
   * - south
     - M5
     - ``scan_in[0:15]``, ``scan_en``, ``rst_n``, ``cfg_rst_n``, ``cfg_clk``, ``reg_req``, ``reg_we``, ``reg_addr[0:15]``, ``reg_wdata[0:31]``, ``reg_ack``, ``reg_rdata[0:31]``, ``scan_out[0:15]``
     - ``cfg_clk`` for ``reg_*``
     - ``reg_*``: 2.0 ns, 0 in and out

Scan ports are budgeted at half a period in func: 471.5 ps on ``clk`` for
chains 0 to 14 and 2.5 ns on ``cfg_clk`` for chain 15. In shift both clocks
run at 10 ns and every port has 3.0 ns. In shift, ``scan_en`` is budgeted
on ``clk`` and also reaches the 90 ``cfg_clk`` flip-flops, which are timed
with the two shift clocks in phase, so the tester must drive them in phase.
Its tree is built by the clock tree stage. On run r19's routed database
(release 1.2's layout, extracted, which run r20 rebuilt) ``make
scan-en-timing`` reads +5,793.9 ps of setup at SS and +129.8 ps of hold at
FF from ``scan_en``, over 29,871 endpoints. The budgets count from the mean
clock arrival at the block's registers (``at_mean_arrival`` in the
constraints), so they hold only while the neighbour's registers are clocked
at that same time. Every input is assumed to be driven by a
``BUFx4_ASAP7_75t_R`` and every output to drive 5 fF. The constraints are
``constraints/func.sdc`` and ``constraints/shift.sdc``.

Clocks
======

``clk`` (943 ps) and ``cfg_clk`` (5.0 ns) are asynchronous to each other.
Insertion delay is counted from the clock pin of the block, after the
driver that the constraints place at the pin. The table is the latency part
of the port comparison on r19's database (``make handoff-compare``).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - register clock pins, earliest, mean and latest (ps)
     - SRAM clock pins, earliest to latest (ps)
   * - ``clk``
     - SS
     - 261.5, 346.6, 417.8 (29,368 pins)
     - 168.0 to 264.1 (21 pins)
   * - ``clk``
     - FF
     - 154.3, 207.4, 251.6
     - 103.6 to 159.6
   * - ``cfg_clk``
     - SS
     - 67.4, 77.0, 87.1 (94 pins)
     -
   * - ``cfg_clk``
     - FF
     - 39.1, 45.6, 52.5
     -

With the ``BUFx4_ASAP7_75t_R`` driver of the constraints included, r20's
sign-off read a mean register arrival of 390.9 ps (SS), 287.9 ps (TT) and 230.6 ps (FF) on ``clk``, and 96.6, 69.6 and 55.4 ps
on ``cfg_clk``. The port registers of ``clk`` must lie within 47.15 ps of
the mean, and all 1,045 do at every corner. The farthest at SS and TT is
``g_expander[2].u_expander.g_context[4].u_nodes.g_entry[2].u_entry.q[10]``, clocked 33.8 ps after the mean at SS (424.7 ps) and 21.5 ps after it at TT, and at FF ``u_slots.slot_credit_q[2]``, 15.1 ps after the mean.
The SRAM clock pins are tapped ahead of the register tree on purpose, so they
lead it, by 52.0 ps at the least at the fast corner (r20,
``make project-checks``, sram-tap).

The top level must deliver ``clk`` to each copy early by the block's mean
insertion delay, relative to the neighbours' registers. Expressed at the
block's pins, it must then meet the arcs below, which the timing models hold.
An input must arrive no later than its setup before the clock edge at the
``clk`` pin and stay until its hold after it. A negative setup means that the
input may arrive after the edge. Outputs give the clock-to-out delay at 5 fF.
Each row is the worst port of its interface in the port comparison on
r19's database.

.. list-table::
   :header-rows: 1

   * - interface
     - SS setup (ps)
     - SS hold (ps)
     - SS clock-to-out, late (ps)
     - FF setup (ps)
     - FF hold (ps)
     - FF clock-to-out, early (ps)
   * - ingress
     - 59.1 (``ing0_valid``)
     - 309.3 (``ing1_valid``)
     - 674.4 (``ing0_ready``)
     - 35.4 (``ing0_valid``)
     - 196.2 (``ing0_desc[75]``)
     - 309.4 (``ing1_ready``)
   * - slot
     - -106.7 (``slot3_credit``)
     - 248.4 (``slot1_credit``)
     - 576.6 (``slot3_data[9]``)
     - -99.2 (``slot3_credit``)
     - 174.3 (``slot1_credit``)
     - 243.1 (``slot0_data[67]``)
   * - count
     -
     -
     - 700.3 (``cnt1_copies[6]``)
     -
     -
     - 251.9 (``cnt0_copies[9]``)
   * - register, on ``cfg_clk``
     - 447.5 (``reg_req``)
     - 33.4 (``reg_wdata[28]``)
     - 302.6 (``reg_rdata[4]``)
     - 228.3 (``reg_req``)
     - 30.2 (``reg_addr[7]``)
     - 115.7 (``reg_rdata[0]``)
   * - scan, func
     - -72.4 (``scan_in[2]``)
     - 294.1 (``scan_in[8]``)
     - 673.2 (``scan_out[4]``)
     - -40.5 (``scan_in[2]``)
     - 171.6 (``scan_in[0]``)
     - 244.2 (``scan_out[7]``)

The block keeps at least 6 ps of hold slack inside it, above the 8 ps hold
uncertainty, since flat timing of a top level has read hold inside a block 4
to 6 ps worse than the block timed alone. Its worst hold slack at r20's
sign-off is +7.9 ps (FF), +15.1 ps (TT), +17.2 ps (SS), in both modes, and every internal hold path reads
+10.48 ps or more in the session that writes the fast model (r19's
database). Hold across the block boundary should still be confirmed in
flat timing of the pipe with the block's netlist and SPEF, not on the fast
model alone.

Timing models
=============

``wigton_pre_slow.lib`` (SS, 0.63 V, 100 C) serves setup and
``wigton_pre_fast.lib`` (FF) serves hold. Both describe the func mode with
``scan_en`` low. The tool's ``write_timing_model`` leaves out the derates and
the port loads, and its arcs differed from the flat timing at the ports by 2
to 87 ps, each time on the optimistic side (measured on r10b, not repeated on a
later run). Each setup, hold and clock-to-out arc is therefore set from the flat
timing at its port under the sign-off constraints, with extracted parasitics and the block's own derates
(5% on cells and wires, 10% on SRAM arcs). The top level must not derate the
model's arcs again. The slow model holds the late clock-to-out delays and the
fast model the early ones. The ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of ``clk`` and ``cfg_clk`` give the earliest and
latest clock pin from the table above, SRAMs included.

Setup and hold arcs are scalars that hold for the slew of the assumed input
driver. Clock-to-out tables are indexed by load and equal the flat delay
at 5 fF. The arcs of ``rst_n`` and ``cfg_rst_n`` are the tool's own,
because the constraints bound both resets as a delay rather than a register
check. There is no model of the shift mode.

``make handoff-compare`` holds the worst input and output of each interface
to the models, corner by corner, each in its own OpenROAD session on the
routed database and SPEF under ``constraints/func.sdc``. It fails where a
model differs by more than 1 ps. On r19's database it passed, with every
figure within 0.001 ps of its model, and a slow model with the clock-to-out
tables of ``slot3_data[9]`` made 5% longer failed it by 28.8 ps
(``make handoff-compare-selftest``). ``make handoff-check`` passed the views
and failed, as it must, a copy without the ``clk`` pin and setup arcs
(``make handoff-check-selftest``).

Resets
======

Both resets are active low, asserted asynchronously and released through a
synchronizer in their own domain. The top level needs no timing to either
clock for the release. Inside the block each reset reaches its synchronizer
within 943 ps of the pin.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - while asserted
   * - ``rst_n``
     - 32 ``clk`` cycles (30.2 ns), both clocks running
     - ``ing0_ready`` and ``ing1_ready`` fall at once, and valid outputs are 0 at the fourth ``clk`` edge after the assertion and later
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles (20 ns), both clocks running
     - ``reg_ack`` is 0 at the fourth ``cfg_clk`` edge after the assertion and later

After a core reset no descriptor is accepted until the host sets the
traffic-enable bit through the register port. The Wigton-PRE interface gives
the output values during a reset (Ports) and the effect of each reset on
traffic and on a register transfer in progress (Resets).

Scan
====

``scan_en`` high selects shift. It must be held low in functional mode, where
the models assume it, and the SRAMs keep chip and write enable off while it
is high. The 16 chains were stitched at placement, and the lengths below
were traced from run r19's final database, which run r20 rebuilt.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flip-flops each
     - ``scan_out`` relative to ``scan_in``
   * - 0 to 3, 6 to 9, 11, 12
     - ``clk``
     - 1,958
     - true
   * - 4, 5, 10, 13, 14
     - ``clk``
     - 1,957
     - inverted
   * - 15
     - ``cfg_clk``
     - 88
     - true

Chain N runs from ``scan_in[N]`` to ``scan_out[N]``. The chains hold 29,453
flip-flops in all. Nine flip-flops stay out of them: the two of each reset
synchronizer, the register port's request flag, which the configuration
reset synchronizer clears, and the first stages of four handshake
synchronizers. The
listing, flip-flop by flip-flop, is ``build/wigton_pre/scan_chains.txt``
after a flow run.

Power
=====

VDD and VSS enter on M9 straps 1.6 um wide at a 10.8 um pitch over the core
height (16 for VDD, 17 for VSS), and the top level connects to them on M9.

.. list-table::
   :header-rows: 1

   * - figure
     - value, r20
   * - static drop inside the block, VDD
     - 2.41% (16.9 mV), at the session table
   * - static drop inside the block, VSS
     - 2.20% (15.4 mV), at the session table
   * - block power, workload at TT
     - 160.8 mW
   * - macro power assumed for IR
     - 3.5 mW for each ``fakeram_256x64``, 1 mW for the session table (71 mW)

The drop is measured from the block's M9 pins with ideal supplies, against
the specification's 3% of 0.70 V (21 mV) per rail. The top level's drop to
the pins adds to it, so the grid of the pipe must keep its own share within
the remaining 4.1 mV on VDD and 5.6 mV on VSS if the whole stays within 3%.

Reserved tracks and keep-outs
=============================

The top level may route on the M7 tracks at 0.016 + 0.192 k um from the
block's origin (934 tracks), over the whole height. The block has no metal in
them, and the abstract leaves them open (checked by the abstract builder on
r19's final database: 934 tracks open, no block metal in them). All other M1 to M9 area is taken by the block, except
a cut of one track pitch around each signal pin on M5 and M6. The pins are
0.32 um deep.

Building the views
==================

The views are built from the flow's final database. ``HANDOFF_RESULTS``
points them at another run's results folder.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - command
   * - GDS, scan-inserted netlist, SPEF
     - ``build/handoff/wigton_pre.gds``, ``.v``, ``.spef``
     - ``make handoff``
   * - constraints, func and shift
     - ``build/handoff/wigton_pre.sdc``, ``wigton_pre_shift.sdc``
     - ``make handoff``
   * - abstract
     - ``build/handoff/wigton_pre.lef``
     - ``make handoff`` (``handoff/abstract.tcl``)
   * - timing models, SS and FF
     - ``build/handoff/wigton_pre_slow.lib``, ``wigton_pre_fast.lib``
     - ``make handoff`` (``handoff/timing_model.tcl``)
   * - committed abstract and models, held to r20's
     - ``handoff/views/``
     - ``make handoff-views``
   * - pin order
     - ``flow/pin_order.txt``
     - committed
   * - checks
     - views complete and consistent, models against flat timing
     - ``make handoff-check``, ``make handoff-compare``, each with its ``-selftest``

What is not signed off
======================

Release 1.2 (commit 04c3258) is not signed off. Run r20's ``make signoff``
from a clean checkout ended in SIGNOFF PASS (29 checks), and the project
check ``rates`` failed on two throughput misses that the top level sees
(the specification's Throughput, the slower cases):

- Random workloads: with even lane shares the block sends 3.994 to 3.999
  replicas per cycle against four, and the busiest lane of uneven shares
  sends in 0.989 to 1.000 of the cycles against every cycle.
- Lists that fill their context's node queue are read at less than one node
  per cycle a walker: with the block's eight contexts, lists of one to four
  nodes in one walker at 0.839 node per cycle (0.836 to 0.844 at six seeds,
  run r21), and one group of four-node lists at 0.960.

What follows rests on an estimate or lies outside what sign-off judged.

- Every path through an SRAM, and so every far-bank read stage, rests on the
  typical-only SRAM timing views and is an estimate. Power and IR drop rest
  on the assumed SRAM power and are estimates too.
- The SRAMs are black boxes in DRC and LVS. The GDS was traced to the cells'
  pins, with no device extraction, since the kit has no LVS deck. In r20 the
  DRC deck ran on 130 of the 648 windows of the die.
- Hold inside the block keeps +7.9 ps at the least (r20, FF), which covers
  the 4 to 6 ps that flat timing of a top level has read worse than a block
  alone (the sign-off command's closing notes for the kit, at 160,000
  cells). The top level must still time hold flat, with the block's netlist
  and SPEF and its own clock driver, before tape-out. The session that
  writes the fast model has no input drivers. On r19's database it read
  every internal hold path at +10.48 ps or more, and its worst hold, -4.62
  ps, on a path from an input, whose edge no driver slows there. The models
  carry the inputs' hold as arcs for the assumed driver, and flat timing with
  that driver reads +7.88 ps at the worst input (``ing0_desc[75]``, FF).
- The models cover the func mode only. Reset arcs are the tool's own, and the
  setup and hold arcs hold for the assumed input driver.
- The comparison of models and flat timing covers the worst port of each
  interface at SS and FF, not every port. The comparison of the tool's own
  models with flat timing was last made on r10b.
