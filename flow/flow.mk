# Layout flow of saic_eq, from synthesis to placement and timing repair
#
# Each stage depends on a hash of its inputs, so it is redone when their
# content changes, whatever the dates of the files in build/ say.

DESIGN_TOP := saic_eq
DESIGN_JSON ?= design.json
FLOW_DIR := flow
SYNTH_DIR := build/synth
FLOW_BUILD := build/flow
LOG_DIR := $(FLOW_BUILD)/logs
FLOW_THREADS := 8

include tools/tools.mk

# Kit views, read in place
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACRO_LEFS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export SLOW_LIB_STDCELL := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_STDCELL := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SLOW_LIB_MACROS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_MACROS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)

# Synthesis leaves out scan flops, which the layout swaps in, and cells that
# the flow never uses.
export DONT_USE_CELLS := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp

export SDC_FUNC := constraints/func.sdc
export FLOW_DIR
export DESIGN_TOP
export NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
export RESULTS_DIR := $(FLOW_BUILD)/results
export REPORTS_DIR := $(FLOW_BUILD)/reports

KIT_TEXT := $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(SLOW_LIB_STDCELL) $(FAST_LIB_STDCELL) \
            $(SLOW_LIB_MACROS) $(FAST_LIB_MACROS)
LAYOUT_INPUTS := $(FLOW_DIR)/common.tcl $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/outline.tcl $(SDC_FUNC)
STAMP = python3 $(FLOW_DIR)/stamp.py

# $(call logged,LOG,COMMAND): the command's output goes to the log, and its tail to the terminal on failure
logged = mkdir -p $(dir $(1)) && ( $(2) ) > $(1) 2>&1 || { tail -n 30 $(1); echo "failed, see $(1)"; exit 1; }

.PHONY: synth synth-units outline floorplan place layout-picture ci-flow check-placed check-placed-bad flow-checks
FORCE:

# Synthesis
$(SYNTH_DIR)/inputs.sha: FORCE
	@$(STAMP) $@ --design $(DESIGN_JSON) tools/synth.tcl $(SDC_FUNC) $(FLOW_DIR)/design_tcl.py \
	    --text "$(SYNTH_VERSION)" --text "$(DONT_USE_CELLS)" --text "$(KIT_TEXT)"

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	python3 $(FLOW_DIR)/design_tcl.py $(DESIGN_JSON) $(SYNTH_DIR)/design.tcl
	$(call logged,$(LOG_DIR)/synth.log,$(call synth_netlist,$(SYNTH_DIR)/design.tcl,$(SYNTH_DIR)))
	@cat $(SYNTH_DIR)/results.txt

synth: $(NETLIST)

# Cells by unit at T = 1 and T = 2, from builds that keep the hierarchy
synth-units: $(SYNTH_DIR)/inputs.sha
	python3 $(FLOW_DIR)/design_tcl.py $(DESIGN_JSON) $(SYNTH_DIR)/design.tcl
	@for taps in 1 2; do \
	    $(call logged,$(LOG_DIR)/synth_units_T$$taps.log,$(call synth_units,$(SYNTH_DIR)/design.tcl,$(SYNTH_DIR)/units,$$taps)); \
	    python3 $(FLOW_DIR)/unit_cells.py $(SYNTH_DIR)/units/units_T$$taps.v --top $(DESIGN_TOP) \
	        --lef $(SC_LEF) $(MACRO_LEFS) > $(SYNTH_DIR)/units/cells_T$$taps.txt || exit 1; \
	    echo "T = $$taps"; cat $(SYNTH_DIR)/units/cells_T$$taps.txt; \
	done

# Outline from the measured cell area; the result is committed, and frozen at RTL freeze
outline: $(NETLIST)
	python3 $(FLOW_DIR)/outline.py --netlist $(NETLIST) --lef $(SC_LEF) $(MACRO_LEFS) \
	    --output $(FLOW_DIR)/outline.tcl

# Layout stages
# $(call stage_stamp,STAGE,PREVIOUS_STAMP,INPUTS)
define stage_stamp
$(RESULTS_DIR)/$(1).sha: $(2) FORCE
	@$$(STAMP) $$@ $(2) $$(LAYOUT_INPUTS) $(3) --text "$$(PNR_VERSION) $$(FLOW_THREADS)" --text "$$(KIT_TEXT)"
endef

