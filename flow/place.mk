# Placement stage settings, read through flow/config.mk.

# placement
# The flow leaves scan_en free in func.sdc, so that its net is buffered and
# the shift paths get hold repair; sign-off holds it at 0 by case analysis.
export FLOW_SCAN_FREE = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl

export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/pdn_check.tcl

# electrical margins
# Sign-off holds slew to 320 ps on routed parasitics. In run r10 a BUFx6f
# from placement's repair drove 65 loads and reached 336 ps once routed, so
# repair works 20% inside the slew and capacitance limits from placement on,
# and the flow's constraints add a fanout limit of 24 (FLOW_MAX_FANOUT, read
# by constraints/func.sdc in the flow only).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export FLOW_MAX_FANOUT = 24
