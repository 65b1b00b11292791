=========================================================
r18: release 1.2 changes, trial synthesis to global route
=========================================================

Run r18 takes the release 1.2 RTL (the register port's request in a
configuration reset, the context a new packet takes and the two-item place
stage), the shift constraints that time ``scan_en`` and the clock tree
stage's enable tree through the flow at 12 threads, from synthesis on. It
was judged at global route. Detailed routing, the ECO stage, the hand-off
views and the sign-off run were not reached in it.

Bench figures
-------------

The rate runs (project check ``rates``) are the testbench's own, run by the
sign-off command's bench outside the main bench. Before is release 1.1's RTL
with the same testbench (the check's selftest).

================================================ ================ ==============
run                                              release 1.1      r18 RTL
================================================ ================ ==============
even random workload, replicas per cycle, 1 to 4 3.990 to 3.997   3.994 to 3.999
uneven random workload, busiest lane, 1 to 4     0.979 to 0.994   0.989 to 1.000
one- to four-node lists, node per cycle          0.840            0.839
requests in a configuration reset (test=resets)  12 of 12 taken   none taken
core release sweep (test=resets), of 51          0 taken          0 taken
second four-node walk under a drain              drain busy 1     drain busy 0
================================================ ================ ==============

The main bench passes its 12 runs, coverage passes, and the mutant check
passes with two survivors, each proved equivalent (``make formal`` and
``make formal-reg-cfg``).

Sizes explored
--------------

Before the RTL was fixed, the expander and walker were run with other
sizes on the same testbench (seed 1 unless stated). The read rate of one- to
four-node lists needs both more order records and deeper node queues:

==================================== ============== ============ ===============
order records, node entries          mixed lists    even lanes   synthesis
==================================== ============== ============ ===============
13, 4 (kept)                         0.839          3.994        120,893 cells
21, 6                                0.998          3.999        153,835 cells, 63% at floorplan
21, 8                                0.998          3.994        not run
25, 6                                0.9999         3.998        not run
29, 6                                0.9999         3.993        not run
29, 5                                0.991          3.994        not run
==================================== ============== ============ ===============

The project's floorplan check holds the starting utilization to 45 to 55%,
and the kept RTL gives 54.7%. Twenty-one records and six entries gave 63%,
so the read rate stays a listed miss. A place stage of three and four items
gave 3.997 and 4.000 on the even workload at seed 1, against 3.999 for two
on that table. Its cost was not synthesized.

Flow
----

Synthesis gave 120,893 cells (98,830 for release 1.1's RTL) and the
floorplan 54.7%. Three tries stopped or were stopped before global route:

* The scan stitch stopped at global placement on ``u_reg_cfg.cfg_req``,
  whose asynchronous clear maps to a flip-flop without a scan twin. It is
  now listed with the reset synchronizer stages.
* The clock tree stage stopped with bank 7's SRAM at a lead of 29.5 ps
  against the 30 ps floor. A tap restored to its best measured buffer had
  been measured beside other taps.
* A settle step for such taps, and the restore step itself, put SRAM taps
  on the register tree's root and the level below it. The mean register
  arrival rose by 45 ps, the leads rose to 80 to 110 ps, and the tree
  stage's repair started from -157 ps (-172 ps in the try before, with
  eleven taps on the trunk). Taps now start at the third level of the tree,
  and the settle step acts only near the window's edges, on leaf buffers.
* With those two changes the tap passes still did not settle (8 to 13 taps
  moved in each of the 12 passes), and three SRAMs ended outside the window
  after legalization, at -1.7, 23.2 and 25.6 ps.

The tap loop compares each lead against the mean register arrival read
before any tap was set, and a tap moves the arrivals of the buffers that
other taps were measured on, so the passes chase each other. On release
1.1's RTL the same loop ended inside the window (run r17). The next try
must read the mean and the candidates' arrivals again in every pass and
move one tap at a time where taps share a branch. Until the clock tree
stage passes, ``make signoff`` stops there.

::

    cts_tap: 1 SRAM clock pins outside the 30 to 150 ps window
    g_bank\[7\].u_bank.u_sram.u_macro        arrival  201.8 lead   29.5 OUTSIDE
    restored g_bank\[6\].u_bank.u_sram.u_macro: tap clkbuf_0_clk, measured lead 59.7
    before repair:
    worst slack max -157.41
    tns max -117982.12
    tap pass 11: 11 taps set
    settled g_bank\[3\].u_bank.u_sram.u_macro: clknet_leaf_25_clk, measured lead 23.6
    Error: cts_tap.tcl, 42 cts_tap: 3 SRAM clock pins outside the 30 to 150 ps window

The placement's worst paths (ideal clocks) are the ingress arrival queue's,
as in earlier runs, at -39.3 ps.
