=====================
Wigton-PRE floorplan
=====================

The block is a 1:2 rectangle of 179.28 x 354.24 um with the sixteen node
banks in four quadrants around a central logic band. Descriptors enter on the
west edge and replicas leave on the east edge, and the band is laid out the
same way: ingress with the group and session tables, then the walkers and the
crossbar hub, then the expanders and the slot scheduler. The outline, the pin
edges and the reserved M7 tracks are fixed from RTL freeze on.

Figures are from run r12 unless a row names another run. Run r12 predates
the bounded urgent lane priority (run r13), so the next full run will
replace them.

.. image:: floorplan.png
   :width: 240px

The picture is r12's floorplan database (``2_floorplan.odb``), drawn by
``make picture``, with the macros dark and the signal pins red.

Outline
=======

Trial synthesis (run r2) gave 14,300 um2 of cells. With about 2,400 um2 more
for scan and 14,113 um2 of macros (20 x 702.2 um2 and 68.1 um2), 50%
utilization asks for about 61,600 um2. The core is 174.96 x 349.92 um
(61,222 um2). Both sides are multiples of 2.16 um, the least common multiple
of the 0.27 um rows and the 0.048 um M4 pitch, so a macro on that grid has
its pins on M4 tracks and its edges on rows. The die adds 2.16 um on every
side.

.. list-table::
   :header-rows: 1

   * - utilization
     - r12
     - source
   * - at floorplan
     - 50.9%
     - ``make project-checks`` (floorplan)
   * - routed
     - 56.9%
     - sign-off ``placement``

Macros
======

Each node bank is a ``fakeram_256x64`` (16.72 x 42.0 um) with its pins on
its west edge. In each facing pair the even bank is turned MY and the odd
bank stays R0, so their pins face each other across a 10 um channel that
holds the arbitration and E4 registers of the two banks. The pairs stand
against the west and east core edges. In quadrant Q banks 4Q and 4Q+1 sit
next to the band and banks 4Q+2 and 4Q+3 outside them at a pitch of 43.2 um,
so every return runs along its channel to the band and along the band to the
hub.

.. list-table::
   :header-rows: 1

   * - quadrant
     - banks
     - x of the even and odd bank (um)
     - y of the inner and outer pair (um)
   * - NW
     - 0 to 3
     - 2.160, 28.890
     - 265.680, 308.880
   * - NE
     - 4 to 7
     - 133.650, 160.380
     - 265.680, 308.880
   * - SW
     - 8 to 11
     - 2.160, 28.890
     - 45.360, 2.160
   * - SE
     - 12 to 15
     - 133.650, 160.380
     - 45.360, 2.160

The band spans y = 87.36 um to 265.68 um. The group tables form two more
facing pairs at its west end (tables 0 and 1 at y = 177.12 um, 2 and 3 at
y = 133.92 um), in line with the west channels. The session table
(``fakeram_32x46``, MY) stands east of them at (46.656, 170.640), so a
descriptor is looked up beside the pins where it arrives. The stems between
the pairs (x = 45.61 um to 133.65 um) take the count ports north and the
register, reset and scan ports south. Rows stop 0.54 um beside a macro and
1.08 um above and below it. ``flow/macros.tcl`` places each macro by its
instance name at the position that ``flow/floorplan.tcl`` derives from the
core and the macro sizes.

Pins and layers
===============

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - span (um)
     - pins
     - ports, in order
   * - west
     - M6
     - band, y 89.36 to 263.68
     - 197
     - ``ing1_*``, ``clk``, ``ing0_*``, from south to north
   * - east
     - M6
     - band, y 89.36 to 263.68
     - 520
     - ``slot3_*`` to ``slot0_*``, each lane's credit, valid and data, from south to north
   * - north
     - M5
     - stem, x 47.61 to 131.65
     - 98
     - ``cnt0_*``, then ``cnt1_*``, from west to east
   * - south
     - M5
     - stem, x 47.61 to 131.65
     - 119
     - ``scan_in``, ``scan_en``, ``rst_n``, ``cfg_rst_n``, ``cfg_clk``, the register port, ``scan_out``, from west to east

``flow/pins.tcl`` spreads each edge's pins evenly over its span in the order
of ``flow/pin_order.txt``, on the tracks of its layer and 2 um clear of the
macro corners. The counts are those of r12's final database. Signals are
routed on M2 to M7.

Reserved M7 tracks
==================

Every third M7 track from the die origin is left to the top level, which is
934 of the 2,801 tracks at the 0.064 um pitch (``flow/m7_reserve.tcl``). Each
carries an obstruction half a wire wide over the die height, so the router
keeps off it while the tracks beside it stay usable. No block metal lies in a
reserved track, supply straps and vias included. On r12's final database the
abstract builder found all 934 free and left them open in the abstract LEF.

Power grid
==========

``flow/pdn.tcl`` builds the VDD and VSS grid, with its pins on M9.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - pitch
   * - M1, M2
     - rails on the rows, 0.018 um
     - 0.54 um
   * - M5
     - 0.12 um
     - 5.4 um
   * - M6
     - 0.288 um
     - 5.4 um
   * - M7
     - one track each for VDD and VSS, beside a reserved track
     - 5.376 um (84 tracks)
   * - M8, M9
     - 1.6 um
     - 10.8 um

The SRAM supply stripes on M4 are reached from the M5 straps. The session
table is only 6.08 um wide, so it has M5 straps of its own at 1.08 um.

.. list-table::
   :header-rows: 1

   * - rail
     - static drop, r12
     - worst place
   * - VDD
     - 2.41% (16.9 mV)
     - session table, at (49.696, 176.064)
   * - VSS
     - 2.20% (15.4 mV)
     - session table, at (49.696, 176.064)

The limit is 3% of 0.70 V (21 mV) per rail. Sign-off measured the drop from
the block's M9 pins with ideal supplies and the specification's SRAM power
(3.5 mW for each ``fakeram_256x64``, 1 mW for the session table), so both
drops are estimates.

Far-bank figures
================

The farthest bank from the hub is bank 10, the even bank of the outer SW pair
at (2.16, 2.16).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run and source
   * - farthest-bank node read, as the testbench measures it
     - 7 cycles
     - r12 sign-off bench on the RTL, ``test=latency``, figure ``far_bank_latency_cycles``
   * - worst slack on the return path of bank 10, E4 to E7
     - +235.7 ps, at E5 to E6
     - r12, ``scripts/bank_path_timing.tcl`` (``make project-bank-path``), SS corner, extracted parasitics

The other stages of that path had +387.1 ps (E4 to E5) and +428.7 ps (E6 to
E7). The read count rests on no timing view. The slack passes through no
SRAM arc, but the SRAM read stage before it (E3 to E4) rests on the
typical-only SRAM views and is an estimate.
