====================================================
r9: the committed flow to GDS, and the sign-off run
====================================================

The build folder of r7 (synthesis to the clock tree with the committed
settings) was carried on through routing and the final stage, and the full
sign-off run was recorded from it (``runs/signoff.csv``). This is the
design at the commit before the RTL change below, so its RTL is the one
that ``rtl/`` held until then.

Routing
-------

Global routing had been run by the route stage before its detailed routing
was stopped in r7. Detailed routing was started again from that database,
with the commands of the stage (``do-5_2_route`` onwards, jemalloc, eight
threads), and the stage's stamp was then written with ``FLOW_ORFS=true``.
The final stage (metal fill, final report, GDS) ran through ``make final``.

============================ ===============================================
step                         result
============================ ===============================================
global route                 no overflow, 21.7% of the resources, M3 35.9%
detailed route               0 violations after 8 passes, 3 h 40 min, 42 GB
wire                         913,138 um, 1,227,079 vias
antennas                     0
cell area                    34,430 um2, 56% of the core
============================ ===============================================

::

    [INFO DRT-0199]   Number of violations = 39753.    (pass 0)
    [INFO DRT-0199]   Number of violations = 4600.     (pass 1)
    [INFO DRT-0199]   Number of violations = 0.        (pass 7)

The project's own checks
------------------------

``make project-checks`` on the final database::

    floorplan: PASS utilization 50.2% at floorplan
    layout: PASS all passed
    slvt: PASS SLVT 10.71% of cells, at most 25%
    bank-path: PASS far bank E4 to E7 worst slack 218.7 ps, at least 0
    sram-tap: FAIL least SRAM clock lead 24.8 ps, 30 to 150
    xcheck: PASS 1107 core samples, 206 configuration samples, 8 replicas, 1 counts
    scan: PASS 27929 flip-flops in chains, 7 excluded, 1873 shifts, 2055 scan_out checks, 446864 flip-flop checks, 21 SRAMs compared

The SRAM clock lead was 44 to 73 ps after the tree, on estimated wires. On
the routed clock nets bank 11 leads by 24.8 ps, under the 30 ps that its
input hold needs. The other twenty SRAMs lie between 40.3 and 76.4 ps.

Sign-off
--------

``signoff run signoff/wigton_pre.toml -j 4 --record`` took about 70 minutes and
ended in SIGNOFF FAIL, with 21 checks passed, 7 failed and 6 not
applicable. The project's own checks ran beside it, so the two halves of
``make signoff`` ran side by side rather than one after the other.

=============== ======================================================= ==============================================
check           figure                                                  cause
=============== ======================================================= ==============================================
slack           setup func SS -13.2 ps, 8 endpoints, -51.4 ps in all    clock gate enables in the expanders
slack           hold -5.4 ps SS, -2.9 ps FF, 1 endpoint                 ``scan_in[0]`` with no port buffer
slack           setup shift -2.54 ns, output -2.19 ns                   chain 5 on ``cfg_clk``, budgeted on ``clk``
electrical      3 scan inputs with no port buffer                       the scan stitch joins the port to the flip-flop
clocks          port skew 48.98 ps against 47.15 ps, 1 register         ``g_expander[2].u_expander.u_place``
ir              VDD 3.27% (22.9 mV) at the session table                single-track M7 straps
drc             V7.M7.EN.1 twice, at y = 350.54 um                      north end of two M7 straps
gatesim         workload 3.989 (synthesized, seed 2), 3.992 (final)     the RTL's lane arbitration (below)
crossings       chain 5's scan output had no entry                      listed after the run, then passed
=============== ======================================================= ==============================================

The shift misses come from the constraints, not from the layout. Both SDCs
give every scan port its budget on ``clk``, but the stitch put the
``cfg_clk`` flip-flops on chain 5, so its input and output paths cross
between the clocks and fall under the 943 ps bound::

    Startpoint: scan_in[5] (input port clocked by clk)
    Endpoint: u_reg_cfg.cfg_addr[8]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by cfg_clk)
                              3.0000    3.4356 ^ input external delay
                              0.9430    0.9430   max_delay
                                       -2.5362   slack (VIOLATED)

Routing, LVS, power (158.5 mW), equivalence, the RTL match, structure, the
bench, coverage, mutants (with four survivors) and the goals passed. The
electrical slew items passed, where r8 had 465 SE pins over.

The ECO script ran on a copy of this database. It split one scan enable net
and two clock leaves and changed 64 cells, but its detailed routing was
still in its first pass after an hour and was stopped before landing, so its
effect on the figures above is not known.

The workload bubble
-------------------

All four lanes are idle for four cycles when the head of the arrival queue
belongs to a walker whose walk queue is full. Ingress then waits for that
walker, the other walkers run dry, and the lanes' round-robin arbitration
gives the blocked walker only its equal share. 36 of 200 seeds of the
workload test fail at 3.981 to 3.997 replicas per cycle on this RTL. The
commit after this run serves a walker with a full walk queue first on each
lane (four flip-flops), and all 200 seeds then give 4.000 on the RTL. That
change is not in this database.
