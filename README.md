# Wigton-PRE

Wigton-PRE (`wigton_pre`) is the multicast and mirror replication engine of
one switch pipe. It takes packet descriptors on two ingress ports, walks each
packet's replication list in sixteen node banks, and sends one replica per
copy into four 128-bit recirculation slot lanes, with one copy count per
packet back to the buffer manager. It is one flat ASAP7 block with 21 SRAM
macros, clocked at 943 ps at the SS corner.

The block is signed off, and this is release 1.1, commit 9270649. Run r17
cloned that commit into an empty folder and ran one `make signoff`: the flow
to GDS, the hand-off views and the full sign-off run ended in SIGNOFF PASS,
with all 28 checks that apply passed and all eight project checks
passed. The `lock` check does not apply in a clone with no locked limits
beside it. The commits after 9270649 add only run records and documents.

Release 1.1 keeps at least 6 ps of hold slack inside the block, at every
corner and mode, for flat timing at the chip's top level. It is a physical
change only: the ECO stage swaps 192 cells of the shortest hold paths to a
slower threshold voltage, and the RTL, the constraints, the outline, the
pins and the routing are release 1.0's. Release 1.0 is commit 19bcdb9 (run
r15). It is rebuilt by cloning that commit into an empty folder and running
`make signoff` there.

Release 1.2 is in progress on this branch and is not signed off. Its RTL
clears a register request presented in a configuration reset, gives a new
packet an empty context first and lets the expander place the next item's
copies on a lane before the oldest item is done; `scan_en` is now timed in
shift, and the clock tree stage builds its tree. Run r19
(`runs/r19_release_1_2_layout.rst`) took it through the flow to GDS in the
working tree and ran `make signoff` on the result: every timing, physical
and electrical check of the sign-off command passed. Two checks failed. One
is `rebuilt`: the committed Liberty views were still release 1.1's, and
r19's are committed since. The other is `crossings`: one list entry named
the core's echo of the register request by a register name that synthesis
does not keep; it is corrected. Run alone on r19's database afterwards,
each of the two checks passed. The project check `rates` fails as listed (see Status).
Release 1.2 exists only once one `make signoff` from a clean checkout of
its commit has passed. Run r20 (`runs/r20_release_1_2.rst`) is that run for
commit 04c3258, and it had not ended when this was written: it takes about
seven and a half hours, and up to global route it repeated r19's netlist,
placement and guides. Until it ends, the README's figures are release 1.1's,
and r19's stand beside them. Starting utilization is 54.7% against the
requirements' 50% (release 1.1: 50.9%), listed in `signoff/pending`.
The ECO scripts of release 1.1 stay in the flow: on r19's routed database
the hold step still swapped 17 cells.

![routed layout](runs/layout.png)

The specification is `doc/plan.rst`, the port and register contract
`doc/interface.rst`, the review table `doc/design_review.rst` and the
protocol models `doc/models.rst`. Run records are in `runs/`.

## Targets and results

Figures are from run r17, release 1.1 (`runs/r17_release_1_1.rst`): the
sign-off command on the routed database with extracted parasitics, and the
project's own checks, both run by `make signoff` from a clean checkout of
commit 9270649. The r15 column gives release 1.0's figure where it
differs. The r19 column is release 1.2's layout, made in the working tree
(synthesis to placement kept from run r18) with `make signoff`, before its
views were committed: it is not a release figure until a clean checkout
repeats it. Paths through the SRAMs rest on their typical-only timing views,
so they are estimates.

