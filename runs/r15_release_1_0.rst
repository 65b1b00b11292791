=======================
r15: release 1.0
=======================

Release 1.0 is commit 19bcdb9. It was cloned into an empty folder and
built by one ``make signoff JOBS=8`` with no ``build/`` folder, so every
stage ran from the checkout: the flow at 12 threads to GDS, the stamped
hand-off views, and then the full sign-off run beside the project's own
checks. It ended in SIGNOFF PASS, and all seven project checks passed.
The only change from r14's commits is a new case in ``test=urgent``, which
is no input of the flow.

Flow
----

Every stage's metrics file (floorplan, placement, clock tree, global and
detailed route) equals r14's, and the ECO stage's log differs from r14's
only in its folder names, so r15 rebuilt r14's database. The layout
picture and the floorplan picture drawn from it are byte for byte r14's.

=================== ============ ===========================================
stage               time         result
=================== ============ ===========================================
synthesis           3 min        98,809 cells
floorplan           3 min        50.9% utilization
placement           23 min
clock tree, tap     24 min
global route        26 min       no overflow
detailed route      1 h 51 min   0 violations, 44.9 GB peak
ECO                 5 min        hold +1.44 ps, as in r14
final               9 min
sign-off run        44 min       SIGNOFF PASS
=================== ============ ===========================================

::

    [INFO DRT-0199]   Number of violations = 34396.
    [INFO DRT-0199]   Number of violations = 3643.
    [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

Every figure of the sign-off run equals r14's, apart from the mutants.
The bench's new case holds two urgent walkers to taking turns on lanes 0
and 3, and it caught both of r14's survivors in the urgent arbiter.

=================================== ===================== =====================
item                                r14                   r15
=================================== ===================== =====================
setup, func, SS                     +21.6 ps              +21.6 ps
hold, worst mode and corner         +1.4 ps (TT)          +1.4 ps (TT)
setup, shift, SS                    +513 ps               +513 ps
clock-pin slew, TT                  38.2 ps               38.2 ps
port register skew, SS / TT / FF    45.0 / 34.6 / 29.1    45.0 / 34.6 / 29.1 (limit 47.15)
static IR drop, VDD and VSS         2.40%, 2.19%          2.40%, 2.19%
power (TT, workload)                158.1 mW              158.1 mW
mutants caught, all and control     28 of 30, 19 of 20    29 of 30, 20 of 20
=================================== ===================== =====================

::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 1732 s
       96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
       100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    SIGNOFF PASS wigton_pre: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The ``lock`` check does not apply in the clone, because no locked copy of
the specification's limits lies beside it. On the same commit in the
working checkout, ``signoff run --only lock,design,bench`` passed ``lock``
(2 of 2). ``--record`` wrote ``runs/signoff.csv`` in the clone with the same
contents as r14's.

The project's own checks::

    floorplan: PASS utilization 50.9% at floorplan
    layout: PASS all passed
    slvt: PASS SLVT 13.10% of cells, at most 25%
    bank-path: PASS far bank E4 to E7 worst slack 214.1 ps, at least 0
    sram-tap: PASS least SRAM clock lead 47.1 ps, 30 to 150
    xcheck: PASS 1107 core samples, 206 configuration samples, 8 replicas, 1 counts
    scan: PASS 28517 flip-flops in chains, 7 excluded, 1912 shifts, 2091 scan_out checks, 456272 flip-flop checks, 21 SRAMs compared

Beside the sign-off run, on the same database, ``make handoff
handoff-check handoff-compare handoff-compare-selftest`` passed::

    handoff-check: every view in build/handoff passed
    handoff-compare: every port figure within 1.0 ps of the models
    slow   slot      slot0_data[124]  late   clk        571.956   600.554  +28.598   264.074  FAIL
    handoff-compare-selftest: the scaled model failed as expected

Not changed by this run: hold stays at +1.4 ps, the E2 and E5 stations
are still not held in the central band (review row S11), and the DRC deck
ran on 130 of the 648 windows.
