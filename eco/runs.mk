# The new testbench runs of release 3.1 on the 3.0 and the 3.1 copy

ifndef SIM
include tools/tools.mk
endif
ifndef SIM_MODELS
include tb/netlist_sims.mk
endif

ECO_RUNS_BUILD := build/eco/runs
ECO_RUNS_G1 := raised at E0-1, .*taken at E1, while the synchronized AXI reset is asserted

.PHONY: eco-new-runs

# $(call eco_sim,COPY,RUN,DIR): one run of the bench on a patched copy. The
# bench's own SRAM models stand in for the kit's, as in sign-off.
define eco_sim
rm -rf $(3) && mkdir -p $(3)
printf '%s\n' $(filter-out %_bm_bist.v,$(SIM_MODELS)) \
    $$($(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); print(*design["files"], *design["bench"]["files"])' $(1)/design.json) \
    $(1)/tb/sram_models.sv +test=$(2) > $(3)/files.f
status=0; $(call sim_run,$(3)/files.f,saic_eq_tb,$(1)/tb,$(SIM_SEED),$(3)/sim.log) || status=$$?; \
    echo $$status > $(3)/exit; echo "$(3): exit $$status, $$(grep '^BENCH' $(3)/sim.log | tail -n 1)"
endef

# $(call eco_passed,DIR)
eco_passed = test "$$(cat $(1)/exit)" = 0 && tail -n 1 $(1)/sim.log | grep -q '^BENCH PASS'

# $(call eco_failed_with,DIR,PATTERN): a crash or a time-out is no expected failure
eco_failed_with = test "$$(cat $(1)/exit)" != 0 && grep -q '^BENCH FAIL' $(1)/sim.log && grep -q -- '$(2)' $(1)/sim.log

# The hold run must fail on 3.0 in the case of a request raised one edge before
# E0, and pass on 3.1. The irq run passes on both.
eco-new-runs: eco-src eco-src-3p0
	@$(call eco_sim,$(ECO_BASE_SRC),axil_reset_hold,$(ECO_RUNS_BUILD)/3p0-axil_reset_hold)
	@$(call eco_sim,$(ECO_BASE_SRC),irq_clear,$(ECO_RUNS_BUILD)/3p0-irq_clear)
	@$(call eco_sim,$(ECO_SRC),axil_reset_hold,$(ECO_RUNS_BUILD)/3p1-axil_reset_hold)
	@$(call eco_sim,$(ECO_SRC),irq_clear,$(ECO_RUNS_BUILD)/3p1-irq_clear)
	@failed=0; \
	if $(call eco_failed_with,$(ECO_RUNS_BUILD)/3p0-axil_reset_hold,$(ECO_RUNS_G1)); then \
	    echo "3.0 axil_reset_hold fails with the request raised at E0-1, as it must:"; \
	    grep -- '$(ECO_RUNS_G1)' $(ECO_RUNS_BUILD)/3p0-axil_reset_hold/sim.log; \
	else echo "3.0 axil_reset_hold did not fail with the request raised at E0-1"; failed=1; fi; \
	if $(call eco_passed,$(ECO_RUNS_BUILD)/3p1-axil_reset_hold); then echo "3.1 axil_reset_hold passed"; \
	else echo "3.1 axil_reset_hold failed"; failed=1; fi; \
	if $(call eco_passed,$(ECO_RUNS_BUILD)/3p0-irq_clear); then echo "3.0 irq_clear passed"; \
	else echo "3.0 irq_clear failed"; failed=1; fi; \
	if $(call eco_passed,$(ECO_RUNS_BUILD)/3p1-irq_clear); then echo "3.1 irq_clear passed"; \
	else echo "3.1 irq_clear failed"; failed=1; fi; \
	if [ $$failed -ne 0 ]; then echo "eco-new-runs failed, logs in $(ECO_RUNS_BUILD)"; exit 1; fi; \
	echo "eco-new-runs passed, logs in $(ECO_RUNS_BUILD)"
