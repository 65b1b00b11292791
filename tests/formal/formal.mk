FORMAL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FORMAL_BUILD := $(FORMAL_ROOT)/build/formal
FORMAL_SBY := tests/formal/walker_mutant.sby
FORMAL_SOURCES := $(addprefix $(FORMAL_ROOT)/,rtl/pre_pkg.sv rtl/pre_clock_gate.sv rtl/pre_walker.sv \
  tests/formal/clock_gate_model.sv tests/formal/walker_miter.sv $(FORMAL_SBY))
REG_CFG_SBY := tests/formal/reg_cfg_mutant.sby
REG_CFG_SOURCES := $(addprefix $(FORMAL_ROOT)/,rtl/pre_sync.sv rtl/pre_reg_cfg.sv \
  tests/formal/reg_cfg_miter.sv $(REG_CFG_SBY))

.PHONY: formal formal-selftest formal-cross formal-reg-cfg formal-reg-cfg-selftest

# bit 0 is the surviving mutant, bit 1 the broken input of the self-test
$(FORMAL_BUILD)/pre_walker_bit%_high.sv: $(FORMAL_ROOT)/rtl/pre_walker.sv $(FORMAL_ROOT)/tests/formal/mutate_walker.sh
	sh $(FORMAL_ROOT)/tests/formal/mutate_walker.sh $* $< $@

# value 0 is the surviving mutant, 1 the broken input of the self-test
$(FORMAL_BUILD)/pre_reg_cfg_cfg_req%.sv: $(FORMAL_ROOT)/rtl/pre_reg_cfg.sv $(FORMAL_ROOT)/tests/formal/mutate_reg_cfg.sh
	sh $(FORMAL_ROOT)/tests/formal/mutate_reg_cfg.sh $* $< $@

# $(1) task, $(2) sby file if not the walker's; the log and sby's return
# code go to build/formal
define formal_run
	cd $(FORMAL_ROOT) && { sby -f -d build/formal/$(1) $(or $(2),$(FORMAL_SBY)) $(1) \
	  > build/formal/$(1).log 2>&1; echo $$? > build/formal/$(1).status; }; \
	grep 'summary:' $(FORMAL_BUILD)/$(1).log | sed 's/^SBY *[0-9:]* //'
endef

# $(1) target, $(2) tasks, each of which must pass, $(3) sby file if not the walker's
# Tasks run one after another, since each proof runs its base case and
# induction as two solver processes.
define formal_tasks
	@failed=0; \
	for task in $(2); do \
	  $(call formal_run,$$task,$(3)); \
	  if test "$$(cat $(FORMAL_BUILD)/$$task.status)" = 0 \
	    && grep -q 'DONE (PASS, rc=0)' $(FORMAL_BUILD)/$$task.log; then \
	    echo "$(1): $$task PASS"; \
	  else \
	    echo "$(1): $$task FAIL ($(FORMAL_BUILD)/$$task.log)"; failed=1; \
	  fi; \
	done; \
	test $$failed = 0
endef

formal: $(FORMAL_BUILD)/pre_walker_bit0_high.sv $(FORMAL_SOURCES)
	$(call formal_tasks,formal,equivalent equivalent_6 equivalent_12 reach)

# The same proof on smtbmc z3, and on abc pdr, which finds its own inductive
# invariant. Together they take about 20 minutes.
formal-cross: $(FORMAL_BUILD)/pre_walker_bit0_high.sv $(FORMAL_SOURCES)
	$(call formal_tasks,formal-cross,equivalent_z3 equivalent_pdr)

# The mutant with bit 1 forced high is not equivalent. Bounded model checking
# from reset must find the difference, so an induction failure alone does not
# count as caught.
formal-selftest: $(FORMAL_BUILD)/pre_walker_bit1_high.sv $(FORMAL_SOURCES)
	@$(call formal_run,selftest)
	@if test "$$(cat $(FORMAL_BUILD)/selftest.status)" = 2 \
	  && grep -q 'returned FAIL for basecase' $(FORMAL_BUILD)/selftest.log; then \
	  echo "formal-selftest: bit 1 mutant caught: $$(grep -m 1 'failed assertion' $(FORMAL_BUILD)/selftest.log | sed 's/^.*summary: *//')"; \
	else \
	  echo "formal-selftest: bit 1 mutant NOT caught ($(FORMAL_BUILD)/selftest.log)"; exit 1; \
	fi

# The configuration side of the register port, with the start term's cfg_req
# read as 0, against the original. The mutant reloads the held address and
# data while a request is pending, which changes nothing as long as the host
# holds them (Wigton-PRE interface, Transfers).
formal-reg-cfg: $(FORMAL_BUILD)/pre_reg_cfg_cfg_req0.sv $(REG_CFG_SOURCES)
	$(call formal_tasks,formal-reg-cfg,reg_cfg_equivalent reg_cfg_reach,$(REG_CFG_SBY))

# With cfg_req read as 1 no request ever starts, and bounded model checking
# from reset must find it.
formal-reg-cfg-selftest: $(FORMAL_BUILD)/pre_reg_cfg_cfg_req1.sv $(REG_CFG_SOURCES)
	@$(call formal_run,reg_cfg_selftest,$(REG_CFG_SBY))
	@if test "$$(cat $(FORMAL_BUILD)/reg_cfg_selftest.status)" = 2 \
	  && grep -q 'returned FAIL for basecase' $(FORMAL_BUILD)/reg_cfg_selftest.log; then \
	  echo "formal-reg-cfg-selftest: cfg_req 1 mutant caught: $$(grep -m 1 'failed assertion' $(FORMAL_BUILD)/reg_cfg_selftest.log | sed 's/^.*summary: *//')"; \
	else \
	  echo "formal-reg-cfg-selftest: cfg_req 1 mutant NOT caught ($(FORMAL_BUILD)/reg_cfg_selftest.log)"; exit 1; \
	fi
