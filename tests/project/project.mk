PROJECT_BUILD := build/project
PROJECT_RESULTS := build/wigton_pre/results/asap7/wigton_pre/base
PROJECT_FLOORPLAN_ODB ?= $(PROJECT_RESULTS)/2_floorplan.odb
PROJECT_ODB ?= $(PROJECT_RESULTS)/6_final.odb
PROJECT_SPEF ?= $(PROJECT_RESULTS)/6_final.spef
PROJECT_CONFIG ?= flow/config.mk
PROJECT_OPENROAD = openroad -exit -no_init

PROJECT_CHECKS := floorplan layout slvt bank-path sram-tap xcheck scan hold-model rates

.PHONY: project-checks project-checks-selftest
.PHONY: $(PROJECT_CHECKS:%=project-%) $(PROJECT_CHECKS:%=project-selftest-%)

$(PROJECT_CHECKS:%=project-%): | $(PROJECT_BUILD)
$(PROJECT_CHECKS:%=project-selftest-%): | $(PROJECT_BUILD)/selftest

$(PROJECT_BUILD) $(PROJECT_BUILD)/selftest:
	mkdir -p $@

# Every check runs after one has failed, so that each miss is listed.
project-checks:
	@failed=0; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory -s -j1 project-$$check || failed=$$((failed + 1)); \
	done; \
	echo "project-checks: $$failed of $(words $(PROJECT_CHECKS)) failed"; \
	test $$failed = 0

project-checks-selftest:
	@failed=0; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory -s -j1 project-selftest-$$check || failed=$$((failed + 1)); \
	done; \
	echo "project-checks-selftest: $$failed of $(words $(PROJECT_CHECKS)) not caught"; \
	test $$failed = 0

# $(1) check, $(2) result text, $(3) figure that must have been read
project_verdict = if [ $$status = 0 ] && [ -n "$(3)" ]; then \
	  echo "$(1): PASS $(2)"; \
	else \
	  echo "$(1): FAIL $(2) (see $(PROJECT_BUILD)/$(1).log)"; exit 1; \
	fi

# floorplan database, for the starting utilization
project-floorplan:
	@CHECK_DB=$(PROJECT_FLOORPLAN_ODB) CHECK_CONFIG=$(PROJECT_CONFIG) \
	  $(PROJECT_OPENROAD) -threads 1 scripts/check_floorplan.tcl >$(PROJECT_BUILD)/floorplan.log 2>&1; \
	status=$$?; \
	utilization=$$(sed -n 's/^info utilization \(.*\) at floorplan$$/\1/p' $(PROJECT_BUILD)/floorplan.log); \
	text="utilization $${utilization:-unread} at floorplan$$(grep -m 1 '^FAIL' $(PROJECT_BUILD)/floorplan.log | sed 's/^FAIL/, first miss:/')"; \
	$(call project_verdict,floorplan,$$text,$$utilization)

# final database: outline, macros, pins, keep-outs, layers and the free M7 tracks
project-layout:
	@CHECK_DB=$(PROJECT_ODB) CHECK_ROUTED=1 CHECK_CONFIG=$(PROJECT_CONFIG) \
	  $(PROJECT_OPENROAD) -threads 1 scripts/check_floorplan.tcl >$(PROJECT_BUILD)/layout.log 2>&1; \
	status=$$?; \
	summary=$$(sed -n 's/^check_floorplan: //p' $(PROJECT_BUILD)/layout.log); \
	text="$${summary:-did not finish}$$(grep -m 1 '^FAIL' $(PROJECT_BUILD)/layout.log | sed 's/^FAIL/, first miss:/')"; \
	$(call project_verdict,layout,$$text,$$summary)

project-slvt:
	@ODB=$(PROJECT_ODB) $(PROJECT_OPENROAD) -threads 1 scripts/slvt_share.tcl >$(PROJECT_BUILD)/slvt.log 2>&1; \
	status=$$?; \
	share=$$(sed -n 's/^slvt_share_pct //p' $(PROJECT_BUILD)/slvt.log); \
	text="SLVT $${share:-unread}% of cells, at most 25%"; \
	$(call project_verdict,slvt,$$text,$$share)

