======================================================
r14: the bounded urgent priority, with the clock fixes
======================================================

The first full run of the RTL with the bounded urgent lane priority (run
r13), from an empty ``build/wigton_pre``: ``make final`` at 12 threads, then
the hand-off views, then ``make signoff JOBS=8`` from commit 0d42505 (the views were committed in ddfa402; no
input of the flow changed after a9d91ad).
The flow had two new steps for r12's two ``clocks`` misses, and the ECO
stage was changed twice during the run, each time after it had stopped on
one of its own checks. The first sign-off run (commit ddfa402) failed only
on the two pending rows of the ``clocks`` check, since nothing failed under
them any more; with the rows removed, the second run on the same database
ended in SIGNOFF PASS, and all seven project checks passed.

Clock fixes, and how they were judged
-------------------------------------

Both r12 misses were already the worst figures on the clock tree stage's
estimates (slow corner): the ten slow clock pins at 63.2 ps, the late port
register at +62.3 ps after the mean of the port registers.

- ``flow/clock_fix.tcl`` (clock tree stage, before the SRAM tap and
  repair) splits a leaf net whose sinks are over 50 ps into two halves
  along its longer side, each behind a new BUFx12 at its centre, and swaps
  to SLVT the clock cells from a port register more than 30 ps after the
  mean back to its clock gate. On r12's tree: worst clock-pin slew 65.9 to
  44.0 ps, the late register +64.5 to +41.4 ps. Its check (a pin still
  more than 10 ps over the threshold after the split) failed as it should
  with the threshold set to 20 ps (1,147 nets split, 41.3 ps left).
- ``flow/eco_clock.tcl`` (ECO stage, after ``flow/eco.tcl``, on its
  extraction) swaps the same clock paths on the routed database, with no
  global route open. On r12's routed database: the late register +56.9 to
  +34.7 ps by the flow's measure, setup +20.65 ps and hold +3.78 ps
  unchanged, every net of the three swapped cells still wired. Its wire
  check failed as it should when one swapped cell's wire was destroyed
  first.

In r14 the tree stage split one leaf net (the same ``u_place`` branch of
expander 2, 11 sinks over 46 um, 50.4 ps) to 45.9 ps at the worst pin, and
found the port registers within -27.1 to +27.4 ps, so it swapped nothing.

ECO stage, two stops and their fixes
------------------------------------

Extracted, the routed database had one endpoint under the ECO's 10 ps
margin, an ICG enable in the hub at -16.8 ps (hold +1.44 ps)::

    u_hub.g_return[1].u_return_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1161.47 1178.27  -16.80 (VIOLATED)
    Error: eco.tcl, 169 eco: 3 nets of swapped cells lost their wires

The resizer's threshold-voltage repair swapped one hold buffer on that path
and reached +19.17 ps, but the incremental global route around it dropped
the wires of the buffer's three nets, as it had for the clock cells of
r12b, and the stage stopped on its own check. ``flow/eco.tcl`` now makes
its setup swaps itself, by swapMaster with no global route: each round
swaps, on the worst path of each endpoint under the margin, the cell of the
longest stage delay that is not SLVT yet. One swap (``hold22277``,
HB4xp67 R to SL) gave +21.55 ps, hold stayed +1.44 ps, and no net lost its
wires.

``flow/eco_clock.tcl`` then read the port registers on extracted
parasitics at -15.4 to +76.1 ps from their mean, against +27.4 ps on the
tree's estimates: the routed wires of the gated branches, not the tree's
estimate, set the late end. Swapping each late register's branch up to its
gate left one walker register (``g_walker[0].u_walker.g_context[4].context_number[6]``)
at +56.9 ps. Its gate hangs behind a leaf buffer and three delay buffers
that the tree builder added to balance it (``delaybuf_34``, ``38``,
``39``). A second round now swaps the cells further up the clock path,
past the gate, while each clocks at most 256 pins: 21 cells in all, the
register at +46.5 ps by the flow's measure, setup and hold unchanged. A
limit of 640 pins added nothing, since the next buffer up clocks more. The
flow's measure read r12's late register 8.4 ps later than sign-off did.

Flow
----

