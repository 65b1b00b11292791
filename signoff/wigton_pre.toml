include = "signoff/wigton_pre.limits.toml"
design = "design.json"
patience = 4

# the flow's build folder; another run is judged with -D flow=build/NAME
[vars]
flow = "build/wigton_pre"

[files]
synth = "$flow/results/asap7/wigton_pre/base/1_2_yosys.v"
odb = "$flow/results/asap7/wigton_pre/base/6_final.odb"
gds = "$flow/results/asap7/wigton_pre/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_32x46"

# hand-off views, committed under handoff/views by make handoff-views
[[rebuilt]]
committed = "handoff/views/wigton_pre.lef"
built = "build/handoff/views/wigton_pre.lef"

[[rebuilt]]
committed = "handoff/views/wigton_pre_slow.lib"
built = "build/handoff/views/wigton_pre_slow.lib"

[[rebuilt]]
committed = "handoff/views/wigton_pre_fast.lib"
built = "build/handoff/views/wigton_pre_fast.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, so the RTL ties scan_out low and leaves scan_in unread"

[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
reason = "each reset is asserted asynchronously and released through its own domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cfg.cfg_req", "u_reg_core.core_ack", "u_core_reset.reset", "u_reg_core.u_req_sync.q"]
reason = "register port request and acknowledge, the core reset as the configuration side records it, and the core's view of the request back to the configuration side, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cfg.cfg_addr", "u_reg_cfg.cfg_wdata", "u_reg_cfg.cfg_we"]
reason = "held from the start of a transfer until the core's synchronized request has fallen; the core takes them through a clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.core_rdata"]
reason = "held while core_ack is high; the configuration side takes it into reg_rdata after the synchronized acknowledge"
