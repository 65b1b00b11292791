=====================
Wigton-PRE floorplan
=====================

The block is a 1:2 rectangle, 179.28 um wide and 354.24 um tall, with the
sixteen node banks in four quadrants around a central logic band. Descriptors
enter on the west edge and replicas leave on the east edge, and the band is
laid out for that flow: ingress with the group and session tables at its west
end, the walkers and the crossbar hub at the centre, and the expanders and
the slot scheduler toward the east edge. The figures below are from run r10b
(the routed database of run r10 after the ECO stage was fixed) unless a row
names another run.

.. image:: floorplan.png
   :width: 240px

The picture is the floorplan database of run r10, with the macros dark and
the signal pins red, drawn by ``make picture`` with ``PICTURE_DB`` set to that
run's ``2_floorplan.odb`` and ``PICTURE_PNG=doc/floorplan.png``.

Outline
=======

Trial synthesis gave 14,300 um2 of cells. The scan flip-flops add about
2,400 um2 and the 21 macros take 14,113 um2 (20 x 702.2 um2 and 68.1 um2), so
50% utilization asks for about 61,500 um2. The core is 174.96 x 349.92 um
(61,222 um2), both sides multiples of 2.16 um, which is the least common
multiple of the 0.27 um rows and the 0.048 um M4 pitch. A macro placed on
that grid has its pins on M4 tracks and its edges on rows. The die adds a
2.16 um margin on every side (``flow/config.mk``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - die
     - 179.28 x 354.24 um (63,508 um2)
     -
   * - core
     - 174.96 x 349.92 um (61,222 um2)
     -
   * - utilization at floorplan
     - 50.4%
     - r10
   * - utilization, routed
     - 56.3%
     - r10b

The outline, the pin edges and the reserved M7 tracks are fixed from RTL
freeze on.

Macros
======

Each node bank is a ``fakeram_256x64`` of 16.72 x 42.0 um with its pins on
its west edge. Two banks form a facing pair: the even bank is turned MY and
the odd bank stays R0, so their pin edges face each other across a 10 um
channel sized for the two banks' arbitration and E4 registers. The west
pairs stand against the west core edge and the east pairs against the east
core edge. In quadrant Q the pair of banks 4Q and 4Q+1 sits next to the band,
and the pair 4Q+2 and 4Q+3 is stacked outside it at a pitch of 43.2 um.
Every return path runs along its channel toward the band and then along
the band to the hub at the centre. The quadrant stations have no placement
region. In run r10b the placer put each quadrant's E2 registers among its
banks beside the channels (NW mean at x = 31.7 um, y = 292.8 um) and its E5
registers in the stem at the edge of the band (NW mean at x = 54.2 um,
y = 264.2 um, SW at x = 53.8 um, y = 79.4 um).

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

The central band runs from y = 87.36 um to y = 265.68 um. The four group
tables form two more facing pairs at its west end (groups 0 and 1 at y =
177.12 um, 2 and 3 at y = 133.92 um), in line with the west bank channels,
and the session table (``fakeram_32x46``, MY) stands east of them at (46.656,
170.640) with its pins facing the ingress logic. A descriptor is therefore
looked up next to the pins where it arrives. Between the pairs of each
cluster a stem runs from x = 45.61 um to x = 133.65 um. The count ports leave
at the end of the north stem, and the register, reset and scan ports at the
end of the south stem. Rows stop 0.54 um beside a macro and 1.08 um above and
below it. ``flow/macros.tcl`` places every macro by its instance name from
the positions that ``flow/floorplan.tcl`` derives from the core and the macro
sizes.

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

The order is ``flow/pin_order.txt``, and ``flow/pins.tcl`` spreads each
edge's pins evenly over its span, on the tracks of its layer and 2 um clear of
the macro corners. Signals are routed on M2 to M7. M8 and M9 carry only the
supply mesh.

Reserved M7 tracks
==================

Every third M7 track, counted from the first track at the die origin, is left
to the top level: 934 of the 2,801 vertical tracks at the 0.064 um pitch,
one every 0.192 um across the whole die (``flow/m7_reserve.tcl``). Each
reserved track carries an obstruction half a wire wide over the die height,
so the router keeps off it and the tracks beside it stay usable. No block
metal lies in a reserved track, supply straps and vias included. The
abstract builder checks this on the final database and leaves those tracks
open in the abstract LEF.

Power grid
==========

``flow/pdn.tcl`` builds one grid for VDD and VSS with its pins on M9.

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

The SRAM supply pins are M4 stripes across each macro, reached from the M5
straps. The session table is only 6.08 um wide, so it has M5 straps of its
own at 1.08 um. For the IR analysis the sign-off configuration gives each
``fakeram_256x64`` 3.5 mW and the session table 1 mW, the specification's
figures.

.. list-table::
   :header-rows: 1

   * - rail
     - static drop
     - worst place
     - run
   * - VDD
     - 2.41% (16.9 mV)
     - session table, at (49.696, 176.064)
     - r10b
   * - VSS
     - 2.20% (15.4 mV)
     - session table, at (49.696, 176.064)
     - r10b

The limit is 3% of 0.70 V (21 mV) per rail. The drop is measured from the
block's own M9 pins with ideal supplies. The SRAM power is the assumed figure
above, so both drops are estimates.

Far-bank figures
================

The farthest bank from the hub is bank 10, the even bank of the outer SW pair
at (2.16, 2.16).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
     - source
   * - farthest-bank node read, as the testbench measures it
     - 7 cycles
     - r10, r10b
     - testbench ``test=latency``, figure ``far_bank_latency_cycles``
   * - worst slack on the return path of bank 10, E4 to E7
     - +209.7 ps, at E5 to E6
     - r10, r10b
     - ``scripts/bank_path_timing.tcl`` (``make project-bank-path``), SS corner, extracted parasitics

The other stages of that return path had +339.1 ps (E4 to E5) and +429.2 ps
(E6 to E7). The read count is a cycle count from the RTL testbench and rests
on no timing view. The E4 to E7 slack is taken between registers and passes
through no SRAM arc. The SRAM read stage before it (E3 to E4) rests on the
typical-only SRAM views, so its timing is an estimate.
