# saic_eq: model, RTL checks, layout flow and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
# The mission's configuration (143 MHz) and the 156 MHz speed grade's, which
# sign off the one layout
SIGNOFF_CONFIG := signoff/saic_eq.toml
GRADE_CONFIG := signoff/saic_eq_156.toml

.DEFAULT_GOAL := ci

include flow/flow.mk
include tb/netlist_sims.mk
include tb/activity.mk
include flow/grid_checks.mk
include flow/density.mk
include flow/spare_checks.mk
include flow/power.mk

.PHONY: ci model unit docs lock bench bench-156 mutants signoff-ci signoff signoff-run signoff-density
.PHONY: signoff-run-156 signoff-run-143 power-classes-143 design-grade design-grade-check design-grade-bad

# Model and its cases
model:
	$(PYTHON) -m pytest -q model/tests

# Unit benches of the RTL
unit:
	bash tb/unit/run_units.sh

# Documents are plain reStructuredText
docs:
	@for doc in README.rst doc/*.rst runs/*.rst tb/README.rst tests/cases/README.rst tools/README.rst; do \
	    $(PYTHON) -m docutils --halt=warning $$doc /dev/null || exit 1; \
	done
	@echo "documents read without warnings"

# Sign-off checks that need only the sources
lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# The testbench at the 156 MHz grade's period, which design_156.json gives
bench-156:
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench --out build/signoff/bench_156

# design_156.json is generated from design.json by flow/design_grade.py and
# committed; the check fails when the two part, and must fail on a damaged
# copy
design-grade:
	$(PYTHON) flow/design_grade.py design.json --core-period 6.410 --output design_156.json

design-grade-check:
	$(PYTHON) flow/design_grade.py design.json --core-period 6.410 --check design_156.json

design-grade-bad:
	@mkdir -p build/design_grade
	@sed 's|"rtl/saic_eq.sv"|"rtl/saic_eq_old.sv"|' design_156.json > build/design_grade/bad.json
	@cmp -s design_156.json build/design_grade/bad.json && { echo "no line of design_156.json to damage"; exit 1; } || true
	@if $(PYTHON) flow/design_grade.py design.json --core-period 6.410 --check build/design_grade/bad.json \
	    > build/design_grade/bad.log; then echo "design grade check passed a damaged copy"; exit 1; \
	else cat build/design_grade/bad.log; fi

signoff-ci:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci

# The CI run: model, units, sign-off's source checks, the flow through
# placement with its checks, equivalence of the placed netlist with its bad
# case in reset, and the early sign-off of the placed design. Two lanes run
# side by side, since they share no file: the source checks and benches, and
# the flow with what reads the placed design. Each step's output goes to
# build/ci/STEP.log and is printed in order once both lanes end; a step
# without a result counts as failed.
CI_LANE_SOURCES := docs design-grade-check design-grade-bad timing-classes-bad model unit sram-models sram-models-bad \
                   signoff-ci bench-156 gate-activity gate-activity-bad gate-activity-mutants
CI_LANE_FLOW := ci-flow equiv equiv-reset-bad early
CI_STEPS := $(CI_LANE_SOURCES) $(CI_LANE_FLOW)

ci:
	@rm -rf build/ci && mkdir -p build/ci
	@run_lane() { for step in "$$@"; do \
	    if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then echo pass > build/ci/$$step.result; \
	    else echo fail > build/ci/$$step.result; fi; done; }; \
	run_lane $(CI_LANE_SOURCES) & run_lane $(CI_LANE_FLOW) & wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; cat build/ci/$$step.log 2>/dev/null; \
	    if [ "$$(cat build/ci/$$step.result 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The whole sign-off, outside CI: the layout rebuilt from nothing to GDS. The
# sign-off command runs every check in both modes at every corner, and the
# project's own checks judge what it does not. Every step runs even when an
# earlier one fails, except that nothing runs without a layout.
SIGNOFF_JOBS := 8
SIGNOFF_FLAGS ?=
OWN_CHECKS := sram-models sram-models-bad scan-sim scan-sim-bad scan-sim-spare-bad reset-x-sim reset-x-sim-bad \
              reset-x-sim-rtl check-placed flow-checks-bad check-final clock-report clock-report-bad \
              clock-report-macro-bad current-density current-density-bad density density-bad check-lef check-lef-bad \
              equiv-reset-bad gate-activity gate-activity-bad gate-activity-mutants power-classes power-classes-bad \
              timing-classes-bad

# Both grades sign off the one layout, each into a folder of its own; the
# project's own checks read the 156 MHz run's extraction, power and currents
SIGNOFF_OUT ?= build/signoff/saic_eq_156
SIGNOFF_OUT_143 := build/signoff/saic_eq

signoff-run-156:
	@$(MAKE) --no-print-directory signoff-run SIGNOFF_CONFIG=$(GRADE_CONFIG) SIGNOFF_OUT=$(SIGNOFF_OUT)

signoff-run-143:
	@$(MAKE) --no-print-directory signoff-run SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) SIGNOFF_OUT=$(SIGNOFF_OUT_143)

power-classes-143:
	@$(MAKE) --no-print-directory power-classes POWER_REPORT=$(SIGNOFF_OUT_143)/power/instances.tsv \
	    POWER_CLASSES_OUT=build/power_classes_143

signoff-run:
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) -v --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1; \
	grep -E '^(PASS|FAIL|OPEN|N/A|ERROR) ' $(SIGNOFF_OUT).log; \
	verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_OUT).log | tail -n 1); \
	echo "$${verdict:-no verdict, see $(SIGNOFF_OUT).log}"; \
	case "$$verdict" in "SIGNOFF PASS "*) ;; *) exit 1 ;; esac

# The kit's density rules run in a configuration of their own beside the
# main one, since rules listed in signoff/pending fail there. The step passes
# when its DRC fails on nothing but those.
DENSITY_CONFIG ?= signoff/saic_eq_density.toml
DENSITY_OUT ?= build/signoff/saic_eq_density

signoff-density:
	@mkdir -p $(dir $(DENSITY_OUT))
	@$(SIGNOFF) run $(DENSITY_CONFIG) --only drc -j $(SIGNOFF_JOBS) -v --out $(DENSITY_OUT) > $(DENSITY_OUT).log 2>&1; \
	grep -E '^(PASS|FAIL|OPEN|N/A|ERROR) ' $(DENSITY_OUT).log; \
	grep -E '^ +(fail|open|pending)' $(DENSITY_OUT).log; \
	verdict=$$(grep '^SIGNOFF ' $(DENSITY_OUT).log | tail -n 1); \
	echo "$${verdict:-no verdict, see $(DENSITY_OUT).log}"; \
	grep -qE '^(OPEN|PASS) +drc ' $(DENSITY_OUT).log && ! grep -qE '^(FAIL|ERROR) ' $(DENSITY_OUT).log

# The slot reference builds beside the layout, and the two grades and the
# density configuration sign off side by side, each with a share of the
# cores; each step's output is kept in build/signoff/steps/ and printed in
# order once the step's group ends.
SIGNOFF_SIDE_JOBS := 5
SIGNOFF_SIDE_STEPS := signoff-run-156 signoff-run-143 signoff-density
SIGNOFF_AFTER_STEPS := views $(OWN_CHECKS) power-classes-143 area-account timing-classes

signoff:
	rm -rf build/synth build/flow build/equiv build/sims build/signoff/steps
	@mkdir -p build/signoff/steps; \
	$(MAKE) --no-print-directory slot-reference > build/signoff/steps/slot-reference.log 2>&1 & reference=$$!; \
	$(MAKE) --no-print-directory layout layout-picture power-sources; layout=$$?; \
	wait $$reference; built=$$?; \
	echo "== slot-reference"; cat build/signoff/steps/slot-reference.log; \
	test $$layout -eq 0 && test $$built -eq 0
	@run_step() { if $(MAKE) --no-print-directory $$1 SIGNOFF_OUT=$(SIGNOFF_OUT) $$2 > build/signoff/steps/$$1.log 2>&1; \
	    then echo pass > build/signoff/steps/$$1.result; else echo fail > build/signoff/steps/$$1.result; fi; }; \
	for step in $(SIGNOFF_SIDE_STEPS); do run_step $$step SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS) & done; wait; \
	for step in $(SIGNOFF_AFTER_STEPS); do run_step $$step; done; \
	passed=0; failed=0; \
	for step in $(SIGNOFF_SIDE_STEPS) $(SIGNOFF_AFTER_STEPS); do \
	    echo "== $$step"; cat build/signoff/steps/$$step.log; \
	    if [ "$$(cat build/signoff/steps/$$step.result 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The routed layout of release 4.0, the chip slot that 5.0 keeps, built from
# its commit in a folder of its own. Its final DEF is the start of the
# sign-off command's [frozen] check (ports, pins, pin order, outline).
SLOT_COMMIT := 9a20b85
SLOT_DIR := build/slot_4p0
SLOT_DEF := $(SLOT_DIR)/build/flow/final.def

.PHONY: slot-reference
$(SLOT_DEF):
	rm -rf $(SLOT_DIR) && mkdir -p $(SLOT_DIR)
	git archive --format=tar $(SLOT_COMMIT) | tar -x -C $(SLOT_DIR)
	$(call logged,$(SLOT_DIR).log,$(MAKE) -C $(SLOT_DIR) --no-print-directory layout)
	@grep -c . $(SLOT_DEF) > /dev/null

slot-reference: $(SLOT_DEF)
