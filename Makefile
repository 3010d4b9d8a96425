# saic_eq: model, RTL checks, layout flow and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/saic_eq.toml

.DEFAULT_GOAL := ci

include flow/flow.mk
include tb/netlist_sims.mk
include tb/activity.mk
include flow/grid_checks.mk
include flow/density.mk
include flow/spare_checks.mk
include flow/power.mk

.PHONY: ci model unit docs lock bench mutants signoff-ci signoff signoff-run signoff-density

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

signoff-ci:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci

# The CI run: model, units, sign-off's source checks, the flow through
# placement with its checks, equivalence of the placed netlist with its bad
# case in reset, and the early sign-off of the placed design
CI_STEPS := docs model unit sram-models sram-models-bad signoff-ci gate-activity gate-activity-bad gate-activity-mutants ci-flow equiv equiv-reset-bad early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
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
              equiv-reset-bad gate-activity gate-activity-bad gate-activity-mutants power-classes power-classes-bad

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

signoff:
	rm -rf build/synth build/flow build/equiv build/sims
	$(MAKE) --no-print-directory layout layout-picture power-sources slot-reference
	@passed=0; failed=0; \
	for step in signoff-run signoff-density views $(OWN_CHECKS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step SIGNOFF_OUT=$(SIGNOFF_OUT); then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The routed layout of release 3.1, the chip slot that 4.0 keeps, built from
# its commit in a folder of its own. Its final DEF is the start of the
# sign-off command's [frozen] check (ports, pins, pin order, outline).
SLOT_COMMIT := de2e6b4
SLOT_DIR := build/slot_3p1
SLOT_DEF := $(SLOT_DIR)/build/eco/flow/final.def

.PHONY: slot-reference
$(SLOT_DEF):
	rm -rf $(SLOT_DIR) && mkdir -p $(SLOT_DIR)
	git archive --format=tar $(SLOT_COMMIT) | tar -x -C $(SLOT_DIR)
	$(call logged,$(SLOT_DIR).log,$(MAKE) -C $(SLOT_DIR) --no-print-directory eco-layout)
	@grep -c . $(SLOT_DEF) > /dev/null

slot-reference: $(SLOT_DEF)
