include = "signoff/wigton_pre.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/wigton_pre/results/asap7/wigton_pre/base/1_2_yosys.v"
odb = "build/wigton_pre/results/asap7/wigton_pre/base/6_final.odb"
gds = "build/wigton_pre/results/asap7/wigton_pre/base/6_final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, so the RTL ties scan_out low and leaves scan_in unread"

[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
