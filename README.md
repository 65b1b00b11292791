# Wigton-PRE

Wigton-PRE (`wigton_pre`) is the multicast and mirror replication engine of
one switch pipe. It takes packet descriptors on two ingress ports, walks each
packet's replication list in sixteen node banks, and sends one replica per
copy into four 128-bit recirculation slot lanes, with one copy count per
packet back to the buffer manager. It is one flat ASAP7 block with 21 SRAM
macros, clocked at 943 ps at the SS corner.

This is release 1.2, commit 04c3258, and it is not signed off. Run r20
cloned that commit into an empty folder and ran one `make signoff`: the
flow to GDS, the hand-off views and the sign-off command's run ended in
SIGNOFF PASS, with all 29 checks that apply passed, but the project check
`rates` failed on the two throughput misses listed in `signoff/pending`
(Status). The design is signed off only when such a run gives SIGNOFF
PASS and the project's own checks pass. The commits after 04c3258 change
only run records, documents and the rows of `signoff/pending`.

Release 1.2 mends four faults of the RTL and one gap in the constraints of
release 1.1. A register request presented in the first cycles of a
configuration reset is no longer performed; a new packet takes an empty
context first; the expander places the next item's copies on a lane before
the oldest item is done; and `scan_en` is timed in shift. It keeps release
1.1's outline, pin order and edges and reserved M7 tracks, and meets again
every sign-off limit that release 1.1 met. It does not meet the starting
utilization that release 1.1 met: 54.7% against the requirements' 50%
(release 1.1: 50.9%), since the netlist grew by 22% in an outline fixed at
freeze (Status). Two figures of the specification's throughput are
missed and listed (Status): the random workloads and lists that fill a
context's node queue.

Release 1.1 is commit 9270649 (run r17) and release 1.0 commit 19bcdb9 (run
r15). Each is rebuilt by cloning its commit into an empty folder and running
`make signoff` there. The ECO scripts of release 1.1 (`flow/eco_clock.tcl`
and `flow/eco_hold.tcl`) still run in release 1.2's flow, since its routed
database still needs them: at commit 04c3258 the hold step swapped 17 cells
(run r20).

![routed layout](runs/layout.png)

The specification is `doc/plan.rst`, the port and register contract
`doc/interface.rst`, the review table `doc/design_review.rst`, the
protocol models `doc/models.rst` and the integration note
`doc/integration.rst`. Run records are in `runs/`.

## Targets and results

Figures are from run r20, release 1.2 (`runs/r20_release_1_2.rst`): the
sign-off command on the routed database with extracted parasitics, and the
project's own checks, both run by `make signoff` from a clean checkout of
commit 04c3258. The r17 column gives release 1.1's figure where it
differs. Paths through the SRAMs rest on their typical-only timing views,
so they are estimates.

