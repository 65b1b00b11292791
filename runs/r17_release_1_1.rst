=======================
r17: release 1.1
=======================

Release 1.1 is commit 9270649. It was cloned into an empty folder and
built by one ``make signoff JOBS=8`` with no ``build/`` folder, so every
stage ran from the checkout: the flow at 12 threads to GDS, the stamped
hand-off views, and then the full sign-off run beside the project's own
checks. It ended in SIGNOFF PASS, and all eight project checks passed. It
started at 01:08 and ended at 04:52 (3 h 44 min).

The inputs of the flow differ from release 1.0 only in the ECO stage: the
hold step ``flow/eco_hold.tcl`` and its three-corner session
``flow/eco_corners.tcl`` (run r16). The committed views are the ones made
from run r16's database.

Flow
----

Every stage's metrics file up to detailed routing (floorplan, placement,
clock tree, global and detailed route) equals r15's, so r17 rebuilt r15's
routed database. The ECO stage's hold step read the same figures as run r16
and made the same 192 swaps, and the committed views equal the rebuilt ones.
The layout picture and the floorplan picture are byte for byte r15's, since
no cell moved.

=================== ============ ===========================================
stage               time         result
=================== ============ ===========================================
synthesis           2 min        98,809 cells
floorplan           2 min        50.9% utilization
placement           18 min
clock tree, tap     17 min
global route        18 min       no overflow, hold +15.0 ps on its estimates
detailed route      1 h 41 min   0 violations, 44.9 GB peak
ECO                 7 min        hold +9.43 ps (FF) after 192 swaps
final               9 min
sign-off run        about 35 min SIGNOFF PASS
=================== ============ ===========================================

::

    eco_hold: before: slow setup +21.55 hold +2.40 typical setup +165.79 hold +1.42 fast setup +221.69 hold +2.00
    eco_hold: round 1, 197 endpoints under 10 ps, 192 cells swapped
    eco_hold: after 192 swaps: slow setup +21.55 hold +12.05 typical setup +165.79 hold +10.69 fast setup +221.69 hold +9.43

Sign-off
--------

=================================== ===================== =====================
item                                r15                   r17
=================================== ===================== =====================
setup, func, SS                     +21.6 ps              +21.6 ps
hold, SS / TT / FF, both modes      +2.4 / +1.4 / +2.0    +11.4 / +10.7 / +9.4 ps
internal hold, fast model session   +2.03 ps              +9.47 ps
setup, shift, SS                    +513 ps               +513 ps
clock-pin slew, TT                  38.2 ps               38.2 ps
port register skew                  45.0 ps               45.0 ps (limit 47.15)
static IR drop, VDD and VSS         2.40%, 2.19%          2.40%, 2.19%
mutants caught, all and control     29 of 30, 20 of 20    29 of 30, 20 of 20
=================================== ===================== =====================

::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 688 s
    PASS  clocks       16 of 16 items passed, 1543 s
        note: the deck ran on 130 of the die's 648 windows; --seed draws others
    N/A   record       34 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wigton_pre: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The ``lock`` check does not apply in the clone, because no locked copy of
the specification's limits lies beside it. ``--record`` changed two figures
of ``runs/signoff.csv``: hold slack and power.

The project's own checks::

    floorplan: PASS utilization 50.9% at floorplan
    layout: PASS all passed
    slvt: PASS SLVT 13.10% of cells, at most 25%
    bank-path: PASS far bank E4 to E7 worst slack 214.1 ps, at least 0
    sram-tap: PASS least SRAM clock lead 47.1 ps, 30 to 150
    xcheck: PASS 1107 core samples, 206 configuration samples, 8 replicas, 1 counts
    scan: PASS 28517 flip-flops in chains, 7 excluded, 1912 shifts, 2091 scan_out checks, 456272 flip-flop checks, 21 SRAMs compared
    hold-model: PASS internal hold 9.47 ps in the fast model's session, at least 0
    project-checks: 0 of 8 failed

Beside the sign-off run, in the clone: ``make picture``, ``make handoff
handoff-check handoff-compare handoff-compare-selftest`` and ``make
project-selftest-hold-model`` passed. The comparison's selftest failed the
scaled model by 28.6 ps, and the hold-model selftest failed the figure
against a floor of 10.47 ps, as each must.

Cost of the hold margin
-----------------------

================================ ================= =================
figure                           r15               r17
================================ ================= =================
hold buffers added               none              none
cells swapped for hold           none              192, all L to R
cell area, routed                20,554.2 um2      20,554.2 um2
utilization, routed              57.0%             57.0%
power, TT, workload              158.131 mW        158.128 mW
leakage, TT                      3.0305 mW         3.0300 mW
================================ ================= =================