project-bank-path:
	@ODB=$(PROJECT_ODB) $(if $(PROJECT_SPEF),SPEF=$(PROJECT_SPEF)) \
	  $(PROJECT_OPENROAD) -threads 2 scripts/bank_path_timing.tcl >$(PROJECT_BUILD)/bank-path.log 2>&1; \
	status=$$?; \
	slack=$$(sed -n 's/^far_bank_return_slack_ps //p' $(PROJECT_BUILD)/bank-path.log); \
	text="far bank E4 to E7 worst slack $${slack:-unread} ps$(if $(PROJECT_SPEF),, with no parasitics), at least 0"; \
	$(call project_verdict,bank-path,$$text,$$slack)

# SRAM clock lead over the register tree at the fast corner, 30 to 150 ps
project-sram-tap:
	@ODB=$(PROJECT_ODB) $(if $(PROJECT_SPEF),SPEF=$(PROJECT_SPEF)) \
	  $(PROJECT_OPENROAD) -threads 1 scripts/sram_tap_check.tcl >$(PROJECT_BUILD)/sram-tap.log 2>&1; \
	status=$$?; \
	lead=$$(sed -n 's/^sram_clock_lead_min_ps //p' $(PROJECT_BUILD)/sram-tap.log); \
	text="least SRAM clock lead $${lead:-unread} ps$(if $(PROJECT_SPEF),, with no parasitics), 30 to 150"; \
	$(call project_verdict,sram-tap,$$text,$$lead)

project-xcheck:
	@$(MAKE) --no-print-directory xcheck XCHECK_BUILD=$(PROJECT_BUILD)/xcheck >$(PROJECT_BUILD)/xcheck.log 2>&1; \
	status=$$?; \
	samples=$$(sed -n 's/^xcheck: \(.* samples.*\)/\1/p' $(PROJECT_BUILD)/xcheck.log); \
	text="$${samples:-no samples}$$(grep -m 1 'error\|unknown' $(PROJECT_BUILD)/xcheck.log | sed 's/^/, first miss: /')"; \
	$(call project_verdict,xcheck,$$text,$$samples)

# the chains are traced on the final database and shifted in its netlist
project-scan:
	@$(MAKE) --no-print-directory scan-sim SCAN_PLACED=$(abspath $(PROJECT_ODB)) \
	  SCAN_BUILD=$(abspath $(PROJECT_BUILD))/scan SCAN_CHAINS=$(abspath $(PROJECT_BUILD))/scan/scan_chains.txt \
	  >$(PROJECT_BUILD)/scan.log 2>&1; \
	status=$$?; \
	chains=$$(grep -m 1 'flip-flops in chains' $(PROJECT_BUILD)/scan.log); \
	shifts=$$(sed -n 's/^scan_shift_tb: \(.* shifts, .*\)/\1/p' $(PROJECT_BUILD)/scan.log | tail -n 1); \
	miss=$$(grep -m 1 '^scan_shift_sim: FAIL' $(PROJECT_BUILD)/scan.log); \
	text="$${chains:-no chains traced}$${shifts:+, $$shifts}$${miss:+, $$miss}"; \
	$(call project_verdict,scan,$$text,$$shifts)

# Internal hold in the session that writes the fast model, read from its
# log. The model is made in the recipe, since the hand-off folder is set
# after this file is read.
PROJECT_HOLD_FLOOR ?= 0
project_hold_figure = sed -n 's/^timing model: internal hold \(-\{0,1\}[0-9][0-9.]*\) ps at .*/\1/p'

project-hold-model:
	@$(MAKE) --no-print-directory $(HANDOFF_OUT)/wigton_pre_fast.lib >$(PROJECT_BUILD)/hold-model.log 2>&1; \
	status=$$?; \
	grep '^timing model: internal hold ' $(HANDOFF_OUT)/fast.log >>$(PROJECT_BUILD)/hold-model.log 2>&1; \
	slack=$$($(project_hold_figure) $(PROJECT_BUILD)/hold-model.log); \
	awk -v slack="$$slack" -v floor="$(PROJECT_HOLD_FLOOR)" 'BEGIN { exit !(slack >= floor) }' || status=1; \
	text="internal hold $${slack:-unread} ps in the fast model's session, at least $(PROJECT_HOLD_FLOOR)"; \
	$(call project_verdict,hold-model,$$text,$$slack)