| target | limit | measured (r20) | release 1.1 (r17) | source |
| --- | --- | --- | --- | --- |
| sustained replicas per cycle | at least 4.0 | 4.0 on the bench's balanced workload, on the RTL and on both netlists; random workloads missed: 3.994 to 3.999 with even lanes, busiest lane of uneven ones busy in 0.989 to 1.000 of the cycles (Status) | random workloads 3.990 to 3.997 and 0.979 to 0.994 (r18, release 1.1's RTL) | signoff `bench`, `gatesim`; `make project-checks` (rates) |
| farthest-bank node read | at most 7 cycles | 7 cycles |  | signoff `goals` |
| walker read rate | `min(CONTEXTS/8, 1)` = 1 node per cycle | 1.000 on one-node lists at every walker, one group and four groups; at `CONTEXTS` = 8, one- to four-node lists 0.839 and one group of four-node lists 0.960, missed (Status, which gives 12 contexts too) | one- to four-node lists 0.840 | bench `test=latency`; `make project-checks` (rates) |
| urgent lane priority | a waiting walker served within the bound | 118, 156 and 19 cycles against 200, 200 and 100 |  | bench `test=urgent` |
| core clock, setup slack, func, SS | 0 or more at 943 ps | +11.3 ps | +21.6 ps | signoff `slack` |
| hold slack, func and shift | 0 or more | +7.9 ps (FF), +15.1 ps (TT), +17.2 ps (SS) | +9.4 ps (FF), +10.7 ps (TT), +11.4 ps (SS) | signoff `slack` |
| hold margin in the block | at least 6 ps at every corner and mode, for flat top-level timing | +7.9 ps | +9.4 ps | signoff `slack` |
| internal hold, fast model's session | 0 or more | +10.48 ps | +9.47 ps | `make project-checks` (hold-model) |
| cost of the hold margin | reported | 15,265 hold buffers in the clock tree stage and 601 at global route, 17 cells swapped in the ECO stage | 192 cells swapped to a slower threshold voltage, no buffers | the flow's repair, `flow/eco_hold.tcl` |
| scan shift, setup | 0 or more at 10 ns | +568.0 ps (SS); `scan_en` +5,793.9 ps (SS), hold +129.8 ps (FF), on r19's database | +513 ps (SS), `scan_en` not timed | signoff `slack`; `make scan-en-timing` |
| farthest-bank return path slack (E4 to E7) | 0 or more | +276.9 ps | +214.1 ps | `make project-checks` (bank-path) |
| synthesized cells | about 97,000 planned, at most 194,000 | 120,893 (121,639 as sign-off counts them) | 98,809 | signoff `size` |
| outline | 179.28 x 354.24 um die (63,508 um2) | as required |  | signoff `goals`, `make project-checks` (layout) |
| starting utilization | 50% | 54.7% at floorplan, 61.0% routed | 50.9%, 57.0% | `make project-checks` (floorplan), signoff `placement` |
| SLVT share | at most 25% | 10.18% | 13.10% | `make project-checks` (slvt) |
| pins and layers | M6 west and east, M5 north and south, signals M1 to M7 | as required |  | `make project-checks` (layout) |
| reserved M7 tracks | one in three free | kept |  | `make project-checks` (layout) |
| static IR drop | at most 3% per rail | VDD 2.41%, VSS 2.20% | VDD 2.40%, VSS 2.19% | signoff `ir` |
| power, TT, workload | reported | 160.8 mW | 158.1 mW | signoff `power` |
| SRAM clock lead, fast corner | 30 to 150 ps | 52.0 ps at the least | 47.1 ps at the least | `make project-checks` (sram-tap) |
| clock-pin slew, TT | at most 60 ps | 38.1 ps | 38.2 ps | signoff `clocks` |
| port register skew | at most 5% of the period (47.15 ps) | 33.8 ps (SS), 21.5 ps (TT), 15.1 ps (FF) | 45.0 ps (SS), 34.6 ps (TT), 29.1 ps (FF) | signoff `clocks` |
| routing, DRC, LVS | clean | clean |  | signoff `routing`, `drc`, `lvs` |
| data slew, capacitance, fanout | the Liberty limits | within |  | signoff `electrical` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.7% and 99.6%; 96.7% and 95%, with two survivors proved equivalent | 99.7% and 99.5%; 96.7% and 100%, with one survivor proved equivalent | signoff `coverage`, `mutants`; `make formal`, `make formal-reg-cfg` |
| hand-off views | built from the final database, committed ones equal | built from r19's database and committed; r20's sign-off held them to the views that it rebuilt; `make handoff handoff-check handoff-compare` and both selftests pass on r19's database | `make handoff handoff-check handoff-compare` passed on r17's database | `make handoff-*`, signoff `rebuilt` |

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
| `make scan-en-timing` | `scan_en` timed in shift on the extracted final database, setup at SS and hold at FF, one corner a session (outside `make signoff`) |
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
| clock tree | `flow/cts.mk`, `pre_cts.tcl`, `cts_tap.tcl`, `clock_fix.tcl`, `sram_clock_tap.tcl` | the register tree with the SRAMs parked; slow leaf nets split and late port registers' clock paths sped up; the SRAMs tapped 30 to 150 ps ahead of the registers, each by a buffer at its clock pin fed from a tree buffer; repair at both corners with the sign-off SDC read again |
| route | `flow/route.mk`, `pre_grt.tcl` | layer adjustments off M2 and M3, repair at global route, detailed route |
| ECO | `flow/eco_names.tcl`, `eco_extract.tcl`, `eco.tcl`, `eco_clock.tcl`, `eco_hold.tcl`, `eco_corners.tcl` | nets that carry an instance's name renamed; extraction in a session of its own; threshold-voltage swaps for setup, slew and capacitance; swaps of a late port register's clock path; swaps of the shortest hold paths to a slower threshold voltage, to 10 ps at SS, TT and FF; all in sessions without the router |
| final | `flow/pre_final.tcl` | fill, the final report, GDS |

## Status

Release 1.2 is not signed off: run r20's `make signoff` ended in SIGNOFF
PASS (29 checks), and the project check `rates` failed on the two
throughput misses below. The RTL and outline were frozen after
run r9. Each change after freeze has its reason in the specification's list
of changes after freeze and a design review of its own (Design review); the
run records give the story of each. `CONTEXTS` is 8.

`signoff/pending` lists the starting utilization (below) and one failed
check, the project check `rates`, which runs the testbench's rate workloads
outside the main bench:

