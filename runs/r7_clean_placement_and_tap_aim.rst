======================================================
r7: placement of the committed flow, tap aim, clusters
======================================================

The flow was run again from synthesis in a second build folder, with the
settings of the commit that split them into one file a stage. Placement ran
with ``scan_en`` free (no case analysis in ``3_place.sdc``) and gave 31,007
um2 at 51% after resizing, as r3 did. That run had started before the split,
so its stage stamps were written again for the split files, whose settings
for synthesis to placement are the same.

Clock tree, first try
---------------------

The SRAM tap of r6 placed three banks at 19 to 25 ps, outside the window,
and the stage stopped. The tap's measured delay had left out the wire from
the tree buffer to the new buffer at the SRAM (about 65 ps at the fast
corner). The tap now takes the whole delay from the tree buffer's output and
scales it by distance for other candidates.

The second try put every SRAM 73 to 126 ps ahead, and hold at the slow
corner then failed on the SRAM read data::

    g_bank[2].u_bank.e4_data[51]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  515.88  395.03 -120.85 (VIOLATED)

The SRAM views are typical only, so the SRAM's clock-to-output does not
grow at the slow corner while the tree's delay does. The lead of 126 ps at
the fast corner is over 300 ps at the slow one. The tap now aims at 50 ps at
the fast corner, and the third try put the SRAMs 44 to 69 ps ahead.

Leaf clusters
-------------

The third try still had 23,273 hold misses before repair, and repair left
-80 ps (slow corner) on scan paths from ungated registers into gated ones::

    clkbuf_leaf_18_clk_regs/Y ... count[2]$_SDFF_PP0_/CLK            393.5
    ... u_entry.u_gate.u_icg/GCLK ... q[49]$_DFF_P_/CLK                519.4
                                                          -79.9   slack (VIOLATED)

The leaf clusters had been limited to 25 um (``CTS_CLUSTER_DIAMETER``) to
bring 14 clock pins under the 60 ps transition limit. That added a buffer
level under each clock gate, and the gated branches came out 126 ps later
than the ungated ones at the slow corner. In r6, with the tree builder's
default clusters, hold before repair was -31 ps on 3,467 endpoints. The
setting was taken out, and the clock pin transition is left to the routed
check.

============================== ============ ============ =============
try                            SRAM lead    setup WNS    hold WNS
============================== ============ ============ =============
1, tap delay without the wire  19 to 122    stopped      stopped
2, aim 100 ps                  73 to 126    -157 (pre)   -121 (pre)
3, aim 50 ps, 25 um clusters   44 to 69     -44.9        -79.9
============================== ============ ============ =============

Detailed routing of r6
----------------------

Detailed routing of the r6 database was stopped by the kernel's memory
limit at the start of its second pass, after 51 minutes and with 46 GB in
use (43,037 violations after the first pass, mostly M2 end-of-line and
spacing). It was started again with jemalloc as the allocator
(``LD_PRELOAD``), eight threads and a swap file, with nothing else routing.
That run peaked at 42 GB and ended clean after seven passes in 3 h 19 min
(r8).
