# Wigton-PRE

Wigton-PRE (`wigton_pre`) is the multicast and mirror replication engine of
one switch pipe. It takes packet descriptors on two ingress ports, walks each
packet's replication list in sixteen node banks, and sends one replica per
copy into four 128-bit recirculation slot lanes, with one copy count per
packet back to the buffer manager. It is one flat ASAP7 block with 21 SRAM
macros, clocked at 943 ps at the SS corner.

The design is not signed off. The committed flow runs from synthesis to a
routed GDS through `make`. The last full run, r12, went from an empty build
folder through `make final` and `make signoff` (recorded in
`runs/signoff.csv`) and ended in SIGNOFF FAIL on the `clocks` check alone:
ten clock pins of one leaf net at 69.7 ps of slew against 60 ps, and one
port register 48.5 ps off the mean clock arrival against 47.2 ps. Both are
listed in `signoff/pending`. Timing in both modes and at every corner,
routing, the deck, LVS, data slew, IR drop, power, the bench, the gate-level
runs, coverage and mutants pass, and so do the seven project checks.

![routed layout](runs/layout.png)

The specification is `doc/plan.rst`, the port and register contract
`doc/interface.rst`, the review table `doc/design_review.rst` and the
protocol models `doc/models.rst`. Run records are in `runs/`.

## Targets and results

Figures are from run r12 (`runs/r12_closure_run.rst`): the sign-off command
on the routed database with extracted parasitics, and the project's own
checks, both run by `make signoff`, from commit bc97d21. Paths through the
SRAMs rest on their typical-only timing views, so they are estimates.

| target | limit | measured (r12) | source |
| --- | --- | --- | --- |
| sustained replicas per cycle | at least 4.0 | 4.0 on the RTL and on both netlists | signoff `bench`, `gatesim` |
| farthest-bank node read | at most 7 cycles | 7 cycles | signoff `goals` |
| walker read rate, one-node lists | `min(CONTEXTS/8, 1)` = 1 node per cycle | 1.000 at every walker, one group and four groups | bench `test=latency` |
| core clock, setup slack, func, SS | 0 or more at 943 ps | +20.7 ps | signoff `slack` |
| hold slack, func and shift | 0 or more | +3.8 ps (SS) | signoff `slack` |
| scan shift, setup | 0 or more at 10 ns | +363 ps (SS) | signoff `slack` |
| farthest-bank return path slack (E4 to E7) | 0 or more | +235.7 ps | `make project-checks` (bank-path) |
| synthesized cells | about 97,000 planned, at most 194,000 | 98,657 | signoff `size` |
| outline | 179.28 x 354.24 um die (63,508 um2) | as required | signoff `goals`, `make project-checks` (layout) |
| starting utilization | 50% | 50.9% at floorplan, 57% routed | `make project-checks` (floorplan) |
| SLVT share | at most 25% | 10.45% | `make project-checks` (slvt) |
| pins and layers | M6 west and east, M5 north and south, signals M1 to M7 | as required | `make project-checks` (layout) |
| reserved M7 tracks | one in three free | kept | `make project-checks` (layout) |
| static IR drop | at most 3% per rail | VDD 2.41%, VSS 2.20% | signoff `ir` |
| power, TT, workload | reported | 158.1 mW | signoff `power` |
| SRAM clock lead, fast corner | 30 to 150 ps | 48.6 ps at the least | `make project-checks` (sram-tap) |
| clock-pin slew, TT | at most 60 ps | 69.7 ps at 10 of 28,508 pins | signoff `clocks` |
| port register skew | at most 5% of the period (47.2 ps) | 48.5 ps at 1 of 1,044 registers | signoff `clocks` |
| routing, DRC, LVS | clean | clean | signoff `routing`, `drc`, `lvs` |
| data slew, capacitance, fanout | the Liberty limits | within | signoff `electrical` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.7% and 99.5%; 96.7% and 100%, the one survivor proved equivalent | signoff `coverage`, `mutants`; `make formal` |
| hand-off views | built from the final database, committed ones equal | `make handoff handoff-check handoff-compare` pass; the committed LEF and Liberty equal the built ones | `make handoff-*`, signoff `rebuilt` |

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
| `make project-checks` | the project's own checks on the final layout: utilization, layout, SLVT share, far-bank return path, SRAM clock lead, four-state reset simulation, scan shift simulation |
| `make project-checks-selftest` | each of those checks on a broken input, where it must fail |
| `make handoff handoff-check` | the hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC) under `build/handoff`, and their check |
| `make handoff-compare handoff-compare-selftest` | the worst port of each interface in flat timing against the Liberty models, one corner a session, and the comparison on a model with one output scaled, where it must fail |
| `make handoff-views` | the abstract LEF and both Liberty models, stamped, into `handoff/views` for committing; `make signoff` builds the stamped copies and sign-off holds the committed ones to them |
| `make picture` | the layout picture `runs/layout.png` from the final database |
| `make model` | the protocol models (outside CI) |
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
| ECO | `flow/eco_extract.tcl`, `eco.tcl`, `eco_clock.tcl` | extraction in a session of its own; threshold-voltage swaps for setup, slew and capacitance; swaps of a late port register's clock path in a session without the router |
| final | `flow/pre_final.tcl` | fill, the final report, GDS |