| target | limit | measured (r17) | r15 | r19, release 1.2 in the working tree | source |
| --- | --- | --- | --- | --- | --- |
| sustained replicas per cycle | at least 4.0 | 4.0 on the RTL and on both netlists |  | 4.0 on the bench's balanced workload; random workloads missed (Status) | signoff `bench`, `gatesim` |
| farthest-bank node read | at most 7 cycles | 7 cycles |  | 7 cycles | signoff `goals` |
| walker read rate, one-node lists | `min(CONTEXTS/8, 1)` = 1 node per cycle | 1.000 at every walker, one group and four groups |  | 1.000; one- to four-node lists 0.839 and one group of four-node lists 0.960 (r20), missed (Status) | bench `test=latency` |
| urgent lane priority | a waiting walker served within the bound | 118, 156 and 19 cycles against 200, 200 and 100 |  | passes (bench) | bench `test=urgent` |
| core clock, setup slack, func, SS | 0 or more at 943 ps | +21.6 ps |  | +11.3 ps | signoff `slack` |
| hold slack, func and shift | 0 or more | +9.4 ps (FF), +10.7 ps (TT), +11.4 ps (SS) | +2.0, +1.4, +2.4 ps | +7.9 ps (FF), +15.1 ps (TT), +17.2 ps (SS) | signoff `slack` |
| hold margin in the block | at least 6 ps at every corner and mode, for flat top-level timing | +9.4 ps | +1.4 ps | +7.9 ps | signoff `slack` |
| internal hold, fast model's session | 0 or more | +9.47 ps | +2.03 ps | +10.48 ps | `make project-checks` (hold-model) |
| cost of the hold margin | reported | 192 cells swapped to a slower threshold voltage, no buffers, cell area and utilization unchanged | | 15,265 hold buffers in the clock tree stage and 601 at global route, 17 cells swapped in the ECO stage (runs/r19) | `flow/eco_hold.tcl`, the flow's repair |
| scan shift, setup | 0 or more at 10 ns | +513 ps (SS) |  | +568.0 ps (SS); `scan_en` +5,793.9 ps (SS), hold +129.8 ps (FF) | signoff `slack` |
| farthest-bank return path slack (E4 to E7) | 0 or more | +214.1 ps |  | +276.9 ps | `make project-checks` (bank-path) |
| synthesized cells | about 97,000 planned, at most 194,000 | 98,809 |  | 120,893 (121,639 as sign-off counts them) | signoff `size` |
| outline | 179.28 x 354.24 um die (63,508 um2) | as required |  | as required | signoff `goals`, `make project-checks` (layout) |
| starting utilization | 50% | 50.9% at floorplan, 57.0% routed |  | 54.7% at floorplan, 61.0% routed | `make project-checks` (floorplan), signoff `placement` |
| SLVT share | at most 25% | 13.10% |  | 10.18% | `make project-checks` (slvt) |
| pins and layers | M6 west and east, M5 north and south, signals M1 to M7 | as required |  | as required | `make project-checks` (layout) |
| reserved M7 tracks | one in three free | kept |  | kept | `make project-checks` (layout) |
| static IR drop | at most 3% per rail | VDD 2.40%, VSS 2.19% |  | VDD 2.41%, VSS 2.20% | signoff `ir` |
| power, TT, workload | reported | 158.1 mW |  | 160.8 mW | signoff `power` |
| SRAM clock lead, fast corner | 30 to 150 ps | 47.1 ps at the least |  | 52.0 ps at the least | `make project-checks` (sram-tap) |
| clock-pin slew, TT | at most 60 ps | 38.2 ps |  | 38.1 ps | signoff `clocks` |
| port register skew | at most 5% of the period (47.15 ps) | 45.0 ps (SS), 34.6 ps (TT), 29.1 ps (FF) |  | 33.8 ps (SS), 21.5 ps (TT), 15.1 ps (FF) | signoff `clocks` |
| routing, DRC, LVS | clean | clean |  | clean | signoff `routing`, `drc`, `lvs` |
| data slew, capacitance, fanout | the Liberty limits | within |  | within | signoff `electrical` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.7% and 99.5%; 96.7% and 100%, with one survivor proved equivalent |  | 99.7% and 99.6%; 96.7% and 95%, with two survivors proved equivalent | signoff `coverage`, `mutants`; `make formal` |
| hand-off views | built from the final database, committed ones equal | `make handoff handoff-check handoff-compare` pass on r17's database; the committed LEF and Liberty equal the rebuilt ones |  | built from r19's database and committed; sign-off's `rebuilt` failed in r19 against release 1.1's views, which were then replaced | `make handoff-*`, signoff `rebuilt` |

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, and OpenROAD-flow-scripts with OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus Verilog and KLayout, with the ASAP7 kit from
`$FLOW_HOME/platforms/asap7`. Detailed routing needs jemalloc (Debian
package `libjemalloc2`) to stay within 48 GB, and `make model` needs the
Debian package `rumur`.

## Use

