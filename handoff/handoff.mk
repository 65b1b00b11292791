HANDOFF_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
HANDOFF_ROOT := $(abspath $(HANDOFF_DIR)/..)
HANDOFF_OUT := $(HANDOFF_ROOT)/build/handoff

# routed block
HANDOFF_RESULTS ?= $(HANDOFF_ROOT)/build/wigton_pre/results/asap7/wigton_pre/base
HANDOFF_ODB ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_NETLIST ?= $(HANDOFF_RESULTS)/6_final.v
HANDOFF_SPEF ?= $(HANDOFF_RESULTS)/6_final.spef
HANDOFF_FUNC_SDC ?= $(HANDOFF_ROOT)/constraints/func.sdc
HANDOFF_SHIFT_SDC ?= $(HANDOFF_ROOT)/constraints/shift.sdc

# corners, with the files that the flow reads for them
HANDOFF_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
handoff_cells = $(foreach vt,LVT RVT SLVT,$(addprefix $(HANDOFF_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
HANDOFF_MACRO_LIBS = $(HANDOFF_LIB_DIR)/fakeram_256x64.lib $(HANDOFF_LIB_DIR)/fakeram_32x46.lib
HANDOFF_SLOW_LIBS ?= $(call handoff_cells,SS) $(HANDOFF_MACRO_LIBS)
HANDOFF_FAST_LIBS ?= $(call handoff_cells,FF) $(HANDOFF_MACRO_LIBS)

# One openroad session at a time, even under make -j. The views are read
# with scan_en held low as in sign-off, so the flow's FLOW_SCAN_FREE is
# cleared.
HANDOFF_OPENROAD = flock $(HANDOFF_OUT)/openroad.lock env -u FLOW_SCAN_FREE \
  openroad -exit -no_init -threads 2

HANDOFF_VIEWS = $(addprefix $(HANDOFF_OUT)/wigton_pre,.gds .lef _slow.lib _fast.lib .v .spef .sdc _shift.sdc)

.PHONY: handoff handoff-check handoff-check-selftest

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

$(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_SPEF):
	@echo "handoff: $@ is missing, the flow has not written it"; exit 1

# copies
$(HANDOFF_OUT)/wigton_pre.gds: $(HANDOFF_GDS)
$(HANDOFF_OUT)/wigton_pre.v: $(HANDOFF_NETLIST)
$(HANDOFF_OUT)/wigton_pre.spef: $(HANDOFF_SPEF)
$(HANDOFF_OUT)/wigton_pre.sdc: $(HANDOFF_FUNC_SDC)
$(HANDOFF_OUT)/wigton_pre_shift.sdc: $(HANDOFF_SHIFT_SDC)
$(addprefix $(HANDOFF_OUT)/wigton_pre,.gds .v .spef .sdc _shift.sdc):
	@mkdir -p $(@D)
	cp $< $@

# abstract
$(HANDOFF_OUT)/wigton_pre.lef: $(HANDOFF_ODB) $(HANDOFF_DIR)/abstract.tcl
	@mkdir -p $(@D)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF_OUT=$@ \
	  $(HANDOFF_OPENROAD) $(HANDOFF_DIR)/abstract.tcl >$(HANDOFF_OUT)/abstract.log 2>&1 \
	  || { tail -5 $(HANDOFF_OUT)/abstract.log; exit 1; }
	@grep '^abstract:' $(HANDOFF_OUT)/abstract.log

# timing models
# write_timing_model counts the clock port's driving cell into every arc,
# so the tool's models are written from a copy of the constraints without
# it. The drivers are put back before the arcs are set from flat figures.
$(HANDOFF_OUT)/views.sdc: $(HANDOFF_FUNC_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< >$@
	@if grep -q set_driving_cell $@; then echo "handoff: set_driving_cell left in $@"; exit 1; fi

$(HANDOFF_OUT)/drivers.sdc: $(HANDOFF_FUNC_SDC)
	@mkdir -p $(@D)
	grep '^set_driving_cell ' $< >$@ || { echo "handoff: no set_driving_cell in $<"; exit 1; }

# output load of the port budgets, in fF
HANDOFF_LOAD = $(shell sed -n 's/^set_load \([0-9.]*\) \[all_outputs\]$$/\1/p' $(HANDOFF_FUNC_SDC))

HANDOFF_MODEL_INPUTS = $(HANDOFF_ODB) $(HANDOFF_SPEF) $(HANDOFF_OUT)/views.sdc $(HANDOFF_OUT)/drivers.sdc \
  $(HANDOFF_DIR)/timing_model.tcl $(HANDOFF_DIR)/port_figures.tcl

# $(1) corner, $(2) Liberty files
define handoff_model
	@mkdir -p $(@D) $(HANDOFF_OUT)/tool
	@test -n "$(HANDOFF_LOAD)" || { echo "handoff: no set_load on all_outputs in $(HANDOFF_FUNC_SDC)"; exit 1; }
	HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(2)" HANDOFF_ODB=$(HANDOFF_ODB) \
	  HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=$(HANDOFF_OUT)/views.sdc HANDOFF_DRIVERS=$(HANDOFF_OUT)/drivers.sdc \
	  HANDOFF_LOAD=$(HANDOFF_LOAD) HANDOFF_TOOL_LIB=$(HANDOFF_OUT)/tool/wigton_pre_$(1).lib HANDOFF_LIB_OUT=$@.part \
	  $(HANDOFF_OPENROAD) $(HANDOFF_DIR)/timing_model.tcl >$(HANDOFF_OUT)/$(1).log 2>&1 \
	  || { grep -v 'STA-1212\|STA-1010' $(HANDOFF_OUT)/$(1).log | tail -5; exit 1; }
	@grep '^worst slack\|^timing model: [0-9]' $(HANDOFF_OUT)/$(1).log
	mv $@.part $@
endef

$(HANDOFF_OUT)/wigton_pre_slow.lib: $(HANDOFF_MODEL_INPUTS)
	$(call handoff_model,slow,$(HANDOFF_SLOW_LIBS))

$(HANDOFF_OUT)/wigton_pre_fast.lib: $(HANDOFF_MODEL_INPUTS)
	$(call handoff_model,fast,$(HANDOFF_FAST_LIBS))

# port figures against the models
# Each corner's flat timing is read in its own session under the sign-off
# constraints as they are, and the worst port of each interface is held to
# the model of that corner.
HANDOFF_COMPARE = $(HANDOFF_OUT)/compare
HANDOFF_TOLERANCE ?= 1.0

# $(1) corner, $(2) Liberty files
define handoff_ports
	@mkdir -p $(@D)
	HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(2)" HANDOFF_ODB=$(HANDOFF_ODB) \
	  HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=$(HANDOFF_FUNC_SDC) HANDOFF_PORT_TSV=$@.part \
	  $(HANDOFF_OPENROAD) $(HANDOFF_DIR)/port_timing.tcl >$(HANDOFF_COMPARE)/$(1).log 2>&1 \
	  || { grep -v 'STA-1212\|STA-1010' $(HANDOFF_COMPARE)/$(1).log | tail -5; exit 1; }
	mv $@.part $@
endef

HANDOFF_PORT_INPUTS = $(HANDOFF_ODB) $(HANDOFF_SPEF) $(HANDOFF_FUNC_SDC) \
  $(HANDOFF_DIR)/port_timing.tcl $(HANDOFF_DIR)/port_figures.tcl

$(HANDOFF_COMPARE)/slow.tsv: $(HANDOFF_PORT_INPUTS)
	$(call handoff_ports,slow,$(HANDOFF_SLOW_LIBS))

$(HANDOFF_COMPARE)/fast.tsv: $(HANDOFF_PORT_INPUTS)
	$(call handoff_ports,fast,$(HANDOFF_FAST_LIBS))

.PHONY: handoff-compare handoff-compare-selftest

handoff-compare: $(HANDOFF_COMPARE)/slow.tsv $(HANDOFF_COMPARE)/fast.tsv \
  $(HANDOFF_OUT)/wigton_pre_slow.lib $(HANDOFF_OUT)/wigton_pre_fast.lib
	@test -n "$(HANDOFF_LOAD)" || { echo "handoff: no set_load on all_outputs in $(HANDOFF_FUNC_SDC)"; exit 1; }
	@tclsh $(HANDOFF_DIR)/compare_ports.tcl $(HANDOFF_TOLERANCE) $(HANDOFF_LOAD) \
	  $(HANDOFF_COMPARE)/slow.tsv $(HANDOFF_OUT)/wigton_pre_slow.lib \
	  $(HANDOFF_COMPARE)/fast.tsv $(HANDOFF_OUT)/wigton_pre_fast.lib >$(HANDOFF_COMPARE)/table.txt; \
	status=$$?; cat $(HANDOFF_COMPARE)/table.txt; exit $$status

# The comparison must fail on a slow model whose clock-to-out tables for the
# worst slot output are 5% longer.
handoff-compare-selftest: handoff-compare
	@port=$$(awk -F'\t' '$$1 == "port" && $$2 == "slot" && $$4 == "late" { print $$3 }' $(HANDOFF_COMPARE)/slow.tsv); \
	test -n "$$port" || { echo "handoff-compare-selftest: no slot output in slow.tsv"; exit 1; }; \
	awk -v pin="pin(\"$$port\")" ' \
	  index($$0, "pin(") { inside = index($$0, pin) > 0 } \
	  /^ *cell_(rise|fall)\(/ { table = 1 } /^ *(rise|fall)_transition\(/ { table = 0 } \
	  inside && table && /^ *values\(/ { \
	    match($$0, /"[^"]*"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), values, ","); \
	    line = ""; for (i = 1; i <= count; i++) line = line (i > 1 ? "," : "") sprintf("%.5f", values[i] * 1.05); \
	    sub(/"[^"]*"/, "\"" line "\""); scaled++ } \
	  { print } END { if (scaled != 2) exit 1 }' \
	  $(HANDOFF_OUT)/wigton_pre_slow.lib >$(HANDOFF_COMPARE)/scaled_slow.lib \
	  || { echo "handoff-compare-selftest: could not scale $$port"; exit 1; }; \
	if tclsh $(HANDOFF_DIR)/compare_ports.tcl $(HANDOFF_TOLERANCE) $(HANDOFF_LOAD) \
	  $(HANDOFF_COMPARE)/slow.tsv $(HANDOFF_COMPARE)/scaled_slow.lib >$(HANDOFF_COMPARE)/selftest.log; then \
	  echo "handoff-compare passed a model with $$port scaled by 1.05"; exit 1; fi; \
	grep -F "$$port" $(HANDOFF_COMPARE)/selftest.log | grep -q 'FAIL$$' || { cat $(HANDOFF_COMPARE)/selftest.log; exit 1; }; \
	grep 'FAIL' $(HANDOFF_COMPARE)/selftest.log; \
	echo "handoff-compare-selftest: the scaled model failed as expected"

# committed views
# The abstract and both models are small, so a copy of each is kept under
# handoff/views, behind a first line that names the command. The copies
# under build/handoff/views carry the same line, so that a fresh build can be
# compared with the committed one as it stands.
HANDOFF_COMMITTED = $(HANDOFF_DIR)/views
HANDOFF_STAMPED = $(HANDOFF_OUT)/views
HANDOFF_SMALL_VIEWS = wigton_pre.lef wigton_pre_slow.lib wigton_pre_fast.lib
HANDOFF_NOTE = generated by make handoff-views from the routed database, do not edit

$(HANDOFF_STAMPED)/%.lef: $(HANDOFF_OUT)/%.lef
	@mkdir -p $(@D)
	{ echo "# $(HANDOFF_NOTE)"; cat $<; } >$@

$(HANDOFF_STAMPED)/%.lib: $(HANDOFF_OUT)/%.lib
	@mkdir -p $(@D)
	{ echo "/* $(HANDOFF_NOTE) */"; cat $<; } >$@

# handoff-built makes only the stamped copies, which sign-off holds to the
# committed ones; handoff-views renews the committed copies from them.
.PHONY: handoff-built handoff-views
handoff-built: $(addprefix $(HANDOFF_STAMPED)/,$(HANDOFF_SMALL_VIEWS))

handoff-views: handoff-built
	@mkdir -p $(HANDOFF_COMMITTED)
	cp $(addprefix $(HANDOFF_STAMPED)/,$(HANDOFF_SMALL_VIEWS)) $(HANDOFF_COMMITTED)/
	@ls -l $(addprefix $(HANDOFF_COMMITTED)/,$(HANDOFF_SMALL_VIEWS))

# checks
HANDOFF_CHECK_DIR ?= $(HANDOFF_OUT)

handoff-check:
	tclsh $(HANDOFF_DIR)/check.tcl $(HANDOFF_CHECK_DIR)

# The check must pass the views as written and fail on a copy whose
# abstract lacks the clk pin and whose fast model has no setup arcs.
HANDOFF_BROKEN = $(HANDOFF_OUT)/selftest
handoff-check-selftest:
	@tclsh $(HANDOFF_DIR)/check.tcl $(HANDOFF_OUT) >/dev/null || { echo "handoff-check fails on the views themselves"; exit 1; }
	@rm -rf $(HANDOFF_BROKEN)
	@mkdir -p $(HANDOFF_BROKEN)
	@for view in $(notdir $(HANDOFF_VIEWS)); do ln -s $(HANDOFF_OUT)/$$view $(HANDOFF_BROKEN)/$$view; done
	@rm $(HANDOFF_BROKEN)/wigton_pre.lef $(HANDOFF_BROKEN)/wigton_pre_fast.lib
	@awk '/^  PIN clk$$/ { skip = 1 } !skip { print } /^  END clk$$/ { skip = 0 }' \
	  $(HANDOFF_OUT)/wigton_pre.lef >$(HANDOFF_BROKEN)/wigton_pre.lef
	@grep -v 'timing_type : setup_' $(HANDOFF_OUT)/wigton_pre_fast.lib >$(HANDOFF_BROKEN)/wigton_pre_fast.lib
	@if tclsh $(HANDOFF_DIR)/check.tcl $(HANDOFF_BROKEN) >$(HANDOFF_BROKEN)/check.log; then \
	  echo "handoff-check passed broken views"; exit 1; fi
	@grep -q '^FAIL wigton_pre.lef lacks 1 netlist ports: clk$$' $(HANDOFF_BROKEN)/check.log
	@grep -q '^FAIL wigton_pre_fast.lib has no setup arcs$$' $(HANDOFF_BROKEN)/check.log
	@grep '^FAIL' $(HANDOFF_BROKEN)/check.log
	@echo "handoff-check-selftest: the broken views failed as expected"