## Status

The RTL and outline were frozen after run r9. Three changes followed, each
with its reason in the specification's list of changes after freeze and a
design review of its own (doc/design_review.rst): the slot scheduler serves
a walker with a full walk queue first, the expander's order queue holds
`CONTEXTS` + 5 records (run r11), and the urgent priority is bounded to
three grants in a row while another walker waits (run r13). `CONTEXTS`
stays 8, the count nearest the planned size with every bench figure held.
Run r12 was made before the third change, so its netlist does not have it;
the change has been through the bench, synthesis and placement only.

Open items, each with its figure in `signoff/pending` where the sign-off
command judges it:

- Clock-pin slew: ten sinks of one leaf net of a gated branch (a BUFx12
  driving 11 sinks over 50 um) reach 69.7 ps at TT against 60 ps. A
  threshold-voltage swap of the driver helps by 2 ps at most, so the leaf
  cluster's span has to be bounded in the clock tree stage. Not yet done.
- Port register skew: one port register behind a clock gate is 48.5 ps
  late against 47.2 ps. Swapping its clock path to SLVT in the ECO stage
  put it 34.7 ps from the mean, but the ECO stage's incremental global
  route dropped the wires of the swapped cells' nets (run r12b), so the
  step was taken out. The ECO stage now stops when a swap loses wires, and
  its swaps have to move to a session without the router.
- No run of the current RTL has been through the clock tree, routing or
  sign-off.
- The planned size, corrected after trial synthesis, is about 97,000
  cells; the queues, not the walk contexts, set it (runs/r1).
- The pipeline protocol model completes only at a reduced latency
  (doc/models.rst).
- One mutant survives the bench (bit 0 of the walker's free count forced
  high). `make formal` proves the mutated walker equivalent to the original
  by k-induction at 6, 8 and 12 contexts, with the hub and the expander
  replaced by the specification's rules for them (doc/models.rst, Walker
  mutant proof). The proof runs outside CI.
- No constraint limits clock-path slew (`set_max_transition -clock_path`),
  so no own clock slew script exists. The sign-off `clocks` check failed
  its slew items in r12.
- The flow ran at 12 threads in r10 and r12 (`FLOW_CORES=12`); detailed
  routing peaked at 44 GB and 43 GB with jemalloc, and its peak does not
  follow the thread count.
- The floorplan note (doc/floorplan.rst) and the integration note
  (doc/integration.rst) give r10b's figures, and the committed hand-off
  views are r12's. Release 1.0 has not been made.
