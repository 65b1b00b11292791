=============================================
r12b: clock-cell swaps in the ECO stage
=============================================

The ECO stage was given a step that swaps clock cells to SLVT: the clock
gate and two buffers ahead of r12's late port register, and the driver of
the leaf net whose ten sinks were over the clock slew limit. It ran on a
copy of r12's routed database, outside ``make`` (the ECO and final stages
by hand, then ``signoff run --only`` every check but ``rebuilt``, since the
committed views are r12's). It was stopped after the first checks, which
had already failed:

::

    FAIL  lvs          6 of 7 items passed
        fail opens: 8 of 126629 nets open: net21343 (place21345/Y on M1 at 43.291 232.506 um does not reach place21344/A), ...
    FAIL  parasitics   0 of 3 items passed
        fail SS: 8 of 126627 loaded nets have no or partial parasitics (unrouted or open?): clknet_0_g_expander\[3\]...
    FAIL  slack        40 of 42 items passed
        fail hold/func/FF: -0.008022 ns (at least 0), g_expander[2].u_expander.u_place.q[9]$_SDFF_PN0_/QN to g_expander[2].u_expander.u_count.g_entry[1].u_entry.q[9]$_DFF_P_/D

The R, L and SL masters of the swapped cells have the same pin shapes
(compared in the database), so the swaps did not open the nets. The
incremental global route that the stage opens around its swaps, because
``swapMaster`` stops on signal 11 without it, marks the nets of a swapped
cell dirty and drops their detailed wires at its end: the 8 open nets are
exactly the nets of the 4 swapped cells. Runs r10, r10b and r12 swapped
nothing in the ECO stage, so they were not hit. The hold miss comes from the
earlier clock of the swapped leaf driver.

The clock step was taken out again. The ECO stage now stops with an error
when a swapped cell has a net without wires; on r12's database with the
clock step added it stops on the same 8 nets, and without it it passes with
no swap. A working ECO stage has to apply its swaps in a session without
the router, which has not been written.
