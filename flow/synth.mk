# synthesis

# Flat synthesis keeps the dotted instance names (g_bank[3].u_bank.u_sram.u_macro)
# that the floorplan and timing scripts look up.
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 943
export ABC_AREA = 0
export SYNTH_ARGS = -noabc

# The stock full and half adder map gives slow carry chains, so adders are
# left to the generic mapping and ABC.
export ADDER_MAP_FILE =

# LVT comes first, so the flip-flops, ties and clock buffers are LVT. SLVT must
# stay at or below 25% of the cells (scripts/slvt_share.tcl).
export ASAP7_USE_VT = LVT RVT SLVT

# The platform sets this list after the design configuration is read, so the
# whole list is given here with override, and later additions are ignored.
# DFFHQx4 and DFFLQx4 have Q outputs and no scan twin. The scan flip-flops
# stay free, unlike in the platform's list, so that the resizer can size them
# after flow/scan_swap.tcl has put them in.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*
