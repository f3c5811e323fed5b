# Woodstockite-POE build entry points

SHELL := /bin/bash
SIGNOFF ?= signoff

.PHONY: all check model bench mutants signoff own-checks flat-timing flat-timing-1000 flat-runs flat-timing-cts image

all: check

include flow/flow.mk

# Protocol models (outside CI, a few minutes)
model:
	$(MAKE) -C model

# Testbench on RTL through the sign-off command
bench:
	$(SIGNOFF) run signoff/poe_top.toml --only lock,design,bench --out build/signoff-bench/poe_top

mutants:
	$(SIGNOFF) run signoff/poe_top.toml --only lock,design,bench,mutants --out build/signoff-mutants/poe_top

# What CI runs on every landing
check:
	bash scripts/check.sh

# Every level from a clean checkout to GDS, the sign-off command on each, and
# the project's own checks. Hours: outside CI.
# The own checks run whatever the verdicts, and the target fails if any failed.
# SIGNOFF_ARGS=--release adds the sign-off command's release bars.
SIGNOFF_ARGS ?=

# The slice, closed at 1,000 MHz, is signed off at 900 MHz (poe_slice) and at
# 1,000 MHz (poe_slice_1000); the top, closed at 900 MHz, at 900 MHz (poe_top)
# after its slice. The 1,000 MHz configurations set SPEED_GRADE for their
# constraints themselves. The top of the 1,000 MHz grade is not built, so
# poe_top_1000 is left out.
SIGNOFF_CONFIGS := poe_slice poe_top poe_slice_1000

signoff: final-poe_slice
	$(MAKE) views-poe_slice final-poe_top
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
		env -u SPEED_GRADE $(SIGNOFF) run signoff/$$config.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	done; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# Own checks of what the sign-off command does not measure
own-checks: final-poe_slice final-poe_top
	$(MAKE) check-layout-poe_slice check-layout-poe_top clock-report-poe_slice clock-report-poe_top
	SCAN_STAGE=final bash scripts/scan_shift.sh poe_slice
	SCAN_STAGE=final bash scripts/scan_shift.sh poe_top
	bash scripts/four_state.sh
	$(MAKE) flat-timing
	bash tests/cases/flat_timing_bad.sh

# Flat timing of both levels, every slice port path of the four instances
# against the slice budget of the grade, one mode and corner a session:
# version 2 at 900 MHz in build/flat; flat-timing-1000 gives the same against
# the 1,000 MHz grade's working budget in build/flat_1000, outside the own
# checks, since the top is closed at 900 MHz
FLAT_RUNS := func-SS func-TT func-FF shift-SS shift-FF
SPEED_GRADE ?= 900
FLAT_DIR ?= build/flat
FLAT_TOP_NETLIST ?= build/poe_top/final/6_final.v
FLAT_TOP_SPEF ?= build/poe_top/final/6_final.spef

flat-timing: final-poe_slice final-poe_top
	$(MAKE) flat-runs SPEED_GRADE=900 FLAT_DIR=build/flat

flat-timing-1000: final-poe_slice final-poe_top
	$(MAKE) flat-runs SPEED_GRADE=1000 FLAT_DIR=build/flat_1000

flat-runs:
	@mkdir -p $(FLAT_DIR)
	status=0; \
	for run in $(FLAT_RUNS); do \
		SPEED_GRADE=$(SPEED_GRADE) FLAT_MODE=$${run%-*} FLAT_CORNER=$${run#*-} FLAT_OUT=$(FLAT_DIR) \
		TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
		SLICE_NETLIST=build/poe_slice/final/6_final.v SLICE_SPEF=build/poe_slice/final/6_final.spef \
		sta -no_init -no_splash -threads $(NUM_CORES) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$$run.log 2>&1 \
		|| status=1; \
		grep -E '^(over budget|setup WNS|hold WNS|FLAT )' $(FLAT_DIR)/$$run.log | sed "s/^/$$run: /"; \
		grep -q '^FLAT ' $(FLAT_DIR)/$$run.log || { echo "$$run: no verdict"; tail -5 $(FLAT_DIR)/$$run.log; status=1; }; \
	done; \
	exit $$status

# The same on the top's clock tree with placement-estimated wires, before its
# detailed routing, against the final slice
flat-timing-cts: final-poe_slice cts-poe_top
	mkdir -p build/flat-cts
	LEVEL=poe_top EARLY_OUT=build/flat-cts $(MAKE) -s -f flow/stages.mk LEVEL=poe_top --eval='early: ; openroad -exit -no_init -no_splash -threads $$(NUM_CORES) -log build/flat-cts/parasitics.log scripts/cts_parasitics.tcl > /dev/null' early
	$(MAKE) clock-report-poe_top CLOCK_DB=build/poe_top/cts/4_cts.odb CLOCK_SPEF=build/flat-cts/4_cts.spef \
		CLOCK_REPORT=build/flat-cts/clock_report.txt
	$(MAKE) flat-runs FLAT_DIR=build/flat-cts FLAT_TOP_NETLIST=build/flat-cts/4_cts.v FLAT_TOP_SPEF=build/flat-cts/4_cts.spef

# Layout pictures of the final top, with its slices merged, for the README and
# of the final slice for its run record (both committed, redone by hand after
# a new layout)
PYTHON_EXE ?= python3

image: final-poe_top final-poe_slice
	$(PYTHON_EXE) scripts/layout_image.py build/poe_top/final/6_final.gds doc/layout_top.png 900
	$(PYTHON_EXE) scripts/layout_image.py build/poe_slice/final/6_final.gds doc/layout_slice.png 450

# Integration hand-off of both final levels into build/handoff, with its checks
# and manifest (HANDOFF_RUN names the run)
.PHONY: handoff
handoff:
	$(MAKE) views-poe_slice views-poe_top
	bash scripts/handoff.sh
