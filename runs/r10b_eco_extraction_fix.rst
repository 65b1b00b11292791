=====================================================
r10b: r10's routed database with the ECO stage fixed
=====================================================

Run r10's ECO stage ran ``extract_parasitics`` on the database that it then
wrote, and that drops every patch wire of the detailed router. Sign-off then
found 30,458 minimum-area markers on M2, 7,788 corner-spacing markers, four
deck rule classes at bare via pads, and 37 M2 shapes of the database
missing from the GDS. The stage now extracts in a session of its own
(``flow/eco_extract.tcl``) that writes only the SPEF, and the timing session
reads it per corner. The ECO and final stages were run again on r10's routed
database, and then ``make signoff JOBS=8`` (the earlier stages kept by their
stamps).

=========================== ============================ ==============================
figure                      r10                          r10b
=========================== ============================ ==============================
patch rectangles, final DEF 3                            191,568
routing rule markers        40,000 and more              0
deck rule classes           V1.M2.EN.2, M3.S.6, M2.S.6,  none beyond a stock block's
                            V1.S.3 (39,824 markers)
``gds/wires`` (lvs, drc)    37 M2 shapes missing         none
ECO swaps                   0                            0
setup, func, SS             +14.1 ps                     +14.1 ps
hold (FF)                   +4.2 ps                      +4.2 ps
slew                        19 pins, up to 336 ps        19 pins, up to 336 ps
=========================== ============================ ==============================

The 37 missing M2 shapes came from the same extraction. Detailed routing
leaves 49 M2 segments 3 nm long with no extension at one end, each written
as a path of its own. ``extract_parasitics`` reorders every wire into
connected paths, so each stub became the last segment of its neighbour's
path (``VIA23 ( 57000 * ) ( 56997 * 0 )``). KLayout's DEF reader, which
streams the GDS, joins an end segment shorter than half the wire width into
the segment before it and then draws no extension at the joint, so 6 x 18 nm
of M2 that the database holds was not streamed. Rebuilding r10's form from
its routed database with the extraction gave the same 37 places; the
router's own form, which r10b keeps, gives none. The sign-off run ended in
SIGNOFF FAIL on three items. The slew row stands (19 loads of ``net12255``,
a BUFx6f placement buffer with 65 loads). The pending rows of routing, deck
and GDS failed as "nothing fails under the pending row", which is the
sign-off command's way of closing them. The ``exceptions`` reason check
failed on two ``set_max_delay`` lines because ``constraints/func.sdc`` was
edited while the run was going on, so the line numbers that it read no
longer matched the file; the committed file gives each exception its reason.

::

    FAIL  lvs          7 of 8 items passed
            fail pending/gds/wires: nothing fails under the pending row wigton_pre:lvs:gds/wires: remove the row
    OPEN  electrical   7 of 13 items passed
            fail slew/func/FF: 19 pins over; worst _119688_/B 0.3363 ns (at most 0.32)
    FAIL  routing      6 of 7 items passed
            fail pending/rules/*: nothing fails under the pending row wigton_pre:routing:rules/*: remove the row

A threshold-voltage swap of the driver, tried as a step of the ECO stage on
this database, took the slew misses from 19 pins to 17: the wire of that
net, not the driver, sets its slew. The flow now holds slew and capacitance
20% inside the limits from placement on, with a fanout limit of 24 in the
flow's constraints (run r12).
