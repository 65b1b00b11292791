==============================================
r16: where the hold margin goes, and a hold ECO
==============================================

Run r15 (release 1.0) signed off with a worst hold slack of +2.40, +1.42 and
+2.00 ps at SS, TT and FF, in both modes. Flat timing of a top level has
read hold inside a block 4 to 6 ps worse than the block alone, so release
1.1 keeps at least +6 ps in the block. This run traced the loss on r15's
databases and judged two ECOs on its routed database. The flow was not run
from the start here (run r17 does that).

Where the margin goes
---------------------

``scripts/hold_paths.tcl`` read the 300 worst hold endpoints of each corner
of r15's final database (SS, TT and FF, func mode, sign-off constraints, the
flow's SPEF), and then the same endpoints on the global route of the route
stage's database (``5_1_grt.odb``, routed again globally in the session, the
flow's layer adjustments, ``estimate_parasitics -global_routing``) and on
the routed database before the ECO stage, on the ECO stage's extraction.
The final figures equal sign-off's. The worst path at TT::

    clkbuf_leaf_21_clk/Y (BUFx12_ASAP7_75t_SL)                     282.14
    delaybuf_32_clk/Y (BUFx12_ASAP7_75t_SL)                        303.62
    delaybuf_33_clk/Y (BUFx12_ASAP7_75t_SL)                        323.81
    g_expander[0]...g_entry[3].u_entry.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_SL)
    g_expander[0]...g_entry[3].u_entry.q[50]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    g_walker[0].u_walker.flight_ctx[10]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    ...
    clkbuf_leaf_29_clk_regs/Y (BUFx12_ASAP7_75t_L)
    g_walker[0].u_walker.flight_ctx[10]$_DFF_P_/CLK

Every one of the worst paths is a
scan hop: the launching flip-flop's QN drives the next flip-flop's SI
directly, and its data delay is the clock-to-output alone (0.1 ps of wire).

============ ========================= ================ ==================
corner       50 worst, median slack    launch clock     capture clock
             (GRT, routed, final, ps)  GRT to routed    GRT to routed
============ ========================= ================ ==================
SS           36.8, 16.8, 15.8          -53.6 ps         -31.9 ps
TT           27.2, 9.5, 9.1            -39.9 ps         -21.2 ps
FF           20.9, 5.3, 5.1            -32.2 ps         -16.3 ps
============ ========================= ================ ==================

======================================== ====================== ====================
endpoint (SI pin)                        slack at TT (ps)       launch at TT (ps)
                                         GRT, routed, final     GRT, routed, final
======================================== ====================== ====================
``g_walker[0].u_walker.flight_ctx[10]``  40.30, 17.74, 1.42     388.3, 345.4, 329.1
``g_walker[0].u_walker.flight_ctx[1]``   41.54, 19.18, 2.86     389.5, 347.1, 330.7
``g_expander[0]...g_entry[0].q[103]``    24.16, 13.33, 4.43     377.8, 336.9, 328.0
``g_expander[0].place_remaining[15]``    23.39, 4.88, 4.88      356.2, 315.3, 315.3
======================================== ====================== ====================

Two changes take the margin:

- Routing the clock. On extracted parasitics both clocks arrive earlier than
  the global route's estimate, and the launching branch gains more than the
  capturing one: the gated branches of the expanders and the ingress queue
  have more wire and more levels than the ``clk_regs`` branch of the walkers
  that they hop into. The median of the 50 worst endpoints loses 16 to 20 ps
  between global route and the routed database. The data wires take nothing.
- The ECO stage's clock swaps (``flow/eco_clock.tcl``) for the late port
  register of expander 0, context 5, entry 3. Its clock path became SLVT up
  past its clock gate, which made the launch 9 to 29 ps earlier on the hops
  that leave that branch and took the three worst endpoints from +17.7 to
  +1.4 ps at TT. That step guards hold only against 0 ps, and the flow reads
  only the slow and fast corners, while the worst figure is at TT.

The scan stitch's hop lengths take nothing. The global route's estimate
reads hold 16 to 20 ps better than the extracted routed database on these
paths, so a repair margin of 15 ps there cannot keep margin after routing.
Raising it re-routes the whole block, and so was not done in release 1.1.

Hold buffers, first attempt
---------------------------

The first version of ``flow/eco_hold.tcl`` put a BUFx2 (RVT) at each
endpoint under 10 ps at any of the three corners, next to its pin, and
routed the touched nets again incrementally::

    eco_hold: round 1, 288 endpoints under 10 ps, 288 buffers
    eco_hold: after 291 buffers, before placement: slow ... hold +13.28 typical ... hold +10.69 fast ... hold +10.01
    eco_hold: 291 buffers placed, farthest 2.1 um from its load
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 50% with 1122 violations.
        elapsed time = 00:13:46, memory = 46195.54 (MB).

