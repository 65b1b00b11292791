FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD := $(FLOW_ROOT)/build/wigton_pre
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/wigton_pre/base
FLOW_STAMPS := $(FLOW_BUILD)/stamps
# Runs repeat exactly only at one thread count, so the count is fixed here
# and is part of every stage's key: run r12 and later were made at 12.
FLOW_CORES ?= 12

FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(FLOW_CORES)

# stage inputs
# A stage reruns only when the hash of its inputs (their names within the
# checkout, their contents and the thread count) differs from its stamp.
# Each key also covers the stage before it, so a change runs every later
# stage again.
# Each stage's settings are in a file of their own (flow/config.mk), so a
# later stage's setting does not rerun synthesis.
FLOW_SYNTH_INPUTS = $(or $(VERILOG_FILES),$(wildcard $(FLOW_ROOT)/rtl/*.sv)) \
  $(or $(SDC_FILE),$(FLOW_ROOT)/constraints/func.sdc) \
  $(FLOW_DIR)/config.mk $(FLOW_DIR)/synth.mk
FLOW_FLOORPLAN_INPUTS = $(FLOW_DIR)/floorplan.mk $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pins.tcl \
  $(FLOW_DIR)/pin_order.txt $(FLOW_DIR)/macros.tcl $(FLOW_DIR)/m7_reserve.tcl \
  $(FLOW_DIR)/tapcell.tcl $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/pdn_check.tcl $(FLOW_DIR)/scan_swap.tcl \
  $(FLOW_DIR)/post_pdn.tcl $(FLOW_DIR)/pdn_ends.tcl
FLOW_PLACE_INPUTS = $(FLOW_DIR)/place.mk $(FLOW_DIR)/pdn_check.tcl $(FLOW_DIR)/scan_stitch.tcl
FLOW_CTS_INPUTS = $(FLOW_DIR)/cts.mk $(FLOW_DIR)/pre_cts.tcl $(FLOW_DIR)/cts_tap.tcl \
  $(FLOW_DIR)/sram_clock_tap.tcl $(FLOW_DIR)/clock_fix.tcl $(FLOW_DIR)/scan_enable_tree.tcl
FLOW_ROUTE_INPUTS = $(FLOW_DIR)/route.mk $(FLOW_DIR)/pre_grt.tcl
FLOW_ECO_INPUTS = $(FLOW_DIR)/eco_names.tcl $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_clock.tcl \
  $(FLOW_DIR)/clock_fix.tcl $(FLOW_DIR)/eco_corners.tcl $(FLOW_DIR)/eco_hold.tcl
FLOW_FINAL_INPUTS = $(FLOW_DIR)/route.mk $(FLOW_DIR)/pre_final.tcl

# $(1) stage, $(2) stage it follows, $(3) inputs, $(4) database, $(5) commands
define flow_stage
	@set -e; \
	for file in $(3); do \
	  [ -f "$$file" ] || { echo "$(1): missing input $$file"; exit 1; }; \
	done; \
	key=$$( { cat $(if $(2),$(FLOW_STAMPS)/$(2)) /dev/null; echo "$(subst $(FLOW_ROOT)/,,$(3) $(VERILOG_FILES) $(SDC_FILE)) cores $(FLOW_CORES)"; cat $(3); } \
	  | sha256sum | cut -c1-32); \
	if [ -f $(4) ] && [ "$$key" = "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, keeping $(4)"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1); \
	  { $(5); } || { echo "$(1): failed"; exit 1; }; \
	  mkdir -p $(FLOW_STAMPS); \
	  echo $$key > $(FLOW_STAMPS)/$(1); \
	fi
endef

.PHONY: synth floorplan place cts route eco final ci-place check-floorplan check-floorplan-selftest

synth:
	$(call flow_stage,synth,,$(FLOW_SYNTH_INPUTS),$(FLOW_BUILD)/synth.v, \
	  $(FLOW_ORFS) clean_synth && $(FLOW_ORFS) synth && \
	  cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/synth.v)

floorplan: synth
	$(call flow_stage,floorplan,synth,$(FLOW_FLOORPLAN_INPUTS),$(FLOW_BUILD)/floorplan.odb, \
	  $(FLOW_ORFS) do-floorplan && \
	  cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_BUILD)/floorplan.odb)

place: floorplan
	$(call flow_stage,place,floorplan,$(FLOW_PLACE_INPUTS),$(FLOW_BUILD)/placed.odb, \
	  $(FLOW_ORFS) do-place && \
	  cp $(FLOW_RESULTS)/3_place.odb $(FLOW_BUILD)/placed.odb)

# clock tree: the flow's tree step, then the SRAM tap and repair (4_2)
cts: place
	$(call flow_stage,cts,place,$(FLOW_CTS_INPUTS),$(FLOW_BUILD)/cts.odb, \
	  $(FLOW_ORFS) do-4_1_cts && \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/cts_tap.tcl RUN_LOG_NAME_STEM=4_2_cts_tap && \
	  cp $(FLOW_RESULTS)/4_cts.odb $(FLOW_BUILD)/cts.odb)

# global and detailed routing, antenna repair, filler cells
# With the C library's allocator, detailed routing at eight threads passed
# 46 GB and was stopped by the kernel. With jemalloc it peaked at 42 GB.
FLOW_JEMALLOC ?= /lib/x86_64-linux-gnu/libjemalloc.so.2

route: cts
	$(call flow_stage,route,cts,$(FLOW_ROUTE_INPUTS),$(FLOW_BUILD)/routed.odb, \
	  test -f $(FLOW_JEMALLOC) && \
	  LD_PRELOAD=$(FLOW_JEMALLOC) $(FLOW_ORFS) do-route && \
	  cp $(FLOW_RESULTS)/5_route.odb $(FLOW_BUILD)/routed.odb)

# ECO on the routed database: nets renamed where an instance has their name,
# threshold-voltage swaps for setup, for late port registers' clock paths
# and for hold, with no new wires
# It starts again from the route stage's database each time.
eco: route
	$(call flow_stage,eco,route,$(FLOW_ECO_INPUTS),$(FLOW_BUILD)/eco.odb, \
	  cp $(FLOW_BUILD)/routed.odb $(FLOW_RESULTS)/5_route.odb && \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_names.tcl RUN_LOG_NAME_STEM=5_3_eco_names && \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract && \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_clock.tcl RUN_LOG_NAME_STEM=5_5_eco_clock && \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_hold.tcl RUN_LOG_NAME_STEM=5_6_eco_hold && \
	  cp $(FLOW_RESULTS)/5_route.odb $(FLOW_BUILD)/eco.odb)

# metal fill, final report with extraction, GDS
final: eco
	$(call flow_stage,final,eco,$(FLOW_FINAL_INPUTS),$(FLOW_RESULTS)/6_final.gds, \
	  $(FLOW_ORFS) do-finish && $(FLOW_ORFS) do-gds)

# global placement only, for CI
# CI needs a legal start and the checks on it, not placement quality, so the
# placer runs without its timing and routability passes.
ci-place: floorplan
	$(call flow_stage,ci-place,floorplan,$(FLOW_PLACE_INPUTS),$(FLOW_BUILD)/ci_place.odb, \
	  $(FLOW_ORFS) GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 \
	    do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	  cp $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_BUILD)/ci_place.odb)

# floorplan targets
# The check reads the floorplan database for the starting utilization and
# the newer of the placed and CI databases for the rest.
FLOW_CHECK = openroad -exit -no_init -threads 1 $(FLOW_ROOT)/scripts/check_floorplan.tcl
FLOW_CHECK_DB = $(firstword $(shell ls -t $(FLOW_BUILD)/placed.odb $(FLOW_BUILD)/ci_place.odb 2>/dev/null) \
  $(FLOW_BUILD)/placed.odb)

check-floorplan:
	CHECK_DB=$(FLOW_BUILD)/floorplan.odb CHECK_CONFIG=$(FLOW_DIR)/config.mk $(FLOW_CHECK)
	CHECK_DB=$(FLOW_CHECK_DB) CHECK_CONFIG=$(FLOW_DIR)/config.mk $(FLOW_CHECK)

# The check must fail on a bank turned to R0 and moved off the grid, on a
# freed M7 track, and on a setting that opens M8 to signals.
FLOW_BROKEN = $(FLOW_BUILD)/selftest
check-floorplan-selftest:
	@mkdir -p $(FLOW_BROKEN)
	@printf '%s\n' \
	  'read_db $(FLOW_BUILD)/floorplan.odb' \
	  'set block [ord::get_db_block]' \
	  'set bank [$$block findInst {g_bank\[0\].u_bank.u_sram.u_macro}]' \
	  '$$bank setPlacementStatus PLACED' \
	  '$$bank setOrient R0' \
	  '$$bank setLocation [lindex [$$bank getLocation] 0] [expr {[lindex [$$bank getLocation] 1] + 270}]' \
	  'odb::dbObstruction_destroy [lindex [$$block getObstructions] 0]' \
	  'write_db $(FLOW_BROKEN)/broken.odb' \
	  | openroad -exit -no_init -threads 1 >$(FLOW_BROKEN)/break.log 2>&1
	@sed 's/^export MAX_ROUTING_LAYER .*/export MAX_ROUTING_LAYER = M8/' $(FLOW_DIR)/config.mk >$(FLOW_BROKEN)/config.mk
	@if CHECK_DB=$(FLOW_BROKEN)/broken.odb CHECK_CONFIG=$(FLOW_DIR)/config.mk $(FLOW_CHECK) \
	  >$(FLOW_BROKEN)/database.log 2>&1; then \
	  echo "check-floorplan passed a broken database"; exit 1; fi
	@if CHECK_DB=$(FLOW_BUILD)/floorplan.odb CHECK_CONFIG=$(FLOW_BROKEN)/config.mk $(FLOW_CHECK) \
	  >$(FLOW_BROKEN)/setting.log 2>&1; then \
	  echo "check-floorplan passed a broken setting"; exit 1; fi
	@grep -q '^FAIL even banks and tables MY, odd R0' $(FLOW_BROKEN)/database.log
	@grep -q '^FAIL macros on the 2.16 um y grid' $(FLOW_BROKEN)/database.log
	@grep -q '^FAIL every third M7 track blocked' $(FLOW_BROKEN)/database.log
	@grep -q '^FAIL signal routing stops at M7' $(FLOW_BROKEN)/setting.log
	@grep -h '^FAIL' $(FLOW_BROKEN)/database.log $(FLOW_BROKEN)/setting.log
	@echo "check-floorplan-selftest: both broken inputs failed as expected"
