=============================================
r19: release 1.2, SRAM clock tap, flow to GDS
=============================================

Run r19 takes release 1.2's RTL and constraints (run r18) from r18's
placement through the clock tree stage with a new SRAM clock tap, then
global and detailed routing, the ECO stage, the final stage, the hand-off
views and the full sign-off run beside the project's own checks, all by one
``make signoff JOBS=8`` in the working tree at 12 threads. Synthesis,
floorplan and placement were kept from r18, since their inputs had not
changed (the flow's stage keys).

SRAM clock tap
--------------

r18's tap hung each SRAM's tap buffer at the SRAM pin on a wire straight
from a tree buffer. The wire, up to 245 um, loaded that tree buffer and
moved its arrival, and with it the arrivals that other taps had been
measured on, so the passes chased each other. The tap was tried on the
clock tree stage's database before the tap (a scratch session that reads
``4_1_cts.odb``, runs the stage's steps up to the tap, and then only the
tap and legalization):

==================================================== ============= ==============================
tap                                                  passes        leads after legalization (ps)
==================================================== ============= ==============================
r18's loop (f189049)                                 12, unsettled three outside: -1.7, 23.2, 25.6
tap buffer beside the tree buffer, long wire to pin  8             nine outside, -23.3 to 27.9
tap at the pin, fed through a buffer beside the tree 3             two outside, 16.2 and 18.9; the rest 34.9 to 64.4
and feeds from trunk buffers up to 220 um            4             35.0 to 77.7
and a repeater halfway past 120 um, root allowed     3             54.6 to 77.7
==================================================== ============= ==============================

The second row showed why the delays were far above the model: an SRAM's
clock pin is 25 fF, and at the end of 108 um of wire it gave 82 ps and a
206 ps slew. The committed tap (b2385a4, ``flow/sram_clock_tap.tcl``) puts
the tap buffer at the pin and feeds it from a tree buffer directly within
30 um, through a second buffer placed beside the tree buffer beyond that,
and through a repeater halfway as well past 120 um. A tree buffer then
takes one input pin more and no wire. The delay is modelled from M5's
resistance and capacitance and the buffers' delays, and each SRAM's
measured delay corrects the model for its later choices. The mean register
arrival moved 3.5 ps with all taps set (222.5 to 226.0 ps, fast corner).

Flow
----

=================== ============ ===========================================
stage               time         result
=================== ============ ===========================================
synthesis           kept (r18)   120,893 cells
floorplan           kept (r18)   54.7% utilization
placement           kept (r18)
clock tree, tap     6.5 + 35 min SRAM leads 54.6 to 77.7 ps (estimate); before repair setup -157.9 ps, TNS -115,882 ps, hold -60.8 ps; after repair setup -10.0 ps (``scan_out[4]``), hold +5.8 ps; 85 buffers, 780 cells resized, 15,265 hold buffers (+6.1% area)
global route        22 min       no overflow, 28.4% of the resources; after repair setup +20.2 ps and hold +15.0 ps on its estimates (margins 20 and 15 ps); 47 buffers, 601 hold buffers
detailed route      2 h 18 min   0 violations after the last pass (40,432 after the first), 48.3 GB peak with jemalloc
ECO                 15 min       25 nets renamed; 0 setup swaps (setup +11.26 ps at SS); 17 hold swaps, hold +17.20 (SS), +17.43 (TT), +10.02 ps (FF) on its extraction
final               20 min       23,220 um2 of cells besides the macros, 31,565 timing repair buffers (3,037 um2)
sign-off run        1 h 29 min   SIGNOFF FAIL: 27 passed, failed rebuilt and crossings; project checks 8 of 9 passed, rates failed as listed
=================== ============ ===========================================

Detailed routing peaked at 48.3 GB of the machine's 48 GB (r17: 44.9 GB):
the next run of this size may be stopped by the kernel, and needs fewer
threads or less in the router's first pass.

Before repair, the worst setup paths of the tree stage end on the clock
gate enables of the expanders' order records and node entries (-157.9 ps
at ``g_expander[3]...g_record[3]...u_icg/ENA``). The gate's clock pin is
reached earlier than the registers behind it, so its enable has less time;
the two-item place stage made these enables deeper.

The tree stage's hold repair met 22,504 endpoints under its 15 ps margin,
all scan inputs. The register tree (``clkbuf_regs_0_clk`` and below, after
four delay buffers at the root) reaches ungated registers at about 253 to
267 ps (fast corner), while registers behind clock gates on the other
branch are reached at 189 to 229 ps, so a scan hop from a gated register
into an ungated one meets up to 60 ps of skew. Release 1.1's tree stage
left such hops at -101 to -103 ps after its repair (runs r12 and r14), and
global route repaired them. Here the tree stage repaired them with 15,265
hold buffers, which is the largest cost of this layout; balancing the gated
branches against the register tree was not tried.

Net names in the ECO stage's extraction
---------------------------------------

