# Clock gate activity on the sustained workload, held to the schedule's counts

ifndef SIM
include tools/tools.mk
endif
SHELL := /bin/bash
PYTHON ?= python3
DESIGN_JSON ?= design.json

ACTIVITY_BUILD ?= build/activity
ACTIVITY_SEED ?= 1
ACTIVITY_TOPS := saic_eq_tb gate_activity
ACTIVITY_RUN := +test=workload
ACTIVITY_GATES := tb/activity/gates.txt

# Bad copy: boundary stage 5 opened for the whole time the QR sequencer or
# back-substitution is busy, which the testbench cannot see. The stage gates
# share one instance in a generate loop, so the new enable keeps the others.
ACTIVITY_BAD_MODULE ?= qr_boundary
ACTIVITY_BAD_GATE ?= u_gate
ACTIVITY_BAD_OCCURRENCE ?= 1
ACTIVITY_BAD_ENABLE ?= (k == 5) ? (u_sequencer.busy || u_back_subst.busy) : stage_load[k]
ACTIVITY_BAD_PATH ?= u_eq_solver.u_boundary.g_stage_gate[5].u_gate

ACTIVITY_CELLS := $(foreach name,sg13g2_udp sg13g2_stdcell,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/$(name).v)
ACTIVITY_BENCH := tb/sram_models.sv $(ACTIVITY_CELLS) tb/saic_eq_tb.sv tb/activity/gate_activity.sv

# $(call activity_check,DIR,OPTIONS)
activity_check = PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tb/activity/check_activity.py $(1)/sim.log \
    --quantities $(1)/quantities.txt --gates $(ACTIVITY_GATES) $(2) | tee $(1)/check.log; exit $${PIPESTATUS[0]}

# $(call activity_run,DIR,DESIGN_LIST): quantities, then the workload run
activity_run = PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tb/activity/quantities.py $(1)/quantities.txt && \
    cat $(2) > $(1)/files.f && printf '%s\n' $(ACTIVITY_BENCH) >> $(1)/files.f && \
    { $(call sim_rtl,$(1)/files.f,$(ACTIVITY_TOPS),$(ACTIVITY_SEED),$(1)/sim.log,$(ACTIVITY_RUN)) || \
      echo "simulation exit $$?, see $(1)/sim.log"; } && \
    grep -E '^(BENCH|FIGURE)' $(1)/sim.log

.PHONY: gate-activity gate-activity-bad

gate-activity:
	@rm -rf $(ACTIVITY_BUILD)/$@ && mkdir -p $(ACTIVITY_BUILD)/$@
	@$(PYTHON) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"], sep="\n")' $(DESIGN_JSON) \
	    > $(ACTIVITY_BUILD)/$@/design.f
	@$(call activity_run,$(ACTIVITY_BUILD)/$@,$(ACTIVITY_BUILD)/$@/design.f)
	@$(call activity_check,$(ACTIVITY_BUILD)/$@)

gate-activity-bad:
	@rm -rf $(ACTIVITY_BUILD)/$@ && mkdir -p $(ACTIVITY_BUILD)/$@
	@PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tb/activity/stick_gate.py $(ACTIVITY_BUILD)/$@/rtl --design $(DESIGN_JSON) \
	    --module $(ACTIVITY_BAD_MODULE) --gate $(ACTIVITY_BAD_GATE) --occurrence $(ACTIVITY_BAD_OCCURRENCE) \
	    --enable '$(ACTIVITY_BAD_ENABLE)' --list $(ACTIVITY_BUILD)/$@/design.f
	@$(call activity_run,$(ACTIVITY_BUILD)/$@,$(ACTIVITY_BUILD)/$@/design.f)
	@$(call activity_check,$(ACTIVITY_BUILD)/$@,--expect-fail $(ACTIVITY_BAD_PATH))
