=================================================
r12: the order-queue RTL from a clean build
=================================================

The first full run of the RTL with the order queue at ``CONTEXTS`` + 5
records, from an empty ``build/wigton_pre``: ``make final FLOW_CORES=12``
from commit bc97d21 (the flow with 20% slew and capacitance margins from
placement on, a fanout limit of 24 in the flow's constraints, and the ECO
stage extracting in a session of its own), then ``make signoff JOBS=8``.
The sign-off run ended in SIGNOFF FAIL on one check, ``clocks``, with 27
checks passed and all seven project checks passed.

Flow
----

=================== ============ ===========================================
stage               time         result
=================== ============ ===========================================
synthesis           2 min        98,678 cells
floorplan           2.5 min      50.9% utilization
global placement    12 min
resize, legalize    10 min       57 buffers in 34 nets; placed setup -3.6 ps (ideal clocks)
clock tree, tap     5 + 18 min   after repair setup +16.3 ps, hold -101.2 ps on scan inputs behind gated branches
global route        16 min       no overflow, 24.7% of the resources; setup +20.1 ps, hold +15.0 ps after repair
detailed route      1 h 56 min   0 violations after 7 passes, 43.3 GB
ECO                 5 min        no swap, no pin over a slew or capacitance limit; setup +20.65 ps, hold +3.78 ps
final               25 min       34,806 um2 with the macros, 57% of the core
=================== ============ ===========================================

The repair after the tree could not mend 30 scan inputs behind gated
branches (down to -101 ps): their drivers' functional paths had less setup
slack than the fix needed, so the resizer passed them over. Repair at global
route, on its own parasitics, mended all of them (+15.0 ps), so the flow was
left as it was.

::

    [INFO DRT-0199]   Number of violations = 33521.    (pass 0)
    [INFO DRT-0199]   Number of violations = 3456.     (pass 1)
    [INFO DRT-0199]   Number of violations = 0.        (pass 6)
    Total wire length = 922146 um.
    Total number of vias = 1208743.

Sign-off
--------

=================================== ===================== =====================
item                                r10b                  r12
=================================== ===================== =====================
setup, func, SS                     +14.1 ps              +20.7 ps
hold, worst mode and corner         +4.2 ps               +3.8 ps (SS)
setup, shift, SS                    +450 ps               +363 ps
electrical slew                     19 pins up to 336 ps  within
routing, deck, LVS                  clean                 clean
static IR drop, VDD and VSS         2.41%, 2.20%          2.41%, 2.20%
power (TT, workload)                157.8 mW              158.1 mW
walker read rate, one-node lists    0.925                 1.000 at every walker
mutants caught                      29 of 30              29 of 30
clock-pin slew, TT                  within                69.7 ps against 60
port register skew, func SS         within                48.5 ps against 47.2
=================================== ===================== =====================

::

    FAIL  clocks       13 of 16 items passed
        fail port_skew/func/SS/clk: 0.048463 ns (at most 0.04715), g_expander[3].u_expander.g_context[2].u_nodes.g_entry[3].u_entry.q[44]$_DFF_P_/CLK at 0.4526, mean 0.4041; 1 of 1044 port registers over
        fail slew/func/TT: 69.709 ps (at most 60), g_expander[2].u_expander.u_place.q[15]$_SDFF_PN0_/CLK; 10 of 28508 pins over
    SIGNOFF FAIL wigton_pre (not signed off): 27 passed; failed: clocks

The slew margins closed the data slew: the ECO stage found no pin over a
limit, and sign-off agrees. Both new misses lie on gated branches of the
tree. The ten slow clock pins are the sinks of one leaf net of expander 2's
``u_place`` branch, a BUFx12 driving 11 sinks spread over 50 um. The late
port register sits behind its clock gate (ICGx1) and two BUFx12 at
452.6 ps against the port registers' mean of 404.1 ps.

A threshold-voltage step for clock cells was then tried in the ECO stage
on r12's routed database. It put the late register 34.7 ps from the mean
(the flow's own measure over 418 port registers) and moved the slow leaf
net only from 73.0 to 70.7 ps at SS, since the wire of the leaf cluster,
not its driver, sets that slew. Sign-off then found the swapped cells' nets
open (run r12b), and the step was taken out.

The project's own checks (``build/project/checks.log``)::

    floorplan: PASS utilization 50.9% at floorplan
    slvt: PASS SLVT 10.45% of cells, at most 25%
    bank-path: PASS far bank E4 to E7 worst slack 235.7 ps, at least 0
    sram-tap: PASS least SRAM clock lead 48.6 ps, 30 to 150
    scan: PASS 28501 flip-flops in chains, 7 excluded, 1911 shifts, 2091 scan_out checks, 456016 flip-flop checks, 21 SRAMs compared

``make handoff handoff-check handoff-compare handoff-compare-selftest`` passed on
this database, and ``make handoff-views`` wrote the committed views; a
``signoff run --only rebuilt`` held them to the built ones (3 of 3). ``make
picture`` drew ``runs/layout.png``.

Not run or not judged: the deck covered 130 of the 648 windows; the SRAMs
are black boxes with their LEF pins; ASAP7 has no LVS deck, so the GDS was
traced to the cells' pins and no device was extracted.