$(eval $(call stage_stamp,1_floorplan,$(SYNTH_DIR)/inputs.sha,$(FLOW_DIR)/floorplan.tcl))
$(eval $(call stage_stamp,2_macros,$(RESULTS_DIR)/1_floorplan.sha,$(FLOW_DIR)/macros.tcl))
$(eval $(call stage_stamp,3_pins,$(RESULTS_DIR)/2_macros.sha,$(FLOW_DIR)/pins.tcl $(FLOW_DIR)/pins.py $(FLOW_DIR)/layout_data.py))
$(eval $(call stage_stamp,4_scan,$(RESULTS_DIR)/3_pins.sha,$(FLOW_DIR)/scan_swap.tcl))
$(eval $(call stage_stamp,5_pdn,$(RESULTS_DIR)/4_scan.sha,$(FLOW_DIR)/pdn.tcl))
$(eval $(call stage_stamp,6_place,$(RESULTS_DIR)/5_pdn.sha,$(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl))
$(eval $(call stage_stamp,7_repair,$(RESULTS_DIR)/6_place.sha,$(FLOW_DIR)/repair.tcl))

$(RESULTS_DIR)/1_floorplan.odb: $(RESULTS_DIR)/1_floorplan.sha | $(NETLIST)
	$(call logged,$(LOG_DIR)/1_floorplan.log,$(call pnr_stage,$(FLOW_DIR)/floorplan.tcl))

$(RESULTS_DIR)/2_macros.odb: $(RESULTS_DIR)/2_macros.sha | $(RESULTS_DIR)/1_floorplan.odb
	$(call logged,$(LOG_DIR)/2_macros.log,$(call pnr_stage,$(FLOW_DIR)/macros.tcl))

$(RESULTS_DIR)/3_pins.odb: $(RESULTS_DIR)/3_pins.sha | $(RESULTS_DIR)/2_macros.odb
	python3 $(FLOW_DIR)/pins.py --def $(RESULTS_DIR)/2_macros.def --settings $(FLOW_DIR)/settings.tcl \
	    $(FLOW_DIR)/outline.tcl --lef $(MACRO_LEFS) --output $(RESULTS_DIR)/pin_places.tcl
	$(call logged,$(LOG_DIR)/3_pins.log,$(call pnr_stage,$(FLOW_DIR)/pins.tcl))

$(RESULTS_DIR)/4_scan.odb: $(RESULTS_DIR)/4_scan.sha | $(RESULTS_DIR)/3_pins.odb
	$(call logged,$(LOG_DIR)/4_scan.log,$(call pnr_stage,$(FLOW_DIR)/scan_swap.tcl))

$(RESULTS_DIR)/5_pdn.odb: $(RESULTS_DIR)/5_pdn.sha | $(RESULTS_DIR)/4_scan.odb
	$(call logged,$(LOG_DIR)/5_pdn.log,$(call pnr_stage,$(FLOW_DIR)/pdn.tcl))

$(RESULTS_DIR)/6_place.odb: $(RESULTS_DIR)/6_place.sha | $(RESULTS_DIR)/5_pdn.odb
	$(call logged,$(LOG_DIR)/6_place.log,$(call pnr_stage,$(FLOW_DIR)/place.tcl))

$(RESULTS_DIR)/7_repair.odb: $(RESULTS_DIR)/7_repair.sha | $(RESULTS_DIR)/6_place.odb
	$(call logged,$(LOG_DIR)/7_repair.log,$(call pnr_stage,$(FLOW_DIR)/repair.tcl))
	@cat $(REPORTS_DIR)/7_repair.rpt

floorplan: $(RESULTS_DIR)/5_pdn.odb

place: $(RESULTS_DIR)/7_repair.odb

# Picture of the placed design, drawn by OpenROAD's own viewer off screen
layout-picture: $(RESULTS_DIR)/7_repair.odb
	$(call logged,$(LOG_DIR)/picture.log,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS_DIR)/7_repair.def \
	    PICTURE_PNG=doc/layout_placed.png PICTURE_WIDTH=800 openroad -no_splash -exit $(FLOW_DIR)/picture.tcl)

# CI: checks of the placed design
CHECK_PLACED = python3 $(FLOW_DIR)/check_placed.py --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)
BAD_CASE_DIR := tests/cases/check_placed_bad
BAD_CASES := $(wildcard $(BAD_CASE_DIR)/*.def)

flow-checks: $(RESULTS_DIR)/7_repair.odb
	$(call logged,$(LOG_DIR)/ci_check.log,$(call pnr_stage,$(FLOW_DIR)/ci_check.tcl))
	@cat $(REPORTS_DIR)/ci_check.rpt

check-placed: $(RESULTS_DIR)/7_repair.odb
	$(CHECK_PLACED) --settings $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/outline.tcl --def $(RESULTS_DIR)/7_repair.def

# Each bad case names the check that must fail on it in its first line. The
# cases are drawn for an outline of their own, so that they stay bad when the
# flow's outline moves.
check-placed-bad:
	@test -n "$(BAD_CASES)" || { echo "no bad cases found"; exit 1; }
	@mkdir -p $(LOG_DIR)
	@for case in $(BAD_CASES); do \
	    check=$$(sed -n '1s/^# check: *//p' $$case); \
	    if $(CHECK_PLACED) --settings $(FLOW_DIR)/settings.tcl $(BAD_CASE_DIR)/outline.tcl \
	        --def $$case --only $$check > $(LOG_DIR)/bad_$$(basename $$case .def).log 2>&1; then \
	        echo "$$case: check $$check passed a bad layout"; exit 1; \
	    elif ! grep -q "^check $$check *FAIL" $(LOG_DIR)/bad_$$(basename $$case .def).log; then \
	        echo "$$case: check $$check did not run"; cat $(LOG_DIR)/bad_$$(basename $$case .def).log; exit 1; \
	    else \
	        echo "$$case: $$(grep "^check $$check" $(LOG_DIR)/bad_$$(basename $$case .def).log)"; \
	    fi; \
	done

ci-flow: flow-checks check-placed check-placed-bad
