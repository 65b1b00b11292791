# wigton_pre: checks, flow and hand-off

SIGNOFF_CONFIG := signoff/wigton_pre.toml
JOBS ?= 4

.PHONY: all bench mutants coverage early ci signoff model

all: bench

-include flow/flow.mk
include protocol/model.mk
include tests/xcheck/xcheck.mk
-include tests/scan/scan.mk
include tests/project/project.mk
include tests/formal/formal.mk
include handoff/handoff.mk

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff_bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only mutants --out build/signoff_mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only coverage --out build/signoff_coverage

# The project's own checks run beside the command's run, and neither stops
# the other, so that every miss is listed with its figure. The hand-off views
# are built first, since sign-off holds the committed ones to them.
signoff: final
	$(MAKE) --no-print-directory handoff-built
	@mkdir -p build/project; \
	$(MAKE) --no-print-directory project-checks >build/project/checks.log 2>&1 & checks=$$!; \
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --record --out build/signoff_full || status=1; \
	wait $$checks || status=1; \
	cat build/project/checks.log; \
	exit $$status

ci:
	bash scripts/run_ci.sh

# layout picture, committed under runs/
PICTURE_DB ?= build/wigton_pre/results/asap7/wigton_pre/base/6_final.odb
PICTURE_PNG ?= runs/layout.png
picture:
	IMAGE_DB=$(PICTURE_DB) IMAGE_BOXES=build/picture_boxes.txt openroad -exit -no_init -threads 1 scripts/layout_boxes.tcl
	IMAGE_BOXES=build/picture_boxes.txt IMAGE_PNG=$(PICTURE_PNG) klayout -zz -r scripts/layout_picture.py