- Random workloads (the specification's Throughput): with even lane shares
  they give 3.994 to 3.999 replicas per cycle against 4.000, and the busiest lane
  of uneven ones sends in 0.989 to 1.000 of the cycles against every cycle
  (run r20). A lane runs at most one item ahead of its expander's slowest
  lane, and an expander whose two items both wait on one full lane queue
  stops feeding the others. A place stage of three and four items gave
  3.997 and 4.000 at one seed (run r18); its cost was not synthesized.
- Read rate of lists that fill a context's node queue (the specification's
  Throughput, the slower cases): at `CONTEXTS` = 8, lists of one to four
  nodes in one walker are read at 0.839 node per cycle (run r20; 0.836 to
  0.844 at seeds 1 to 6, run r21) and one group of four-node lists at 0.960
  (run r20), against one. At 12 contexts the mixed lists give 0.961 to 0.965
  and the four-node group 1.000 (run r21); other counts were not measured.
  A packet's nodes stay in its context's node queue until every older
  packet has been expanded, so a walk restarted in that context pauses. One
  node per cycle at 8 took about 2 x `CONTEXTS` + 9 order records and six
  node entries a context in trials, 153,835 cells and 63% starting
  utilization against the project's 55% ceiling (run r18).

Weaknesses and open items:

- Starting utilization is 54.7% at the floorplan, against the requirements'
  50% (release 1.1: 50.9%). The outline is fixed since freeze, and release
  1.2's RTL synthesizes to 120,893 cells against release 1.1's 98,830 (run
  r18). The project's floorplan check holds 45 to 55% and passes.
- The clock tree stage adds 15,265 hold buffers (release 1.1: about 2,150):
  scan hops from registers behind clock gates into the ungated register tree
  meet up to 60 ps of skew (run r19). Balancing the gated branches against
  the free ones was not tried. Routed utilization is 61.0% (release 1.1:
  57.0%).
- Detailed routing peaked at 48,378,316 kB (46.1 GiB) with jemalloc (run
  r20), within 1 GiB of the machine's 47 GiB. The flow runs at 12 threads (`FLOW_CORES`,
  part of each stage's key).
- The SRAM clock tap names its feed nets after their buffers. The ECO stage
  renames such nets before its extraction (`flow/eco_names.tcl`), since the
  SPEF reader dropped their inner nodes and read a false -55.94 ps of hold
  at SS (run r19).
- The ECO stage's clock swaps (`flow/eco_clock.tcl`) stop when they take
  hold under 0 ps and lower than before them. That stop has not been seen to
  fail on a bad input, since no database so far gave it one. The swaps guard
  hold only at the slow and fast corners; the hold step after them reads all
  three.
- The hold step's stop on setup (a swap that takes setup under 10 ps) was
  not seen to fail, since no swap came near the worst setup path; its check
  on the swapped cells' wires failed as it should on a database with one
  such wire destroyed (run r16).
- The global route's estimate read hold on the worst scan hops 16 to 20 ps
  better than the routed database (run r16). The ECO stage keeps the 10 ps
  aim on the extracted database instead, and sign-off reads +7.9 ps at
  the least.
- Two mutants survive the bench: bit 0 of the walker's free count forced
  high, and `cfg_req` read as 0 in the register port's start term. `make
  formal` proves the first equivalent by k-induction at 6, 8 and 12
  contexts, with the hub and the expander replaced by the specification's
  rules for them (Protocol models, Walker mutant proof), and `make
  formal-reg-cfg` proves the second equivalent under the interface's host
  rule (fields held while a request waits). Both proofs run outside CI. The
  paused-context mutant is caught by a cycle-exact round of
  `test=backlog` that nothing at the ports confirms reached its case.
- Hold inside a block has been seen to read 4 to 6 ps worse in flat timing of
  a top level (the sign-off command's closing notes for the kit), so the
  integration note asks the top level to time hold flat before tape-out.
- The E2 and E5 stations are not held in the central band (review row S11):
  no fence places them, and the placer puts many in the quadrant channels.
  Routing is clean and the far bank's return path has +276.9 ps (run r20).
- The pipeline protocol model completes only at a reduced latency
  (Protocol models).
- No constraint limits clock-path slew (`set_max_transition -clock_path`);
  the clock tree stage holds it against its own estimates, and sign-off's
  `clocks` check judges it (38.1 ps at TT in run r20).
- Paths through the SRAMs, power and IR drop rest on typical-only SRAM
  views and the specification's SRAM power, and are estimates. The DRC deck
  ran on 130 of the die's 648 windows.