| command | what it does |
| --- | --- |
| `make ci` | the landing check: bench, coverage, mutants, flow through global placement, early sign-off and the floorplan check |
| `make bench` | the bench on the RTL through `signoff` |
| `make synth floorplan place cts route eco final` | the flow, stage by stage, under `build/wigton_pre`; a stage reruns only when its inputs' contents change |
| `make check-floorplan` | the floorplan targets on the placed database |
| `make project-checks` | the project's own checks on the final layout: utilization, layout, SLVT share, far-bank return path, SRAM clock lead, four-state reset simulation, scan shift simulation, internal hold in the fast model's session, and the rate runs of the testbench (random workloads at seeds 1 to 4 and mixed list lengths, outside the main bench) |
| `make project-checks-selftest` | each of those checks on a broken input, where it must fail |
| `make handoff handoff-check` | the hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC) under `build/handoff`, and their check |
| `make handoff-compare handoff-compare-selftest` | the worst port of each interface in flat timing against the Liberty models, one corner a session, and the comparison on a model with one output scaled, where it must fail |
| `make handoff-views` | the abstract LEF and both Liberty models, stamped, into `handoff/views` for committing; `make signoff` builds the stamped copies and sign-off holds the committed ones to them |
| `make picture` | the layout picture `runs/layout.png` from the final database |
| `make model` | the protocol models (outside CI) |
| `make formal-reg-cfg formal-reg-cfg-selftest` | the proof that the register port's surviving mutant is equivalent under the interface's host rule, and its check on a mutant that is not (outside CI; needs SymbiYosys and Yices) |
| `make formal formal-selftest` | the equivalence proof of the surviving walker mutant, and its check on a mutant that is not equivalent (outside CI; needs SymbiYosys and Yices) |
| `make signoff` | the flow to GDS and the stamped hand-off views, then the project's own checks beside the full sign-off run, recorded in `runs/signoff.csv` |

The test command is `make ci`, which `.ci/run` calls. `build/` is a scratch
folder and may be a link to a cache.

## Flow

`make final` runs OpenROAD-flow-scripts stage by stage with the project's
settings and hooks (`flow/config.mk` and one settings file a stage):

| stage | project files | what they add |
| --- | --- | --- |
| synthesis | `flow/synth.mk` | flat netlist, no stock adder map, LVT first with RVT and SLVT, no flip-flop without a scan twin; the clock gates (ICGx1) are instanced in the RTL |
| floorplan | `flow/floorplan.mk`, `floorplan.tcl`, `macros.tcl`, `pins.tcl`, `pin_order.txt`, `m7_reserve.tcl`, `tapcell.tcl`, `pdn.tcl`, `post_pdn.tcl`, `pdn_ends.tcl`, `pdn_check.tcl`, `scan_swap.tcl` | the outline, the 21 macros by name, the pins in order, the reserved M7 tracks, the grid up to M9, scan flip-flops |
| placement | `flow/place.mk`, `scan_stitch.tcl` | 16 scan chains stitched by location, 20% slew and capacitance margins, a fanout limit of 24 |
| clock tree | `flow/cts.mk`, `pre_cts.tcl`, `cts_tap.tcl`, `clock_fix.tcl`, `sram_clock_tap.tcl` | the register tree with the SRAMs parked; slow leaf nets split and late port registers' clock paths sped up; the SRAMs tapped 30 to 150 ps ahead of the registers; repair at both corners with the sign-off SDC read again |
| route | `flow/route.mk`, `pre_grt.tcl` | layer adjustments off M2 and M3, repair at global route, detailed route |
| ECO | `flow/eco_extract.tcl`, `eco.tcl`, `eco_clock.tcl`, `eco_hold.tcl`, `eco_corners.tcl` | extraction in a session of its own; threshold-voltage swaps for setup, slew and capacitance; swaps of a late port register's clock path; swaps of the shortest hold paths to a slower threshold voltage, to 10 ps at SS, TT and FF; all in sessions without the router |
| final | `flow/pre_final.tcl` | fill, the final report, GDS |

## Status

The RTL and outline were frozen after run r9. Three changes followed, each
with its reason in the specification's list of changes after freeze and a
design review of its own (Design review): the slot scheduler serves
a walker with a full walk queue first, the expander's order queue holds
`CONTEXTS` + 5 records (run r11), and the urgent priority is bounded to
three grants in a row while another walker waits (run r13). `CONTEXTS`
stays 8, the count nearest the planned size with every bench figure held.
Run r14 is the first full run with all three, and it closed r12's two clock
misses: the clock tree stage splits slow leaf nets, and the ECO stage speeds
up the clock paths of late port registers and makes its setup swaps, all
without reopening the router (runs/r14). Run r15, release 1.0, rebuilt
r14's database unchanged from a clean checkout (runs/r15). Its bench has
a fourth `test=urgent` case, which holds two urgent walkers to taking turns
on a lane, and it caught the two mutants of the urgent arbiter that
survived r14's bench.

Release 1.1 puts the hold margin in the block (runs/r16, runs/r17). Run
r15's worst hold paths are scan hops from one unit's gated clock branch into
another's. Routing the clock took 16 to 20 ps from the 50 worst of them
against the global route's estimate, and the ECO stage's clock swaps for a
late port register took the last 9 to 29 ps from three. A new step of the
ECO stage (`flow/eco_hold.tcl`) reads the extracted database at SS, TT and
FF together and swaps one cell of each path under 10 ps, most often the
launching flip-flop, to a slower threshold voltage where setup allows. Hold
buffers were tried first, and their incremental detailed routing went over
the whole die again at 46 GB. The project check `hold-model` holds internal
hold in the fast model's session at 0 ps or more.

