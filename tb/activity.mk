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

.PHONY: gate-activity gate-activity-bad gate-activity-mutants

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

# $(call activity_bad,DIR,CHANGE,GATE_PATH): the bench on a changed copy of the
# RTL must pass while the count of GATE_PATH alone differs
define activity_bad
rm -rf $(1) && mkdir -p $(1)
PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tb/activity/stick_gate.py $(1)/rtl --design $(DESIGN_JSON) $(2) --list $(1)/design.f
$(call activity_run,$(1),$(1)/design.f)
$(call activity_check,$(1),--expect-fail $(3))
endef

# Mutants of the sign-off's draw that change power alone and survive the
# testbench: 94, the read flag of the correlation store's wrapper set on a
# write as well, 110, that flag stuck at 1, 26, the valid bit of the
# correlator's squaring pipeline stuck at 1 where its second stage is
# written, and 2, the gate of the correlator's lag 2 held open. This bench
# is their test.
gate-activity-mutants:
	@$(call activity_bad,$(ACTIVITY_BUILD)/$@/94,--module sram_64x64 \
	    --replace 'read_issued <= req & ~we;' 'read_issued <= ~we;',u_xcorr_ram.u_read_gate)
	@$(call activity_bad,$(ACTIVITY_BUILD)/$@/110,--module sram_64x64 --gate u_read_gate --enable "1'b1",\
	    u_xcorr_ram.u_read_gate)
	@$(call activity_bad,$(ACTIVITY_BUILD)/$@/26,--module correlator \
	    --replace 'square_delay[1] <= square_delay[0];' 'square_delay[1] <= square_delay[0] | 4;',\
	    u_correlator.u_operand_gate$(comma)u_correlator.u_product_gate$(comma)u_correlator.u_energy_gate)
	@$(call activity_bad,$(ACTIVITY_BUILD)/$@/2,--module correlator --gate u_gate --occurrence 1 \
	    --enable "(j == 2) ? 1'b1 : term_lag[j].add",u_correlator.g_lag[2].u_gate)
