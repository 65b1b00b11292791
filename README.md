# Wigton-PRE

Wigton-PRE (`wigton_pre`) is the multicast and mirror replication engine of
one switch pipe. It takes packet descriptors on two ingress ports, walks each
packet's replication list in sixteen node banks, and sends one replica per
copy into four 128-bit recirculation slot lanes, with one copy count per
packet back to the buffer manager. It is one flat ASAP7 block with 21 SRAM
macros, clocked at 943 ps at the SS corner.

The design is not signed off. The committed flow runs from synthesis to a
routed GDS through `make`. The last full sign-off run, r10b (recorded in
`runs/signoff.csv`), ended in SIGNOFF FAIL. The slew of one net is open and
listed in `signoff/pending`. The other failures were the pending rows of
the misses that it closed, which were then removed, and the exception
reason check, which read line numbers of `constraints/func.sdc` from before
an edit made during the run. Timing, routing, the deck, LVS, IR drop,
power, the bench and the gate-level workload pass. It was made on the RTL
before the order-queue change that follows it (run r11), so its figures are
those of that RTL.

![routed layout](runs/layout.png)

The specification is `doc/plan.rst`, the port and register contract
`doc/interface.rst`, the review table `doc/design_review.rst` and the
protocol models `doc/models.rst`. Run records are in `runs/`.

## Targets and results

Figures are from run r10b (`runs/r10b_eco_extraction_fix.rst`): the sign-off
command on r10's routed database after the ECO stage was fixed, with
extracted parasitics, and the project's own checks, both run by `make
signoff`. Paths through the SRAMs rest on their typical-only timing views,
so they are estimates. The read rate and size rows give run r11, the
synthesis and bench of the current RTL.

| target | limit | measured (r10b) | source |
| --- | --- | --- | --- |
| sustained replicas per cycle | at least 4.0 | 4.0 on the RTL and on both netlists | signoff `bench`, `gatesim` |
| farthest-bank node read | at most 7 cycles | 7 cycles | signoff `goals` |
| core clock, setup slack, func, SS | 0 or more at 943 ps | +14.1 ps | signoff `slack` |
| hold slack, func and shift | 0 or more | +4.2 ps (FF) | signoff `slack` |
| scan shift, setup | 0 or more at 10 ns | +450 ps (SS) | signoff `slack` |
| farthest-bank return path slack (E4 to E7) | 0 or more | +209.7 ps | `make project-checks` (bank-path) |
| synthesized cells | about 97,000 planned, at most 194,000 | 97,159 (r10b); 98,678 (r11, current RTL) | signoff `size`; `make synth` |
| walker read rate, one-node lists | `min(CONTEXTS/8, 1)` = 1 node per cycle | 0.925 (r10b); 1.000 at every walker (r11) | bench `test=latency` |
| outline | 1:2, long side north-south | 179.28 x 354.24 um die | `make project-checks` (layout) |
| starting utilization | 50% | 50.4% at floorplan, 56% routed | `make project-checks` (floorplan) |
| SLVT share | at most 25% | 10.56% | `make project-checks` (slvt) |
| pins and layers | M6 west and east, M5 north and south, signals M1 to M7 | as required | `make project-checks` (layout) |
| reserved M7 tracks | one in three free | kept | `make project-checks` (layout) |
| static IR drop | at most 3% per rail | VDD 2.41%, VSS 2.20% | signoff `ir` |
| power, TT, workload | reported | 157.8 mW | signoff `power` |
| SRAM clock lead, fast corner | 30 to 150 ps | 41.9 ps (bank 14) to 82.6 ps | `make project-checks` (sram-tap) |
| clock slew and port skew | the specification's | within | signoff `clocks` |
| routing, DRC, LVS | clean | clean: no routing marker, no deck rule beyond a stock block's, every database shape in the GDS | signoff `routing`, `drc`, `lvs` |
| slew | at most 320 ps | 19 pins up to 336 ps, one net | signoff `electrical` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | passed, one equivalent survivor | signoff `coverage`, `mutants` |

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
| `make handoff handoff-check` | the hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC) under `build/handoff` |
| `make picture` | the layout picture `runs/layout.png` from the final database |
| `make model` | the protocol models (outside CI) |
| `make formal formal-selftest` | the equivalence proof of the surviving walker mutant, and its check on a mutant that is not equivalent (outside CI; needs SymbiYosys and Yices) |
| `make signoff` | the flow to GDS, then the project's own checks beside the full sign-off run, recorded in `runs/signoff.csv` |

The test command is `make ci`, which `.ci/run` calls. `build/` is a scratch
folder and may be a link to a cache.

## Status

The RTL and outline were frozen after run r9. Two changes followed, each
with its reason in the specification's list of changes after freeze and a
design review of its own (doc/design_review.rst): the slot scheduler serves
a walker with a full walk queue first, and the expander's order queue holds
`CONTEXTS` + 5 records (run r11). `CONTEXTS` stays 8, the count nearest the
planned size with every bench figure held.

Run r10b is r10's routed database with the ECO stage fixed, through `make
signoff`. Open items, each with its figure in `signoff/pending` where the
sign-off command judges it:

- 19 pins on one placement buffer's net (`net12255`, 65 loads) reach
  336 ps of slew against 320 ps. The wire, not the driver, sets the slew: a
  swap of the driver to SLVT left 17 pins over. The flow now repairs with
  20% slew and capacitance margins and a fanout limit of 24 from placement
  on, and the ECO stage swaps the driver of any pin still over a limit.
  Neither has yet been through sign-off.
- No full run of the current RTL has been through sign-off yet.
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
  so no own clock slew script exists. The sign-off `clocks` check passed its
  slew items in r10.
- The flow ran at 12 threads in r10 (`FLOW_CORES=12`); detailed routing
  peaked at 44 GB with jemalloc, and its peak does not follow the thread
  count.
