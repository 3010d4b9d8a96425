# Simulations of the routed netlist: scan shift, and reset from an unknown state

ifndef SIM
include tools/tools.mk
endif
PYTHON ?= python3
DESIGN_JSON ?= design.json

FLOW_BUILD ?= build/flow
SIMS_BUILD := build/sims
ROUTED_NETLIST := $(FLOW_BUILD)/final.v
SIM_SEED ?= 1
BROKEN_CHAIN ?= 3
HELD_PORT ?= irq
STITCHED_SPARE ?= spare_0_0

# Kit models, read in place
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_CELLS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_MACROS := $(foreach size,256x32 64x64 256x16,$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)
SIM_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SIM_CELLS) \
    $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SIM_MACROS)

.PHONY: scan-sim scan-sim-bad scan-sim-spare-bad reset-x-sim reset-x-sim-bad reset-x-sim-rtl

# The flow's NETLIST is the synthesized one, which has no scan chains, so
# these targets set their own. NETLIST=... on the command line still wins.
scan-sim scan-sim-bad scan-sim-spare-bad reset-x-sim reset-x-sim-bad: NETLIST = $(ROUTED_NETLIST)

# Spare flops are made after stitching and belong to no chain
SPARE_PREFIX := spare_

# $(call netlist_script,NAME,ARGUMENTS)
netlist_script = PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tb/scan/$(1).py $(2) --cells $(SIM_CELLS) $(SIM_MACROS)

# $(call sim_folder,DIR)
sim_folder = rm -rf $(1) && mkdir -p $(1)

# $(call sim_files,FILE_LIST,SOURCES)
sim_files = printf '%s\n' $(SIM_MODELS) $(2) > $(1)

# $(call sim_pass,DIR,TOP,NAME): the run must exit 0 and end on "NAME PASS"
sim_pass = status=0; $(call sim_run,$(1)/files.f,$(2),$(1),$(SIM_SEED),$(1)/sim.log) || status=$$?; \
    tail -n 12 $(1)/sim.log; \
    if [ $$status -eq 0 ] && tail -n 1 $(1)/sim.log | grep -q '^$(3) PASS'; then \
        echo "passed, see $(1)/sim.log"; \
    else echo "failed with exit $$status, see $(1)/sim.log"; exit 1; fi

# $(call sim_fail,DIR,TOP,NAME): a bad input must end on "NAME FAIL", so a
# crash or a time-out does not count as caught
sim_fail = status=0; $(call sim_run,$(1)/files.f,$(2),$(1),$(SIM_SEED),$(1)/sim.log) || status=$$?; \
    tail -n 12 $(1)/sim.log; \
    if [ $$status -ne 0 ] && tail -n 1 $(1)/sim.log | grep -q '^$(3) FAIL'; then \
        echo "the bad input failed, as it must, see $(1)/sim.log"; \
    else echo "the bad input was not caught (exit $$status), see $(1)/sim.log"; exit 1; fi

# Scan shift through every chain
scan-sim:
	@$(call sim_folder,$(SIMS_BUILD)/$@)
	$(call netlist_script,scan_chains,$(NETLIST) --include $(SIMS_BUILD)/$@/chains.svh --list $(SIMS_BUILD)/$@/chains.txt --spare-prefix $(SPARE_PREFIX))
	@$(call sim_files,$(SIMS_BUILD)/$@/files.f,$(NETLIST) tb/scan/scan_shift_tb.sv)
	@$(call sim_pass,$(SIMS_BUILD)/$@,scan_shift_tb,SCAN SHIFT)

# The lengths come from the netlist as given, and the bench shifts through a
# copy in which one chain skips a flop.
scan-sim-bad:
	@$(call sim_folder,$(SIMS_BUILD)/$@)
	$(call netlist_script,scan_chains,$(NETLIST) --include $(SIMS_BUILD)/$@/chains.svh --spare-prefix $(SPARE_PREFIX))
	$(call netlist_script,break_chain,$(NETLIST) $(SIMS_BUILD)/$@/broken.v --chain $(BROKEN_CHAIN))
	@$(call sim_files,$(SIMS_BUILD)/$@/files.f,$(SIMS_BUILD)/$@/broken.v tb/scan/scan_shift_tb.sv)
	@$(call sim_fail,$(SIMS_BUILD)/$@,scan_shift_tb,SCAN SHIFT)

# A copy with a spare flop stitched into a chain must stop the tracer, and
# the tracer must name the spare
scan-sim-spare-bad:
	@$(call sim_folder,$(SIMS_BUILD)/$@)
	$(call netlist_script,stitch_spare,$(NETLIST) $(SIMS_BUILD)/$@/stitched.v --spare $(STITCHED_SPARE))
	@status=0; $(call netlist_script,scan_chains,$(SIMS_BUILD)/$@/stitched.v --include $(SIMS_BUILD)/$@/chains.svh \
	    --spare-prefix $(SPARE_PREFIX)) > $(SIMS_BUILD)/$@/chains.log 2>&1 || status=$$?; \
	cat $(SIMS_BUILD)/$@/chains.log; \
	if [ $$status -ne 0 ] && grep -q '^scan chains: .* $(STITCHED_SPARE) on chain' $(SIMS_BUILD)/$@/chains.log; then \
	    echo "the bad input failed, as it must, see $(SIMS_BUILD)/$@/chains.log"; \
	else echo "the spare flop on a chain was not caught (exit $$status), see $(SIMS_BUILD)/$@/chains.log"; exit 1; fi

# Control outputs after reset
reset-x-sim:
	@$(call sim_folder,$(SIMS_BUILD)/$@)
	@test -f $(NETLIST) || { echo "no netlist $(NETLIST)"; exit 1; }
	@$(call sim_files,$(SIMS_BUILD)/$@/files.f,$(NETLIST) tb/scan/reset_x_tb.sv)
	@$(call sim_pass,$(SIMS_BUILD)/$@,reset_x_tb,RESET X)

reset-x-sim-bad:
	@$(call sim_folder,$(SIMS_BUILD)/$@)
	$(call netlist_script,hold_flop,$(NETLIST) $(SIMS_BUILD)/$@/held.v --port $(HELD_PORT))
	@$(call sim_files,$(SIMS_BUILD)/$@/files.f,$(SIMS_BUILD)/$@/held.v tb/scan/reset_x_tb.sv)
	@$(call sim_fail,$(SIMS_BUILD)/$@,reset_x_tb,RESET X)

reset-x-sim-rtl:
	@$(call sim_folder,$(SIMS_BUILD)/$@)
	@$(call sim_files,$(SIMS_BUILD)/$@/files.f,$$($(PYTHON) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(DESIGN_JSON)) tb/scan/reset_x_tb.sv)
	@$(call sim_pass,$(SIMS_BUILD)/$@,reset_x_tb,RESET X)

# The bench's SRAM models against the kit's, and a broken copy that must fail
.PHONY: sram-models sram-models-bad
sram-models:
	bash tb/sram_compare.sh build/sims/sram-models

sram-models-bad:
	bash tb/sram_compare.sh --broken build/sims/sram-models-bad
