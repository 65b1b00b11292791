SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SCAN_BUILD := $(SCAN_ROOT)/build/scan
SCAN_PLACED ?= $(SCAN_ROOT)/build/wigton_pre/placed.odb
SCAN_CHAINS ?= $(SCAN_ROOT)/build/wigton_pre/scan_chains.txt
SCAN_SIM = $(SCAN_ROOT)/scripts/scan_shift_sim --chains $(SCAN_CHAINS)

.PHONY: scan-stitch-check scan-sim scan-sim-selftest

# A placed database without chains is stitched here. One that the flow has
# already stitched is only traced, which rewrites the same chain table.
scan-stitch-check:
	@mkdir -p $(SCAN_BUILD)
	cp $(SCAN_PLACED) $(SCAN_BUILD)/placed.odb
	SCAN_DB=$(SCAN_BUILD)/placed.odb SCAN_CHAINS_FILE=$(SCAN_CHAINS) \
	  SCAN_STITCHED_DB=$(SCAN_BUILD)/stitched.odb SCAN_STITCHED_VERILOG=$(SCAN_BUILD)/stitched.v \
	  openroad -exit -no_init -threads 2 $(SCAN_ROOT)/tests/scan/stitch_check.tcl \
	  >$(SCAN_BUILD)/stitch.log 2>&1 || { tail -n 60 $(SCAN_BUILD)/stitch.log; exit 1; }
	@sed -n '/^chain /,/excluded$$/p' $(SCAN_BUILD)/stitch.log

scan-sim: scan-stitch-check
	$(SCAN_SIM) --netlist $(SCAN_BUILD)/stitched.v --work $(SCAN_BUILD)/sim

# Each broken netlist must fail, and in the expected way: a cut chain at its
# scan_out, a swapped pair at the flip-flops alone, and an SRAM whose enables
# ignore scan_en in its contents.
SCAN_FAULTS = cut swap sram
SCAN_EXPECT_cut = FAIL scan_out [1-9]
SCAN_EXPECT_swap = FAIL scan_out 0, flip-flops [1-9][0-9]*, SRAM rows 0
SCAN_EXPECT_sram = SRAM rows [1-9]

.PHONY: $(SCAN_FAULTS:%=scan-selftest-%)

scan-sim-selftest: $(SCAN_FAULTS:%=scan-selftest-%)
	@echo "scan-sim-selftest: every broken netlist failed as expected"

$(SCAN_FAULTS:%=scan-selftest-%): scan-selftest-%: scan-stitch-check
	@mkdir -p $(SCAN_BUILD)/selftest
	SCAN_DB=$(SCAN_BUILD)/stitched.odb SCAN_FAULT=$* SCAN_CHAINS_FILE=$(SCAN_CHAINS) \
	  SCAN_BROKEN_VERILOG=$(SCAN_BUILD)/selftest/$*.v \
	  openroad -exit -no_init -threads 1 $(SCAN_ROOT)/tests/scan/break_chain.tcl \
	  >$(SCAN_BUILD)/selftest/$*_break.log 2>&1 || { tail -n 20 $(SCAN_BUILD)/selftest/$*_break.log; exit 1; }
	@grep '^break_chain:' $(SCAN_BUILD)/selftest/$*_break.log
	@if $(SCAN_SIM) --netlist $(SCAN_BUILD)/selftest/$*.v --work $(SCAN_BUILD)/selftest/$* \
	  >$(SCAN_BUILD)/selftest/$*.log 2>&1; then \
	  echo "scan-sim-selftest: the $* netlist passed"; exit 1; fi
	@grep -E '$(SCAN_EXPECT_$*)' $(SCAN_BUILD)/selftest/$*.log || \
	  { echo "scan-sim-selftest: the $* netlist failed otherwise than expected"; \
	    tail -n 5 $(SCAN_BUILD)/selftest/$*.log; exit 1; }