Release 1.2 (runs r18) changes the RTL three times more after freeze, each
in the specification's list of changes after freeze with its review (Design
review, G1 to G6). `signoff/pending` lists two misses. The rate runs miss:
random workloads with even lane shares give 3.994 to 3.999 replicas per
cycle against 4.000, the busiest lane of uneven ones sends in 0.989 to 1.000
of the cycles, and lists of one to four nodes are read at 0.839 node per
cycle against one, and one group of four-node lists at 0.960 (run r20): a
walk restarted in a context whose four node entries are still queued pauses
(the specification's Throughput, the slower cases). Reaching one node per cycle took about 2 x `CONTEXTS` + 9
order records and six node entries a context in trials, 63% starting
utilization against the project's 55% ceiling. The random workload of four
replicas per cycle with unequal lane shares cannot be met by any design,
since a lane sends one replica a cycle; the specification states the
busiest-lane rule instead. The clock tree stage's SRAM tap was reworked for
it (run r19): each tap buffer stands at its SRAM's clock pin and is fed
through a buffer beside a tree buffer, so that the register tree takes no
wire. The new netlist costs 15,265 hold buffers in the clock tree stage,
where release 1.1's took 2,150 or so: scan hops from registers behind clock
gates into the ungated register tree meet up to 60 ps of skew (runs/r19);
balancing the two was not tried. Detailed routing peaked at 48.3 GB, at the
machine's limit. The ECO stage now renames nets that carry an instance's
name before its extraction, since the SPEF reader dropped the inner nodes of
the SRAM clock feeds, which the tap names after their buffers. Release 1.1's
open items follow, and stand for release 1.2 too:

- Two mutants survive the bench on release 1.2's RTL: bit 0 of the
  walker's free count forced high, and `cfg_req` read as 0 in the register
  port's start term. `make formal-reg-cfg` proves the second equivalent under
  the interface's host rule (fields held while a request waits). The
  paused-context mutant is caught by a cycle-exact round of `test=backlog`
  that nothing at the ports confirms reached its case.
- One mutant survived release 1.1's bench (bit 0 of the walker's free count forced
  high). `make formal` proves the mutated walker equivalent to the original
  by k-induction at 6, 8 and 12 contexts, with the hub and the expander
  replaced by the specification's rules for them (Protocol models, Walker
  mutant proof). The proof runs outside CI.
- The global route's estimate reads hold on the worst scan hops 16 to 20
  ps better than the routed database (runs/r16), so the 15 ps repair margin
  of the clock tree and global route stages leaves little after routing.
  Raising it re-routes the whole block, which release 1.1 does not do: the
  ECO stage keeps the margin on the extracted database instead.
- The ECO stage's clock swaps for late port registers (`flow/eco_clock.tcl`)
  guard hold only against 0 ps at the slow and fast corners. The hold step
  after them reads all three corners.
- Two endpoints stay under the ECO's 10 ps aim, at +9.4 and +9.6 ps (FF),
  since their launching flip-flops were swapped already and nothing else
  lies on the hop. Both are above the 6 ps target.
- The hold step's stop on setup (a swap that takes setup under 10 ps) was
  not seen to fail, since no swap on this database came near the worst
  setup path; its check on the swapped cells' wires failed as it should on
  a database with one such wire destroyed (runs/r16).
- The fast model's session, with no input drivers, reads ingress inputs at
  +0.4 ps at the least (r17); the model carries them as hold arcs for the
  assumed driver. Hold inside a block has been seen to read 4 to 6 ps worse
  in flat timing of a top level (the sign-off command's closing notes for
  the kit), so the integration note still asks the top level to time hold
  flat before tape-out.
- The E2 and E5 stations are not held in the central band (review row S11):
  no fence places them, and the placer puts many in the quadrant channels.
  Routing is clean and the far bank's return path has +214.1 ps (r17).
- The planned size, corrected after trial synthesis, is about 97,000
  cells; the queues, not the walk contexts, set it (runs/r1).
- The pipeline protocol model completes only at a reduced latency
  (Protocol models).
- No constraint limits clock-path slew (`set_max_transition -clock_path`);
  the clock tree stage holds it against its own estimates, and sign-off's
  `clocks` check judges it (38.2 ps at TT in r17).
- The flow runs at 12 threads (`FLOW_CORES`, part of each stage's key);
  detailed routing peaked at 44.9 GB with jemalloc in r17.
- Paths through the SRAMs, power and IR drop rest on typical-only SRAM
  views and the specification's SRAM power, and are estimates. The DRC deck
  ran on 130 of the die's 648 windows.
