kind = "block"
kit = "asap7"

# The planned size, corrected after trial synthesis, is about 97,000 cells
# (eight contexts). The size check allows 1.5 times this setting, so the
# ceiling is 194,000 cells, twice the planned size.
cells = 129334

[timing]
# crossings and asynchronous inputs are bounded by one core period
max_delay_ns = 0.943

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west edge, ingress deparser
[[timing.port]]
name = ["ing*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# east edge, pipe input mux
[[timing.port]]
name = ["slot*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# north edge, buffer manager
[[timing.port]]
name = ["cnt*"]
modes = ["func"]
output_ns = [0.0, 0.380]

# south edge, control plane
[[timing.port]]
name = ["reg*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan ports in functional mode
[[timing.port]]
name = ["scan*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# drivers and loads, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power at full load, for IR drop
[power]
macro_mw = { fakeram_256x64 = 3.5, fakeram_32x46 = 1.0 }

# sustained replicas per core cycle while slots are free
[[goal]]
figure = "bench_replicas_per_cycle"
min = 4.0

# farthest-bank node read, in core cycles
[[goal]]
figure = "bench_far_bank_latency_cycles"
max = 7

# outline, fixed at RTL freeze: 179.28 x 354.24 um die
[[goal]]
figure = "die_area_um2"
min = 63508
max = 63509
