=====================
Wigton-PRE floorplan
=====================

.. image:: floorplan.png
   :width: 150px
   :align: right

The block is a 1:2 rectangle, 179.28 x 354.24 um, with the sixteen node banks
in four quadrants around a central logic band (picture: the floorplan
database of run r17, macros dark, signal pins red, drawn by ``make
picture``). Descriptors enter on the west edge and replicas leave on the east
edge, and the band follows that order: ingress with the group and session
tables, then the walkers and the crossbar hub, then the expanders and the
slot scheduler. Outline, pin edges and reserved M7 tracks are fixed. Figures
are from run r17, the release 1.1 run.

**Outline.** Trial synthesis gave 14,300 um2 of cells; with about 2,400 um2
for scan and 14,113 um2 of macros, 50% utilization asks for about
61,600 um2. The core is 174.96 x 349.92 um (61,222 um2), both sides multiples
of 2.16 um (the common multiple of the 0.27 um rows and the 0.048 um M4
pitch, so macros on that grid have their pins on M4 tracks); the die adds
2.16 um a side. Utilization: 50.9% at floorplan (``make project-checks``,
floorplan), 57.0% routed (sign-off ``placement``).

**Macros.** Each bank (``fakeram_256x64``, 16.72 x 42.0 um, pins west) faces
its pair partner across a 10 um channel (even bank MY, odd bank R0) that
holds the two banks' arbitration and E4 registers. The pairs stand against
the west and east core edges (x = 2.16 and 28.89 um, 133.65 and 160.38 um),
the inner pair of each quadrant next to the band (y = 45.36 and 265.68 um)
and the outer pair beyond it (y = 2.16 and 308.88 um), so every return runs
along its channel to the band and along the band to the hub. The four group
tables form two more facing pairs at the band's west end (y = 177.12 and
133.92 um), in line with the west channels, and the session table
(``fakeram_32x46``, MY) stands east of them at (46.656, 170.640): a
descriptor is looked up beside the pins where it arrives. ``flow/macros.tcl``
places each macro at the position that ``flow/floorplan.tcl`` derives.

**Pins and layers.** ``flow/pins.tcl`` spreads each edge's pins evenly, in
the order of ``flow/pin_order.txt``, on its layer's tracks and 2 um clear of
macro corners. Signals route on M2 to M7.

=====  =====  ========================  ====  ==========================================================
edge   layer  span (um)                 pins  ports, in order
=====  =====  ========================  ====  ==========================================================
west   M6     band, y 89.36 to 263.68   197   ``ing1_*``, ``clk``, ``ing0_*``, south to north
east   M6     band, y 89.36 to 263.68   520   ``slot3_*`` to ``slot0_*`` (credit, valid, data), south to north
north  M5     x 47.61 to 131.65         98    ``cnt0_*``, ``cnt1_*``, west to east
south  M5     x 47.61 to 131.65         119   scan, resets, ``cfg_clk``, register port, ``scan_out``, west to east
=====  =====  ========================  ====  ==========================================================

**Reserved M7 tracks.** Every third M7 track from the die origin (934 of
2,801 at 0.064 um) carries an obstruction half a wire wide over the die
height (``flow/m7_reserve.tcl``); no block metal, straps and vias included,
lies in one. The abstract builder found all 934 free on run r15's database
and left them open in the LEF.

**Power grid.** ``flow/pdn.tcl``: M1/M2 rails on the rows; M5 straps of
0.12 um and M6 of 0.288 um at 5.4 um; on M7 one track each for VDD and VSS
every 84 tracks, beside a reserved one; M8 and M9 straps of 1.6 um at
10.8 um, with the pins on M9. The SRAMs' M4 supply stripes are reached from
M5 (the 6.08 um session table has M5 straps of its own). Static drop, sign-off
``ir`` from the M9 pins with the specification's SRAM power (3.5 mW a bank,
1 mW the session table), so an estimate: VDD 2.40% (16.8 mV), VSS 2.19% (15.3 mV), against 3%
of 0.70 V, worst at the session table.

**Far-bank figures.** The farthest bank from the hub is bank 10 (outer SW
pair, at 2.16, 2.16).

- Farthest-bank node read, as the testbench measures it: 7 cycles
  (run r17, sign-off bench on the RTL, ``test=latency``). It rests on no
  timing view.
- Worst slack on bank 10's return path, E4 to E7, in flat timing: +214.1 ps, at E5 to E6
  (run r17, ``make project-bank-path``, SS, extracted parasitics). The stages
  after the SRAM read are timed on cells alone; the read stage before them
  (E3 to E4) rests on the typical-only SRAM views and is an estimate.