# sustained rates on random workloads, in runs of their own outside the main
# bench (three runs of the testbench through the sign-off command's bench)
PROJECT_RATES_RTL ?=
project-rates:
	@python3 tests/rates/rates_bench.py $(PROJECT_BUILD)/rates $(if $(PROJECT_RATES_RTL),--rtl $(PROJECT_RATES_RTL)) \
	  >$(PROJECT_BUILD)/rates.log 2>&1; \
	signoff run $(PROJECT_BUILD)/rates/rates.toml -j $(JOBS) --only design,bench --out $(PROJECT_BUILD)/rates/signoff \
	  >>$(PROJECT_BUILD)/rates.log 2>&1; \
	status=$$?; \
	figures=$$(sed -n 's/^figures: //p' $(PROJECT_BUILD)/rates.log); \
	misses=$$(grep -c '^ *fail run/' $(PROJECT_BUILD)/rates.log); \
	grep -q '^\(PASS\|FAIL\)  bench' $(PROJECT_BUILD)/rates.log || figures=""; \
	text="$$misses of 9 runs failed, $${figures:-no figures read}"; \
	$(call project_verdict,rates,$$text,$$figures)

# broken inputs
# Each selftest passes only when its check fails on a broken input, and for
# the planted reason.
PROJECT_BROKEN = $(PROJECT_BUILD)/selftest

# release 1.1, whose expander and walker the rate runs were written against
PROJECT_RATES_BROKEN ?= 9270649

# $(1) selftest, $(2) log, $(3) pattern of the expected miss
project_caught = if [ $$status != 0 ] && grep -q -e '$(3)' $(2); then \
	  echo "$(1) selftest: caught, $$(grep -m 1 -e '$(3)' $(2) | cut -c 1-160)"; \
	else \
	  echo "$(1) selftest: NOT caught (see $(2))"; exit 1; \
	fi

project-selftest-floorplan:
	@$(MAKE) --no-print-directory check-floorplan-selftest FLOW_BROKEN=$(abspath $(PROJECT_BROKEN))/floorplan \
	  >$(PROJECT_BROKEN)/floorplan.log 2>&1; \
	status=$$?; \
	if [ $$status = 0 ]; then \
	  echo "floorplan selftest: caught, $$(grep -c '^FAIL' $(PROJECT_BROKEN)/floorplan.log) misses on the broken database and setting"; \
	else \
	  echo "floorplan selftest: NOT caught (see $(PROJECT_BROKEN)/floorplan.log)"; exit 1; \
	fi