The first pass of the ECO stage read hold at SS below zero on 422
endpoints, all E4 read-data registers of seven banks, down to -55.94 ps
(bank 7), and the clock swap step stopped on it. The log held 1,000 and
more STA-1652 warnings: the SPEF reader had dropped the inner nodes of 25
nets, the SRAM clock feeds that the tap names after their buffers
(``sram_clk_feed_N``, ``sram_clk_rep_N``). A SPEF names a net's inner nodes
``net:index`` and an instance's pins ``instance:pin``, so nodes of a net
that has an instance's name are read as pins of that instance, and are not
found. Those SRAMs' clocks then lost their wire delay, and their leads grew.

A new first step of the ECO stage (``flow/eco_names.tcl``) renames each net
that has an instance's name (``_net`` appended) before the extraction;
renaming changes no wire. With it, no STA-1652 warning is left and the same
routed database reads hold at +17.20 ps (SS), +15.54 ps (TT) and +5.44 ps
(FF) before the hold step. The clock swap step's stop now compares hold with
its figure before the swaps, so a database that comes in under zero reaches
the hold step; that comparison has not been seen to fail on a bad input.

The tap's net names are left as they are in this release, since changing
them changes the clock tree stage's key and every later stage.

scan_en in shift
----------------

``make scan-en-timing`` reads the final database with its extracted
parasitics and ``constraints/shift.sdc``, one corner a session, and reports
the paths that start at ``scan_en``: setup +5,793.9 ps at SS and hold
+129.8 ps at FF, over 29,871 endpoints each. Run on the same database with
``constraints/func.sdc``, which holds ``scan_en`` at 0, it stopped with "no
min path from scan_en", as it must.

Sign-off
--------

``make signoff JOBS=8`` ran the flow from the ECO stage on, built the
stamped hand-off views, and ran the full sign-off run beside the project's
own checks. Its summary::

    PASS  slack        48 of 48 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed (130 of the die's 648 windows)
    PASS  lvs, electrical, ir, power, clocks, gatesim, equiv, mutants, coverage, bench, goals
    FAIL  rebuilt      1 of 3 items passed
            fail handoff/views/wigton_pre_slow.lib: 1 entries differ from build/handoff/views/wigton_pre_slow.lib
            fail handoff/views/wigton_pre_fast.lib: 1 entries differ from build/handoff/views/wigton_pre_fast.lib
    FAIL  crossings    5 of 8 items passed
            fail unlisted/func: u_reg_core.u_req_sync.q (clk) to u_reg_cfg.u_request_sync.stage1 (cfg_clk)
            fail unlisted/shift: the same
            fail synchroniser/u_reg_cfg.cfg_req: u_reg_core.u_req_sync.stage2: matches no crossing
    SIGNOFF FAIL wigton_pre (not signed off): 27 passed; failed: crossings, rebuilt

``rebuilt`` held the committed Liberty views, still release 1.1's, to the
ones built from r19's database; the LEF was equal. ``make handoff-views``
then replaced the committed views with r19's. The crossing list named the
core's echo of the register request by the synchronizer's second stage,
which synthesis names after the module's output (``u_req_sync.q``); the
entry now names it so. On r19's database, ``signoff run --only crossings``
then passed 8 of 8 items and ``signoff run --only rebuilt`` 3 of 3, each in
a folder of its own. The full run from a clean checkout, which would show
both beside every other check, has not been made. ``--record`` wrote r19's
figures into ``runs/signoff.csv``.

Figures (the sign-off command's, on the routed database with extracted
parasitics): setup +11.3 ps at SS in func (r17: +21.6), hold +17.2 ps (SS),
+15.1 ps (TT) and +7.9 ps (FF), at least 6 ps as the hold margin asks;
shift setup +568.0 ps at SS; cell area 22,965 um2 and 61.0% of the core
(r17: 57.0%); IR drop 2.41% on VDD and 2.20% on VSS; power 160.8 mW at TT;
clock-pin slew 38.1 ps at TT; port register skew 33.8 ps (SS), 21.5 ps
(TT), 15.1 ps (FF); coverage 99.7% of lines and 99.6% of branches; mutants
96.7% and 95% (control), with the two survivors proved equivalent by
``make formal`` and ``make formal-reg-cfg``.

The project's checks::

    floorplan: PASS utilization 54.7% at floorplan
    layout: PASS all passed
    slvt: PASS SLVT 10.18% of cells, at most 25%
    bank-path: PASS far bank E4 to E7 worst slack 276.9 ps, at least 0
    sram-tap: PASS least SRAM clock lead 52.0 ps, 30 to 150
    xcheck: PASS 1107 core samples, 206 configuration samples, 8 replicas, 1 counts
    scan: PASS 29453 flip-flops in chains, 9 excluded, 1974 shifts, 2147 scan_out checks, 471248 flip-flop checks, 21 SRAMs compared
    hold-model: PASS internal hold 10.48 ps in the fast model's session, at least 0
    rates: FAIL 8 of 9 runs failed (3.994 to 3.999 even, 0.989 to 1.000 busiest lane, 0.8393 mixed)
    project-checks: 1 of 9 failed

Not run on r19's database: ``make handoff-check``, ``make handoff-compare``
and its selftest, so the integration note's latency table is still r17's.
Not done: the clean checkout's ``make signoff`` of release 1.2, about four
hours with this layout's two hours of detailed routing.
