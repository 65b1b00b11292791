XCHECK_BUILD := build/xcheck
XCHECK_BENCH := tests/xcheck/xcheck_tb.sv
XCHECK_RTL := rtl/pre_pkg.sv $(filter-out rtl/pre_pkg.sv,$(sort $(wildcard rtl/*.sv)))
XCHECK_KIT = $(FLOW_HOME)/platforms/asap7/verilog
XCHECK_RAMS := $(XCHECK_BUILD)/models/fakeram_256x64.v $(XCHECK_BUILD)/models/fakeram_32x46.v
XCHECK_CELLS := $(XCHECK_BUILD)/models/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: xcheck xcheck-selftest

# kit models, copied at run time
# Icarus cannot read the SRAM specify blocks, so they are removed. The SRAM
# model ORs a write into the old word, which keeps every 0 bit of the write
# unknown in an array that starts unknown, so the copy overwrites the word as
# the macro does.
$(XCHECK_BUILD)/models/fakeram_%.v: $(XCHECK_KIT)/fakeram_%.v
	@mkdir -p $(@D)
	sed -e '/^ *specify/,/^ *endspecify/d' \
	  -e 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' $< > $@.tmp
	! grep -q 'specify\|| (mem' $@.tmp
	grep -q '<= wd_in;' $@.tmp
	mv $@.tmp $@

# the clock gate keeps its kit model, so an unknown enable gives an unknown clock
$(XCHECK_CELLS): $(XCHECK_KIT)/stdcell/$(notdir $(XCHECK_CELLS))
	@mkdir -p $(@D)
	cp $< $@

# compile and run in folder $(1), with $(2) in place of the rtl/ file of that name
define xcheck_run
	@mkdir -p $(1)
	@rm -f $(1)/run.log $(1)/status
	iverilog -g2012 -s xcheck_tb -o $(1)/xcheck.vvp \
	  $(filter-out rtl/$(notdir $(2)),$(XCHECK_RTL)) $(2) $(XCHECK_RAMS) -l $(XCHECK_CELLS) \
	  $(XCHECK_BENCH) > $(1)/compile.log 2>&1 \
	  || { grep -v 'constant selects in always_' $(1)/compile.log; exit 1; }
	vvp -n $(1)/xcheck.vvp > $(1)/run.log 2>&1; echo $$? > $(1)/status
endef

xcheck: $(XCHECK_RAMS) $(XCHECK_CELLS)
	$(call xcheck_run,$(XCHECK_BUILD)/run)
	@grep '^xcheck' $(XCHECK_BUILD)/run/run.log
	@if grep -q 'warning: ce_in=1' $(XCHECK_BUILD)/run/run.log; then \
	  echo "xcheck: an SRAM was enabled with an unknown address or write enable"; exit 1; fi
	@test "$$(cat $(XCHECK_BUILD)/run/status)" = 0
	@grep -q '^xcheck: PASS' $(XCHECK_BUILD)/run/run.log

# planted faults, each named with the signal that must show it
XCHECK_FAULTS := arrival_queue:ing0_ready fifo:lane_valid reg_cfg:reg_ack

$(XCHECK_BUILD)/fault_arrival_queue/pre_arrival_queue.sv: rtl/pre_arrival_queue.sv
	@mkdir -p $(@D)
	perl -0pe 's/(read_index <= \x270;\n)\s*count <= \x270;\n/$$1/' $< > $@
	! cmp -s $< $@

$(XCHECK_BUILD)/fault_fifo/pre_fifo.sv: rtl/pre_fifo.sv
	@mkdir -p $(@D)
	perl -0pe 's/if \(reset\)\s*count <= \x270;\s*else\s*//' $< > $@
	! cmp -s $< $@

$(XCHECK_BUILD)/fault_reg_cfg/pre_reg_cfg.sv: rtl/pre_reg_cfg.sv
	@mkdir -p $(@D)
	perl -0pe 's/(cfg_req <= 1\x27b0;\n)\s*reg_ack <= 1\x27b0;\n/$$1/' $< > $@
	! cmp -s $< $@

xcheck-selftest: $(XCHECK_RAMS) $(XCHECK_CELLS) \
  $(foreach fault,arrival_queue fifo reg_cfg,$(XCHECK_BUILD)/fault_$(fault)/pre_$(fault).sv)
	$(call xcheck_run,$(XCHECK_BUILD)/fault_arrival_queue,$(XCHECK_BUILD)/fault_arrival_queue/pre_arrival_queue.sv)
	$(call xcheck_run,$(XCHECK_BUILD)/fault_fifo,$(XCHECK_BUILD)/fault_fifo/pre_fifo.sv)
	$(call xcheck_run,$(XCHECK_BUILD)/fault_reg_cfg,$(XCHECK_BUILD)/fault_reg_cfg/pre_reg_cfg.sv)
	@for pair in $(XCHECK_FAULTS); do \
	  fault=$${pair%%:*}; \
	  seen=$${pair#*:}; \
	  log=$(XCHECK_BUILD)/fault_$$fault/run.log; \
	  status=$$(cat $(XCHECK_BUILD)/fault_$$fault/status); \
	  if test "$$status" -gt 0 && grep -q ": $$seen is unknown" $$log \
	    && ! grep -q '^xcheck: PASS' $$log; then \
	    echo "xcheck-selftest: $$fault caught: $$(grep -m 1 ": $$seen is unknown" $$log)"; \
	  else \
	    echo "xcheck-selftest: $$fault NOT caught at $$seen"; exit 1; \
	  fi; \
	done