# a signal wire on the first reserved M7 track, and one that climbs to M8
define PROJECT_STRAY_WIRES
read_db $$::env(BASE_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set tracks [[$$block findTrackGrid [$$tech findLayer M7]] getGridX]
set y [expr { [[$$block getDieArea] yMax] / 2 }]
set encoder [odb::dbWireEncoder]

$$encoder begin [odb::dbWire_create [odb::dbNet_create $$block stray_reserved]]
$$encoder newPath [$$tech findLayer M6] ROUTED
$$encoder addPoint [expr { [lindex $$tracks 0] + 2000 }] $$y
$$encoder addPoint [lindex $$tracks 0] $$y
$$encoder addTechVia [$$tech findVia VIA67]
$$encoder addPoint [lindex $$tracks 0] [expr { $$y + 5000 }]
$$encoder end

$$encoder begin [odb::dbWire_create [odb::dbNet_create $$block stray_m8]]
$$encoder newPath [$$tech findLayer M7] ROUTED
$$encoder addPoint [lindex $$tracks 1] $$y
$$encoder addPoint [lindex $$tracks 1] [expr { $$y + 5000 }]
$$encoder addTechVia [$$tech findVia VIA78]
$$encoder addPoint [expr { [lindex $$tracks 1] + 3000 }] [expr { $$y + 5000 }]
$$encoder end

write_db $$::env(BROKEN_ODB)
endef
export PROJECT_STRAY_WIRES

project-selftest-layout:
	@printf '%s\n' "$$PROJECT_STRAY_WIRES" >$(PROJECT_BROKEN)/stray_wires.tcl
	@BASE_ODB=$(PROJECT_ODB) BROKEN_ODB=$(PROJECT_BROKEN)/stray_wires.odb \
	  $(PROJECT_OPENROAD) -threads 1 $(PROJECT_BROKEN)/stray_wires.tcl >$(PROJECT_BROKEN)/stray_wires_make.log 2>&1 \
	  || { echo "layout selftest: broken database not written (see $(PROJECT_BROKEN)/stray_wires_make.log)"; exit 1; }
	@CHECK_DB=$(PROJECT_BROKEN)/stray_wires.odb CHECK_ROUTED=1 CHECK_CONFIG=$(PROJECT_CONFIG) \
	  $(PROJECT_OPENROAD) -threads 1 scripts/check_floorplan.tcl >$(PROJECT_BROKEN)/layout.log 2>&1; \
	status=$$?; \
	grep -q '^FAIL signal wiring on M7 and below.*stray_m8' $(PROJECT_BROKEN)/layout.log \
	  || { echo "layout selftest: NOT caught, the M8 wire passed (see $(PROJECT_BROKEN)/layout.log)"; exit 1; }; \
	$(call project_caught,layout,$(PROJECT_BROKEN)/layout.log,^FAIL no signal wire on a reserved M7 track.*stray_reserved)

# every RVT cell that has an SLVT twin is swapped to it
define PROJECT_SLVT_SWAP
read_db $$::env(BASE_ODB)
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [regsub {_ASAP7_75t_R$$} [[$$inst getMaster] getName] _ASAP7_75t_SL twin] } {
    set master [[ord::get_db] findMaster $$twin]
    if { $$master != "NULL" && [$$inst swapMaster $$master] } {
      incr swapped
    }
  }
}
puts "slvt swap: $$swapped cells"
write_db $$::env(BROKEN_ODB)
endef
export PROJECT_SLVT_SWAP

project-selftest-slvt:
	@printf '%s\n' "$$PROJECT_SLVT_SWAP" >$(PROJECT_BROKEN)/slvt_swap.tcl
	@BASE_ODB=$(PROJECT_ODB) BROKEN_ODB=$(PROJECT_BROKEN)/slvt_swap.odb \
	  $(PROJECT_OPENROAD) -threads 1 $(PROJECT_BROKEN)/slvt_swap.tcl >$(PROJECT_BROKEN)/slvt_swap_make.log 2>&1 \
	  || { echo "slvt selftest: broken database not written (see $(PROJECT_BROKEN)/slvt_swap_make.log)"; exit 1; }
	@ODB=$(PROJECT_BROKEN)/slvt_swap.odb $(PROJECT_OPENROAD) -threads 1 scripts/slvt_share.tcl \
	  >$(PROJECT_BROKEN)/slvt.log 2>&1; \
	status=$$?; \
	$(call project_caught,slvt,$(PROJECT_BROKEN)/slvt.log,SLVT is .* above 25%)

