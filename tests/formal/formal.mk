FORMAL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FORMAL_BUILD := $(FORMAL_ROOT)/build/formal
FORMAL_SBY := tests/formal/walker_mutant.sby
FORMAL_SOURCES := $(addprefix $(FORMAL_ROOT)/,rtl/pre_pkg.sv rtl/pre_clock_gate.sv rtl/pre_walker.sv \
  tests/formal/clock_gate_model.sv tests/formal/walker_miter.sv $(FORMAL_SBY))

.PHONY: formal formal-selftest formal-cross

# bit 0 is the surviving mutant, bit 1 the broken input of the self-test
$(FORMAL_BUILD)/pre_walker_bit%_high.sv: $(FORMAL_ROOT)/rtl/pre_walker.sv $(FORMAL_ROOT)/tests/formal/mutate_walker.sh
	sh $(FORMAL_ROOT)/tests/formal/mutate_walker.sh $* $< $@

# $(1) task; the log and sby's return code go to build/formal
define formal_run
	cd $(FORMAL_ROOT) && { sby -f -d build/formal/$(1) $(FORMAL_SBY) $(1) \
	  > build/formal/$(1).log 2>&1; echo $$? > build/formal/$(1).status; }; \
	grep 'summary:' $(FORMAL_BUILD)/$(1).log | sed 's/^SBY *[0-9:]* //'
endef

# $(1) target, $(2) tasks, each of which must pass
# Tasks run one after another, since each proof runs its base case and
# induction as two solver processes.
define formal_tasks
	@failed=0; \
	for task in $(2); do \
	  $(call formal_run,$$task); \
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