=================== ============ ===========================================
stage               time         result
=================== ============ ===========================================
synthesis           1.7 min      98,809 cells
floorplan           1.5 min      50.9% utilization
global placement    10 min
resize, legalize    3 min        48 buffers in 24 nets
clock tree, tap     4.5 + 18 min one leaf net split, no clock-cell swap; after repair setup +12.1 ps, hold -102.6 ps on scan inputs behind gated branches
global route        20 min       no overflow, 24.3% of the resources; setup +19.97 ps, hold +15.0 ps after repair (568 hold buffers)
detailed route      2 h 7 min    0 violations, 44.9 GB peak
ECO                 8 min        one setup swap (-16.8 to +21.55 ps), 21 clock-cell swaps, hold +1.44 ps
final               13 min       34,922 um2 with the macros, 57% of the core
=================== ============ ===========================================

::

    [INFO DRT-0199]   Number of violations = 34396.    (pass 0)
    [INFO DRT-0199]   Number of violations = 3643.     (pass 1)
    [INFO DRT-0199]   Number of violations = 0.        (last pass)
    Total number of vias = 1214975.

Sign-off
--------

=================================== ===================== =====================
item                                r12                   r14
=================================== ===================== =====================
setup, func, SS                     +20.7 ps              +21.6 ps
hold, worst mode and corner         +3.8 ps (SS)          +1.4 ps (TT)
setup, shift, SS                    +363 ps               +513 ps
clock-pin slew, TT                  69.7 ps against 60    38.2 ps
port register skew, SS / TT / FF    48.5 / 33.4 / 28.4    45.0 / 34.6 / 29.1 (limit 47.15)
electrical slew                     within                within
routing, deck, LVS                  clean                 clean
static IR drop, VDD and VSS         2.41%, 2.20%          2.40%, 2.19%
power (TT, workload)                158.1 mW              158.1 mW
synthesized cells                   98,657                98,809
SLVT share                          10.45%                13.10%
far bank return path slack          +235.7 ps             +214.1 ps
least SRAM clock lead (FF)          48.6 ps               47.1 ps
mutants caught, all and control     29 of 30, 20 of 20    28 of 30, 19 of 20
=================================== ===================== =====================

::

    PASS  clocks       16 of 16 items passed, 1771 s
       port_skew/func/SS/clk pass 0.044974 ns (at most 0.04715), g_quad[3].u_quad.e2_reg_wdata[4]$_DFF_P_/CLK at 0.3693, mean 0.4143
       slew/func/TT pass 38.218 ps (at most 60), u_reg_core.transfer_wdata[25]$_DFF_P_/CLK; 0 of 28524 pins over
    SIGNOFF PASS wigton_pre: 29 passed; not applicable: frozen, antenna, levels, faults, record

The late end of the port registers is now inside the limit, and the
farthest register is an early one (45.0 ps ahead of the mean at SS), which
neither fix touched. Hold is thinner than in r12: the worst path, at every
corner, runs from an expander node register to a walker's scan input, and
the fast model's own session read -2.0 ps there without the input drivers
(integration note, What is not signed off).

The mutant run drew two survivors in the urgent arbiter that the bounded
priority added (``rtl/pre_arbiter.sv``, the winner's bit 0 of lane 3 stuck at
1, and bit 1 of lane 0's round-robin pointer stuck at 0). ``test=urgent``
bounds how long a waiting walker waits but not the order of the grants, so
neither is caught. Both are listed in the README; the check passes at 93.3%
and 95.0%.

The project's own checks (``build/project/checks.log``)::

    floorplan: PASS utilization 50.9% at floorplan
    slvt: PASS SLVT 13.10% of cells, at most 25%
    bank-path: PASS far bank E4 to E7 worst slack 214.1 ps, at least 0
    sram-tap: PASS least SRAM clock lead 47.1 ps, 30 to 150
    scan: PASS 28517 flip-flops in chains, 7 excluded, 1912 shifts, 2091 scan_out checks, 456272 flip-flop checks, 21 SRAMs compared

``make handoff handoff-check handoff-compare handoff-compare-selftest`` passed
on this database, and ``make handoff-views`` wrote the committed views, which
the sign-off run held to the built ones (``rebuilt``, 3 of 3). ``make
picture`` drew ``runs/layout.png``.

Not run or not judged: the deck covered 130 of the 648 windows; the SRAMs
are black boxes with their LEF pins; ASAP7 has no LVS deck, so the GDS was
traced to the cells' pins and no device was extracted. The release run from
a clean checkout was not made.
