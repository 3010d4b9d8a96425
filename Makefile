# saic_eq: model, RTL checks, layout flow and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/saic_eq.toml

.DEFAULT_GOAL := ci

include flow/flow.mk
include tb/netlist_sims.mk

.PHONY: ci model unit docs lock bench mutants signoff-ci

# Model and its cases
model:
	$(PYTHON) -m pytest -q model/tests

# Unit benches of the RTL
unit:
	bash tb/unit/run_units.sh

# Documents are plain reStructuredText
docs:
	@for doc in README.rst doc/*.rst tb/README.rst tests/cases/README.rst tools/README.rst; do \
	    $(PYTHON) -m docutils --halt=warning $$doc /dev/null || exit 1; \
	done
	@echo "documents read without warnings"

# Sign-off checks that need only the sources
lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

signoff-ci:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/ci

# The CI run: model, units, sign-off's source checks, the flow through
# placement with its checks, equivalence of the placed netlist and the early
# sign-off of the placed design
CI_STEPS := docs model unit signoff-ci ci-flow equiv early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
