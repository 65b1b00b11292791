==================================================
r8: first routed database and a trial sign-off run
==================================================

The r6 database (placement from before the flow split, the first version
of the SRAM tap) was routed to GDS, and the sign-off command was run on it
without ``--record``, to find the layout, timing and power misses before
the committed flow reached the same point (r9). Its placement has no scan
chains, since it predates the stitch step, so its logic and scan figures do
not stand for the design.

Routing
-------

Detailed routing ran with eight threads and jemalloc as the allocator, and
ended clean after seven passes in 3 h 19 min, at 42 GB::

    [INFO DRT-0199]   Number of violations = 43037.     (pass 0)
    [INFO DRT-0199]   Number of violations = 4827.      (pass 1)
    [INFO DRT-0199]   Number of violations = 0.         (pass 6)
    Elapsed time: 3:19:26[h:]min:sec. ... Peak memory: 42142628KB.

Most of the first pass's violations were M2 end-of-line and spacing. The
design has 936,057 um of wire and 1.17 million vias, and no antenna
violation.

What sign-off found
-------------------

=========================== ============================================== =================================
check                       figure                                         cause
=========================== ============================================== =================================
slack, setup func SS        -20.8 ps, 17 endpoints                         clock gate enables in the expanders
slack, hold FF              -2.9 ps, 2 endpoints                           ingress port 1 into the arrival queue
electrical, slew            465 SE pins at SS over 320 ps, worst 385 ps    scan enable leaf nets of 80 to 112 loads
clocks, slew at TT          2 clock pins at 75.3 ps, limit 60              one leaf net of 94 um in the expander
ir, VDD                     3.27% (22.9 mV), limit 3%                      at the session table macro
gatesim, test=workload      3.989 replicas per cycle from seed 2           the same at RTL (below)
crossings                   121 crossings with no entry                    none listed yet
routing, antenna, power     passed                                         power 158 mW
=========================== ============================================== =================================

The scan enable tree that the resizer builds after the clock tree is a
chain of BUFx24 cells, each driving 80 to 112 SE pins. The driver's slew is
50 ps, but the routed resistance of the leaf takes the far pins to 385 ps.
The clock leaf in ``g_expander[1].u_expander.u_place`` has 10 loads spread
over 8 x 94 um.

The workload test gives 1496 replicas on each lane in its 1500-cycle window
with ``+verilator+seed+2``, at RTL as well as on the netlist, so four cycles
pass with no replica on any lane. Seeds 1 and 3 to 6 give 1500.

Fixes that followed
-------------------

The crossings are now listed in ``signoff/wigton_pre.toml``, and the check
passed on this database.

A timing ECO script (``flow/eco.tcl``) splits the scan enable and clock
leaf nets that are over their limits, then repairs setup and hold on
extracted parasitics and routes the changed nets again. On this database it
split 105 scan enable nets and 7 clock leaves, and the repair resized 49
cells and added 6 buffers, 555 new or changed cells in all::

    [INFO RSZ-0051] Resized 49 instances: 14 up, 0 up match, 0 down, 35 VT
    [INFO RSZ-0032] Inserted 4 hold buffers.
    eco: 555 new or changed cells

Under jemalloc, OpenROAD stopped on signal 11 three times, in
``insert_buffer`` and in the router's wire reader. With the C library's
allocator the wires read back clean. The ECO's detailed routing then grew to
24 GB at four threads while r9 was routing, and it was stopped in its first
pass to keep r9 alive. Its result is not known, so the script is not yet a
stage of ``make signoff``.

The IR drop at the session table and the workload bubble need changes to
the power grid and the RTL, which rebuild the design from the floorplan and
from synthesis.