# A chain of 64 buffers goes in front of every E5 valid register, which
# lengthens the return path of every bank. The chain's nets have no
# parasitics, so the broken database is timed without the SPEF.
define PROJECT_SLOW_RETURN
read_db $$::env(BASE_ODB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set registers 0
foreach register [$$block getInsts] {
  if { ![string match *u_quad.e5_valid* [$$register getName]] } {
    continue
  }
  set pin [$$register findITerm D]
  set net [$$pin getNet]
  $$pin disconnect
  for { set stage 0 } { $$stage < 64 } { incr stage } {
    set name slow_return_$${registers}_$$stage
    set cell [odb::dbInst_create $$block $$buffer $$name]
    $$cell setLocation {*}[$$register getLocation]
    $$cell setPlacementStatus PLACED
    [$$cell findITerm A] connect $$net
    set net [odb::dbNet_create $$block $$name]
    [$$cell findITerm Y] connect $$net
  }
  $$pin connect $$net
  incr registers
}
if { $$registers != 16 } {
  error "slow return: $$registers E5 valid registers found, not 16"
}
write_db $$::env(BROKEN_ODB)
endef
export PROJECT_SLOW_RETURN

project-selftest-bank-path:
	@printf '%s\n' "$$PROJECT_SLOW_RETURN" >$(PROJECT_BROKEN)/slow_return.tcl
	@BASE_ODB=$(PROJECT_ODB) BROKEN_ODB=$(PROJECT_BROKEN)/slow_return.odb \
	  $(PROJECT_OPENROAD) -threads 1 $(PROJECT_BROKEN)/slow_return.tcl >$(PROJECT_BROKEN)/slow_return_make.log 2>&1 \
	  || { echo "bank-path selftest: broken database not written (see $(PROJECT_BROKEN)/slow_return_make.log)"; exit 1; }
	@ODB=$(PROJECT_BROKEN)/slow_return.odb $(PROJECT_OPENROAD) -threads 2 scripts/bank_path_timing.tcl \
	  >$(PROJECT_BROKEN)/bank-path.log 2>&1; \
	status=$$?; \
	$(call project_caught,bank-path,$(PROJECT_BROKEN)/bank-path.log,E4-E5 -[0-9.]* ps at .*e5_valid)

# One SRAM is moved from its early tap to the last buffer ahead of a
# register, so its lead falls below the window.
define PROJECT_LATE_TAP
read_db $$::env(BASE_ODB)
set block [ord::get_db_block]
set tap [$$block findInst sram_clk_tap_0]
set late ""
foreach inst [$$block getInsts] {
  if { [string match clkbuf_leaf_*_clk_regs [$$inst getName]] } {
    set late $$inst
    break
  }
}
if { $$tap == "NULL" || $$late == "" } {
  error "no SRAM tap or register leaf buffer"
}
[$$tap findITerm A] disconnect
[$$tap findITerm A] connect [[$$late findITerm Y] getNet]
write_db $$::env(BROKEN_ODB)
endef
export PROJECT_LATE_TAP

project-selftest-sram-tap:
	@printf '%s\n' "$$PROJECT_LATE_TAP" >$(PROJECT_BROKEN)/late_tap.tcl
	@BASE_ODB=$(PROJECT_ODB) BROKEN_ODB=$(PROJECT_BROKEN)/late_tap.odb \
	  $(PROJECT_OPENROAD) -threads 1 $(PROJECT_BROKEN)/late_tap.tcl >$(PROJECT_BROKEN)/late_tap_make.log 2>&1 \
	  || { echo "sram-tap selftest: broken database not written (see $(PROJECT_BROKEN)/late_tap_make.log)"; exit 1; }
	@ODB=$(PROJECT_BROKEN)/late_tap.odb $(PROJECT_OPENROAD) -threads 1 scripts/sram_tap_check.tcl \
	  >$(PROJECT_BROKEN)/sram-tap.log 2>&1; \
	status=$$?; \
	$(call project_caught,sram-tap,$(PROJECT_BROKEN)/sram-tap.log,^FAIL sram_tap_check: 1 SRAMs outside)

project-selftest-xcheck:
	@$(MAKE) --no-print-directory xcheck-selftest XCHECK_BUILD=$(PROJECT_BROKEN)/xcheck \
	  >$(PROJECT_BROKEN)/xcheck.log 2>&1; \
	status=$$?; \
	if [ $$status = 0 ]; then \
	  echo "xcheck selftest: caught, $$(grep -c ' caught: ' $(PROJECT_BROKEN)/xcheck.log) planted faults"; \
	else \
	  echo "xcheck selftest: NOT caught (see $(PROJECT_BROKEN)/xcheck.log)"; exit 1; \
	fi

project-selftest-scan:
	@$(MAKE) --no-print-directory scan-sim-selftest SCAN_PLACED=$(abspath $(PROJECT_ODB)) \
	  SCAN_BUILD=$(abspath $(PROJECT_BROKEN))/scan SCAN_CHAINS=$(abspath $(PROJECT_BROKEN))/scan/scan_chains.txt \
	  >$(PROJECT_BROKEN)/scan.log 2>&1; \
	status=$$?; \
	if [ $$status = 0 ]; then \
	  echo "scan selftest: caught, the $(SCAN_FAULTS) netlists failed as expected"; \
	else \
	  echo "scan selftest: NOT caught (see $(PROJECT_BROKEN)/scan.log)"; exit 1; \
	fi

# the same figure held to a floor 1 ps above it
project-selftest-hold-model:
	@$(MAKE) --no-print-directory $(HANDOFF_OUT)/wigton_pre_fast.lib >$(PROJECT_BROKEN)/hold-model-build.log 2>&1 \
	  || { echo "hold-model selftest: fast model not built (see $(PROJECT_BROKEN)/hold-model-build.log)"; exit 1; }
	@figure=$$($(project_hold_figure) $(HANDOFF_OUT)/fast.log); \
	test -n "$$figure" || { echo "hold-model selftest: no internal hold figure in $(HANDOFF_OUT)/fast.log"; exit 1; }; \
	$(MAKE) --no-print-directory project-hold-model PROJECT_BUILD=$(PROJECT_BROKEN) \
	  PROJECT_HOLD_FLOOR=$$(awk -v figure="$$figure" 'BEGIN { print figure + 1 }') >$(PROJECT_BROKEN)/hold-model-verdict.log 2>&1; \
	status=$$?; \
	$(call project_caught,hold-model,$(PROJECT_BROKEN)/hold-model-verdict.log,^hold-model: FAIL internal hold -*[0-9][0-9.]* ps)

project-selftest-rates:
	@rm -rf $(PROJECT_BROKEN)/rates_rtl; mkdir -p $(PROJECT_BROKEN)/rates_rtl; \
	git archive $(PROJECT_RATES_BROKEN) rtl | tar -x -C $(PROJECT_BROKEN)/rates_rtl \
	  || { echo "rates selftest: $(PROJECT_RATES_BROKEN) not in the history"; exit 1; }
	@$(MAKE) --no-print-directory project-rates PROJECT_BUILD=$(PROJECT_BROKEN) \
	  PROJECT_RATES_RTL=$(PROJECT_BROKEN)/rates_rtl/rtl >$(PROJECT_BROKEN)/rates-verdict.log 2>&1; \
	status=$$?; \
	$(call project_caught,rates,$(PROJECT_BROKEN)/rates-verdict.log,^rates: FAIL [1-9] of 9 runs failed)

# scan_en's setup at SS and hold at FF in shift on the final database, for
# the integration note (a report, not one of the checks above)
.PHONY: scan-en-timing
scan-en-timing:
	@mkdir -p $(PROJECT_BUILD)
	SCAN_EN_LIBS="$(HANDOFF_SLOW_LIBS)" SCAN_EN_ODB=$(PROJECT_ODB) SCAN_EN_SPEF=$(PROJECT_SPEF) \
	  SCAN_EN_SDC=constraints/shift.sdc SCAN_EN_DELAY=max \
	  $(PROJECT_OPENROAD) -threads 2 scripts/scan_en_timing.tcl >$(PROJECT_BUILD)/scan_en_ss.log 2>&1 \
	  || { tail -5 $(PROJECT_BUILD)/scan_en_ss.log; exit 1; }
	SCAN_EN_LIBS="$(HANDOFF_FAST_LIBS)" SCAN_EN_ODB=$(PROJECT_ODB) SCAN_EN_SPEF=$(PROJECT_SPEF) \
	  SCAN_EN_SDC=constraints/shift.sdc SCAN_EN_DELAY=min \
	  $(PROJECT_OPENROAD) -threads 2 scripts/scan_en_timing.tcl >$(PROJECT_BUILD)/scan_en_ff.log 2>&1 \
	  || { tail -5 $(PROJECT_BUILD)/scan_en_ff.log; exit 1; }
	@grep -h '^scan_en_' $(PROJECT_BUILD)/scan_en_ss.log $(PROJECT_BUILD)/scan_en_ff.log
