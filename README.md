# Wigton-PRE

Wigton-PRE (`wigton_pre`) is the multicast and mirror replication engine of
one switch pipe. It takes packet descriptors on two ingress ports, walks each
packet's replication list in sixteen node banks, and sends one replica per
copy into four 128-bit recirculation slot lanes, with one copy count per
packet back to the buffer manager. It is one flat ASAP7 block with 21 SRAM
macros, clocked at 943 ps at the SS corner.

The design is not signed off. The flow reaches a clean routed GDS, and the
full sign-off run of that database (run r9, recorded in `runs/signoff.csv`)
ends in SIGNOFF FAIL with the misses listed in `signoff/pending`.

![routed layout](runs/layout.png)

The specification is `doc/plan.rst`, the port and register contract
`doc/interface.rst`, the review table `doc/design_review.rst` and the
protocol models `doc/models.rst`. Run records are in `runs/`.

## Targets and results

Figures are from run r9 (`runs/r9_committed_flow_to_gds.rst`): the sign-off
command on the routed database with extracted parasitics, and the project's
own checks (`make project-checks`). Paths through the SRAMs rest on their
typical-only timing views, so they are estimates. The r9 database was built
from the RTL before the slot scheduler change that followed it (see Status).

| target | limit | measured (r9) | source |
| --- | --- | --- | --- |
| sustained replicas per cycle | at least 4.0 | 4.000 with seed 1; 3.989 with seed 2 on the RTL and netlists of r9 | signoff `bench`, `gatesim` |
| farthest-bank node read | at most 7 cycles | 7 cycles | signoff `goals` |
| core clock, setup slack, func, SS | 0 or more at 943 ps | -13.2 ps, 8 clock gate enables | signoff `slack` |
| hold slack, func | 0 or more | -5.4 ps at SS, -2.9 ps at FF, one scan input | signoff `slack` |
| scan shift, setup | 0 or more at 10 ns | -2.54 ns on chain 5 (constraint fault) | signoff `slack` |
| farthest-bank return path slack (E4 to E7) | 0 or more | +218.7 ps | `make project-checks` (bank-path) |
| synthesized cells | about 50,000 planned, at most 100,000 | 96,003 | signoff `size` |
| outline | 1:2, long side north-south | 179.28 x 354.24 um die | `make project-checks` (layout) |
| starting utilization | 50% | 50.2% at floorplan, 56% routed | `make project-checks` (floorplan) |
| SLVT share | at most 25% | 10.71% | `make project-checks` (slvt) |
| pins and layers | M6 west and east, M5 north and south, signals M1 to M7 | as required | `make project-checks` (layout) |
| reserved M7 tracks | one in three free | kept | `make project-checks` (layout) |
| static IR drop | at most 3% per rail | VDD 3.27%, VSS within | signoff `ir` |
| power, TT, workload | reported | 158.5 mW | signoff `power` |
| SRAM clock lead, fast corner | 30 to 150 ps | 24.8 ps (bank 11) to 76.4 ps | `make project-checks` (sram-tap) |
| routing, DRC, LVS | clean | routing and LVS clean; DRC: 2 markers of V7.M7.EN.1 at the north end of two M7 straps, a class that stock blocks lack, on 130 of 648 windows | signoff `routing`, `drc`, `lvs` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | passed | signoff `coverage`, `mutants` |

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
| `make synth floorplan place cts route final` | the flow, stage by stage, under `build/wigton_pre`; a stage reruns only when its inputs' contents change |
| `make check-floorplan` | the floorplan targets on the placed database |
| `make project-checks` | the project's own checks on the final layout: utilization, layout, SLVT share, far-bank return path, SRAM clock lead, four-state reset simulation, scan shift simulation |
| `make project-checks-selftest` | each of those checks on a broken input, where it must fail |
| `make handoff handoff-check` | the hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC) under `build/handoff` |
| `make picture` | the layout picture `runs/layout.png` from the final database |
| `make model` | the protocol models (outside CI) |
| `make signoff` | the flow to GDS, the project's own checks and the full sign-off run, recorded in `runs/signoff.csv` |

The test command is `make ci`, which `.ci/run` calls. `build/` is a scratch
folder and may be a link to a cache.

## Status

The RTL is frozen, with the outline, pin edges and reserved M7 tracks, from
the commit that follows run r9. That commit changes the slot scheduler so
that a walker that holds up ingress is served first on each lane. The
workload test had lost four cycles in 1500 with 36 of 200 seeds (3.981 to
3.997 replicas per cycle). With the change seeds 1 to 200 give 4.000 in a
bench build of the changed sources, as do seeds 1 to 20 in the sign-off
command's build, and every other bench run passes. The change has not been through a design
review of its own, and its new path (the walk queues' room, across the
central band to the slot scheduler) has not been timed. No routed database of the frozen RTL exists
yet, so the next `make signoff` rebuilds from synthesis. A later RTL change
needs a reason from a report, a review or a failing test.

Open items, each with its figure in `signoff/pending`:

- Setup at SS misses by 13.2 ps on 8 clock gate enables in the expanders, and
  hold by up to 5.4 ps on one scan input with no port buffer. The scan
  stitch connects `scan_in[0]`, `scan_in[5]` and `scan_in[9]` straight to
  their first flip-flop, which `electrical` also reports.
- Chain 5 runs on `cfg_clk`, but both SDCs give `scan_in[5]` and
  `scan_out[5]` their budgets on `clk`, so in shift they fall under the
  943 ps bound between the clocks (-2.54 ns). The constraints must take
  that chain's ports on `cfg_clk`.
- VDD drops 3.27% at the session table. The M7 straps are single tracks,
  since one track in three is kept for the top level.
- The SRAM clock tap left bank 11 at 24.8 ps on the routed clock nets.
- The deck finds V7.M7.EN.1 (enclosure of V7 by M7) twice, at the north
  end of two M7 power straps. The sign-off deck ran on 130 of the die's 648
  windows.
- One port register's clock arrives 49.0 ps from the mean, against 47.2 ps
  (`g_expander[2].u_expander.u_place.q[123]`).
- The crossings check failed in r9 on chain 5's scan output, since that
  chain runs on `cfg_clk`. The entry that lists it was added after the run
  and passed on the same database (`--only crossings`).
- Four mutants survive, in the walker's node-queue release and wait pick
  and in the register port's start condition. The mutant check passes, but
  these need sharper tests.
- No constraint limits clock-path slew (`set_max_transition -clock_path`),
  so no own clock slew script exists. The sign-off `clocks` check passed
  its slew items in r9.
- `flow/eco.tcl` splits overloaded scan enable and clock leaf nets and
  repairs setup and hold on extracted parasitics. It ran through repair on
  the r8 and r9 databases, but its detailed routing has not finished in a
  run, so it is not yet a stage of `make signoff`.
- One group of one-node lists is read at 0.925 node per cycle, short of the
  one node per cycle that eight contexts give, because the expander's order
  queue runs out of records (bench `test=latency`).
- The size is 96,003 cells against about 50,000 planned. The queues, not the
  walk contexts, set it (runs/r1).
- The pipeline protocol model completes only at a reduced latency
  (doc/models.rst).