The detailed router went over the whole die again, as in the route stage's
first pass (43.6 GB there), and was stopped halfway through, at 46 GB of
the machine's 48. Those ports were read on the flow's copy of the
constraints, which also put 45 ingress inputs under the margin (below).

Threshold-voltage swaps
-----------------------

``flow/eco_hold.tcl`` now swaps, for each endpoint under 10 ps, one cell of
its worst hold path to a slower flavour of the same footprint (SL to L, L
to R), the cell with the most setup slack at its output, and only where
every path through that output keeps 40 ps of setup. On a scan hop that is
the launching flip-flop: an R SDFHx1 has 6, 10 and 18 ps more clock-to-QN
than an L one at FF, TT and SS. An R flip-flop needs up to 2 ps more hold
at its own SI, so a flip-flop is taken only where its inputs keep the
margin and 3 ps more. No wire changes, so the extraction stays exact.

The session first read the flow's copy of the constraints (``5_route.sdc``).
Its port delays keep the reference register that the clock tree stage chose
on its estimates, and it read 45 ingress inputs (``ing*_desc`` to
``u_ingress.u_arrival.entry_desc``) at +4.6 to +9.9 ps at the fast corner,
where sign-off read +26.9 ps at the worst of them. The session now reads the
constraints themselves after the parasitics, as sign-off does, and its
figures before the swaps equal sign-off's at every corner::

    eco_hold: before: slow setup +21.55 hold +2.40 typical setup +165.79 hold +1.42 fast setup +221.69 hold +2.00
    eco_hold: round 1, 197 endpoints under 10 ps, 192 cells swapped
    eco_hold: round 2, 2 endpoints under 10 ps, 0 cells swapped
    eco_hold: left under the margin: g_expander[0].u_expander.g_record[4].u_record.q[89]$_DFF_P_/SI 9.43
    eco_hold: left under the margin: g_walker[0].u_walker.flight_ctx[10]$_DFF_P_/SI 9.56
    eco_hold: after 192 swaps: slow setup +21.55 hold +12.05 typical setup +165.79 hold +10.69 fast setup +221.69 hold +9.43

The two endpoints left had their launching flip-flop swapped already. The
session ran at 4 and at 12 threads and wrote the same database byte for
byte.

Scan hops
---------

The failing hops run between units that are neighbours in the placement,
on clock branches whose arrivals differ by up to 40 ps at SS. A lockup latch on
each such hop would add a latch and a clock load per hop and would only be
needed where the skew approaches the hold that a cell can give. The
stitch by location stays, and a slower launching flip-flop covers the
skew.

=========================== ===================== =====================
figure                      r15                   r16, after the ECO
=========================== ===================== =====================
hold SS, TT, FF (ps)        +2.40, +1.42, +2.00   +12.05, +10.69, +9.43
setup SS (ps)               +21.55                +21.55
cells swapped for hold      none                  192
hold buffers added          none                  none
=========================== ===================== =====================

The final stage and the hand-off views were then made from this database,
and ``signoff run --only timing,rebuilt,power,ir`` judged it::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 690 s
    PASS  clocks       16 of 16 items passed, 1816 s
    figures: power_mw=158.13 period_ns=0.943 setup_slack_ns=0.021552 hold_slack_ns=0.009435 ...
    SIGNOFF PARTIAL wigton_pre (not signed off): 11 passed; not run: lock, design, ...

Hold came out at +11.39, +10.69 and +9.44 ps at SS, TT and FF in both modes,
setup at +21.55 ps, port register skew at 45.0 ps, clock-pin slew at 38.2
ps and power at 158.13 mW (r15: 158.13 mW, leakage 3.0305 to 3.0300 mW).
The session that writes the fast model read internal hold at +9.47 ps.

The stage's check on the swapped cells' nets failed as it should on a copy
of the database with the wire of one swapped flip-flop's output destroyed
first::

    Error: eco_hold.tcl, 164 eco_hold: 1 faults
      net _027657_ of g_expander\[0\]...g_entry\[3\].u_entry.q\[50\]$_DFF_P_ has no wires

Not done here: the project checks and the other sign-off checks on this
database (run r17), and the global route's hold margin. The stage's stop
on setup was not seen to fail, since no swap on r15's database came within
40 ps of the worst setup path.
