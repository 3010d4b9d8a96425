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
# Layout runs repeat exactly at a fixed thread count; the trials of release
# 5.0 and its sign-off layout ran at four
FLOW_THREADS ?= 4

# The committed outline; a trial outline can stand in for it
OUTLINE_TCL ?= $(FLOW_DIR)/outline.tcl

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

# One netlist and one layout serve both speed grades: synthesis and layout
# work against the 156 MHz period, and the 143 MHz sign-off times the same
# layout at its own period.
export CORE_PERIOD_NS ?= 6.410
export FLOW_DIR
export FLOW_BUILD
export OUTLINE_TCL
export DESIGN_TOP
export NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
export RESULTS_DIR := $(FLOW_BUILD)/results
export REPORTS_DIR := $(FLOW_BUILD)/reports

KIT_TEXT := $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(SLOW_LIB_STDCELL) $(FAST_LIB_STDCELL) \
            $(SLOW_LIB_MACROS) $(FAST_LIB_MACROS)
LAYOUT_INPUTS = $(FLOW_DIR)/common.tcl $(FLOW_DIR)/settings.tcl $(OUTLINE_TCL) $(SDC_FUNC) $(PNR_HOOKS)
STAMP = python3 $(FLOW_DIR)/stamp.py

# $(call logged,LOG,COMMAND): the command's output goes to the log, and its tail to the terminal on failure
logged = mkdir -p $(dir $(1)) && ( $(2) ) > $(1) 2>&1 || { tail -n 30 $(1); echo "failed, see $(1)"; exit 1; }

.PHONY: synth synth-units outline outline-freeze floorplan place layout-picture ci-flow check-placed check-placed-bad flow-checks
.PHONY: cts route eco gds layout clock-report clock-report-bad check-final power-sources views
.PHONY: equiv equiv-synth equiv-reset-bad equiv-layout-bad early
FORCE:

# Synthesis
$(SYNTH_DIR)/inputs.sha: FORCE
	@$(STAMP) $@ --design $(DESIGN_JSON) tools/synth.tcl $(SDC_FUNC) $(FLOW_DIR)/design_tcl.py \
	    --text "$(SYNTH_VERSION)" --text "$(DONT_USE_CELLS)" --text "$(KIT_TEXT)" \
	    --text "CORE_PERIOD_NS=$(CORE_PERIOD_NS)"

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
	    --output $(OUTLINE_TCL)

# The frozen outline, from the cell area as placed and repaired on the
# provisional one. Run once at RTL freeze; the result is committed.
outline-freeze: $(RESULTS_DIR)/7_repair.odb
	python3 $(FLOW_DIR)/outline.py --def $(RESULTS_DIR)/7_repair.def --frozen \
	    --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --output $(OUTLINE_TCL)

# Layout stages
# $(call stage_stamp,STAGE,PREVIOUS_STAMP,INPUTS)
define stage_stamp
$(RESULTS_DIR)/$(1).sha: $(2) FORCE
	@$$(STAMP) $$@ $(2) $$(LAYOUT_INPUTS) $(3) --text "$$(PNR_VERSION) $$(FLOW_THREADS)" --text "$$(KIT_TEXT)" \
	    --text "CORE_PERIOD_NS=$$(CORE_PERIOD_NS)"
endef

$(eval $(call stage_stamp,1_floorplan,$(SYNTH_DIR)/inputs.sha,$(FLOW_DIR)/floorplan.tcl))
$(eval $(call stage_stamp,2_macros,$(RESULTS_DIR)/1_floorplan.sha,$(FLOW_DIR)/macros.tcl))
$(eval $(call stage_stamp,3_pins,$(RESULTS_DIR)/2_macros.sha,$(FLOW_DIR)/pins.tcl $(FLOW_DIR)/pins.py $(FLOW_DIR)/layout_data.py))
$(eval $(call stage_stamp,4_scan,$(RESULTS_DIR)/3_pins.sha,$(FLOW_DIR)/scan_swap.tcl))
$(eval $(call stage_stamp,5_pdn,$(RESULTS_DIR)/4_scan.sha,$(FLOW_DIR)/pdn.tcl))
$(eval $(call stage_stamp,6_place,$(RESULTS_DIR)/5_pdn.sha,$(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/spares.tcl))
$(eval $(call stage_stamp,7_repair,$(RESULTS_DIR)/6_place.sha,$(FLOW_DIR)/repair.tcl))

$(RESULTS_DIR)/1_floorplan.odb: $(RESULTS_DIR)/1_floorplan.sha | $(NETLIST)
	$(call logged,$(LOG_DIR)/1_floorplan.log,$(call pnr_stage,$(FLOW_DIR)/floorplan.tcl))

$(RESULTS_DIR)/2_macros.odb: $(RESULTS_DIR)/2_macros.sha | $(RESULTS_DIR)/1_floorplan.odb
	$(call logged,$(LOG_DIR)/2_macros.log,$(call pnr_stage,$(FLOW_DIR)/macros.tcl))

$(RESULTS_DIR)/3_pins.odb: $(RESULTS_DIR)/3_pins.sha | $(RESULTS_DIR)/2_macros.odb
	python3 $(FLOW_DIR)/pins.py --def $(RESULTS_DIR)/2_macros.def --settings $(FLOW_DIR)/settings.tcl \
	    $(OUTLINE_TCL) --lef $(MACRO_LEFS) --output $(RESULTS_DIR)/pin_places.tcl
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

# Clock tree, routing and the ECO stage, outside CI
$(eval $(call stage_stamp,8_cts,$(RESULTS_DIR)/7_repair.sha,$(FLOW_DIR)/cts.tcl $(PNR_HOOKS)))
$(eval $(call stage_stamp,9_groute,$(RESULTS_DIR)/8_cts.sha,$(FLOW_DIR)/groute.tcl))
$(eval $(call stage_stamp,10_route,$(RESULTS_DIR)/9_groute.sha,$(FLOW_DIR)/route.tcl))
$(eval $(call stage_stamp,11_eco,$(RESULTS_DIR)/10_route.sha,$(FLOW_DIR)/eco.tcl))

$(RESULTS_DIR)/8_cts.odb: $(RESULTS_DIR)/8_cts.sha | $(RESULTS_DIR)/7_repair.odb
	$(call logged,$(LOG_DIR)/8_cts.log,$(call pnr_stage,$(FLOW_DIR)/cts.tcl))
	@cat $(REPORTS_DIR)/8_cts.rpt $(REPORTS_DIR)/8_cts_clocks.rpt

$(RESULTS_DIR)/9_groute.odb: $(RESULTS_DIR)/9_groute.sha | $(RESULTS_DIR)/8_cts.odb
	$(call logged,$(LOG_DIR)/9_groute.log,$(call pnr_stage,$(FLOW_DIR)/groute.tcl))
	@cat $(REPORTS_DIR)/9_groute.rpt $(REPORTS_DIR)/9_groute_clocks.rpt

$(RESULTS_DIR)/10_route.odb: $(RESULTS_DIR)/10_route.sha | $(RESULTS_DIR)/9_groute.odb
	$(call logged,$(LOG_DIR)/10_route.log,$(call pnr_stage,$(FLOW_DIR)/route.tcl))
	@cat $(REPORTS_DIR)/10_route.rpt

$(RESULTS_DIR)/11_eco.odb: $(RESULTS_DIR)/11_eco.sha | $(RESULTS_DIR)/10_route.odb
	$(call logged,$(LOG_DIR)/11_eco.log,$(call pnr_stage,$(FLOW_DIR)/eco.tcl))
	@cat $(REPORTS_DIR)/11_eco.rpt

# Metal fill, which writes the final database, DEF and netlist
$(eval $(call stage_stamp,12_fill,$(RESULTS_DIR)/11_eco.sha,$(FLOW_DIR)/fill.tcl $(FLOW_DIR)/fill_rules.json))

$(RESULTS_DIR)/12_fill.odb $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v &: \
        $(RESULTS_DIR)/12_fill.sha | $(RESULTS_DIR)/11_eco.odb
	$(call logged,$(LOG_DIR)/12_fill.log,$(call pnr_stage,$(FLOW_DIR)/fill.tcl))
	@cat $(REPORTS_DIR)/12_fill.rpt

# GDS, with the cells' and SRAMs' layouts from the kit
STREAM_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
              $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def $(FLOW_DIR)/stream.py
	$(call logged,$(LOG_DIR)/13_gds.log,klayout -zz -r $(FLOW_DIR)/stream.py \
	    -rd design_def=$(FLOW_BUILD)/final.def -rd output_gds=$@ -rd technology=$(PLATFORM_DIR)/sg13g2.lyt \
	    -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
	    -rd gds_files="$(STREAM_GDS)")
	@grep '^stream.py:' $(LOG_DIR)/13_gds.log

# Picture of the routed design
doc/layout.png: $(FLOW_BUILD)/final.def $(FLOW_DIR)/picture.tcl
	$(call logged,$(LOG_DIR)/picture_routed.log,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/final.def \
	    PICTURE_PNG=$@ PICTURE_WIDTH=800 PICTURE_ROUTED=1 openroad -no_splash -exit $(FLOW_DIR)/picture.tcl)

cts: $(RESULTS_DIR)/8_cts.odb

route: $(RESULTS_DIR)/10_route.odb

eco: $(RESULTS_DIR)/11_eco.odb

gds: $(FLOW_BUILD)/final.gds

layout: gds doc/layout.png

# CI: checks of the placed design
CHECK_PLACED = python3 $(FLOW_DIR)/check_placed.py --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)

# The bad layouts and abstracts are drawn for the outline in use, and each
# must fail on the one fault that it was drawn with.
BAD_CASE_DIR := $(FLOW_BUILD)/bad_cases
BAD_CASES = python3 tests/cases/bad_layouts.py --settings $(FLOW_DIR)/settings.tcl $(OUTLINE_TCL) \
    --lef $(MACRO_LEFS) --output $(BAD_CASE_DIR)

flow-checks: $(RESULTS_DIR)/7_repair.odb
	$(call logged,$(LOG_DIR)/ci_check.log,$(call pnr_stage,$(FLOW_DIR)/ci_check.tcl))
	@cat $(REPORTS_DIR)/ci_check.rpt

check-placed: $(RESULTS_DIR)/7_repair.odb
	$(CHECK_PLACED) --settings $(FLOW_DIR)/settings.tcl $(OUTLINE_TCL) --def $(RESULTS_DIR)/7_repair.def

# Each bad case names the check that must fail on it in its first line
check-placed-bad:
	@$(BAD_CASES)
	@mkdir -p $(LOG_DIR)
	@cases=$$(ls $(BAD_CASE_DIR)/check_placed/*.def 2>/dev/null); \
	test -n "$$cases" || { echo "no bad cases found"; exit 1; }; \
	for case in $$cases; do \
	    check=$$(sed -n '1s/^# check: *//p' $$case); \
	    log=$(LOG_DIR)/bad_$$(basename $$case .def).log; \
	    if $(CHECK_PLACED) --settings $(FLOW_DIR)/settings.tcl $(OUTLINE_TCL) \
	        --def $$case --only $$check > $$log 2>&1; then \
	        echo "$$case: check $$check passed a bad layout"; exit 1; \
	    elif ! grep -q "^check $$check *FAIL" $$log; then \
	        echo "$$case: check $$check did not run"; cat $$log; exit 1; \
	    else \
	        echo "$$case: $$(grep "^check $$check" $$log)"; \
	    fi; \
	done

ci-flow: flow-checks flow-checks-bad check-placed check-placed-bad

# The same check on the routed layout, whose utilization counts the clock
# tree and the hold buffers too
check-final: $(FLOW_BUILD)/final.def
	$(CHECK_PLACED) --settings $(FLOW_DIR)/settings.tcl $(OUTLINE_TCL) --def $(FLOW_BUILD)/final.def

# Feed points of the IR analysis, from the routed grid
POWER_SOURCES ?= signoff/saic_eq_power.toml

power-sources: $(FLOW_BUILD)/final.def
	python3 $(FLOW_DIR)/power_sources.py --def $(FLOW_BUILD)/final.def --output $(POWER_SOURCES)

# Equivalence of the netlists and the RTL
# The layout adds the scan chains, so scan_en and test_mode are held at 0 and
# the scan outputs are compared in neither design.
EQUIV_DIR := build/equiv
EQUIV_CLOCKS := core_clk axi_clk
EQUIV_HELD := scan_en=0 test_mode=0
LAYOUT_PORTS := scan_out
EQUIV_LIBERTY := $(SLOW_LIB_STDCELL) $(SLOW_LIB_MACROS)
EQUIV_BUDGET_S := 1800
EQUIV_NAME ?= placed
PLACED_NETLIST ?= $(RESULTS_DIR)/7_repair.v
DROP_PORTS = python3 $(FLOW_DIR)/drop_ports.py $(foreach port,$(LAYOUT_PORTS),--port $(port))

$(RESULTS_DIR)/7_repair.v: $(RESULTS_DIR)/7_repair.odb $(FLOW_DIR)/netlist.tcl
	$(call logged,$(LOG_DIR)/netlist.log,$(call pnr_stage,$(FLOW_DIR)/netlist.tcl))

$(EQUIV_DIR)/design.tcl: $(SYNTH_DIR)/inputs.sha
	@mkdir -p $(dir $@)
	python3 $(FLOW_DIR)/design_tcl.py $(DESIGN_JSON) $@

$(EQUIV_DIR)/reference/$(DESIGN_TOP).v: $(EQUIV_DIR)/design.tcl tools/equiv_ref.tcl
	$(call logged,$(LOG_DIR)/equiv_reference.log,$(call equiv_reference,$<,$@,$(LAYOUT_PORTS)))

# The hints belong to the netlist only if their synthesis wrote it byte for
# byte.
$(EQUIV_DIR)/synth/hints/hints.lec: $(EQUIV_DIR)/design.tcl tools/equiv_hints.tcl $(NETLIST)
	$(call logged,$(LOG_DIR)/equiv_hints.log,$(call equiv_hints,$<,$(EQUIV_DIR)/synth))
	@cmp $(EQUIV_DIR)/synth/$(DESIGN_TOP).v $(NETLIST) || { rm -f $@; echo "the hints' synthesis differs from $(NETLIST)"; exit 1; }

EQUIV_INPUTS := $(EQUIV_DIR)/reference/$(DESIGN_TOP).v $(EQUIV_DIR)/synth/hints/hints.lec

# $(call prove,TEMPLATE,NAME,GOLDEN,NETLIST): the checker's inputs lie one
# folder below its job
define prove
@mkdir -p $(EQUIV_DIR)/$(2)
$(DROP_PORTS) $(4) $(EQUIV_DIR)/$(2)/$(DESIGN_TOP).v
@$(call equiv_job,$(1),$(EQUIV_DIR)/$(2).yaml,$(3),$(2)/$(DESIGN_TOP).v,$(2).json,synth/hints)
$(call logged,$(LOG_DIR)/equiv_$(2).log,$(call equiv_check,$(EQUIV_DIR)/$(2).yaml))
@echo "$(2): $$($(call equiv_verdict,$(LOG_DIR)/equiv_$(2).log))"
endef

equiv-synth: $(EQUIV_INPUTS) $(NETLIST)
	$(call prove,rtl,synthesized,reference/$(DESIGN_TOP).v,$(NETLIST))

# The placed netlist is proved against the synthesized one, flop by flop, and
# so against the RTL. A direct proof against the RTL found no answer in ten
# minutes, where the two steps take under a minute.
equiv: equiv-synth $(PLACED_NETLIST)
	$(call prove,layout,$(EQUIV_NAME),synthesized/$(DESIGN_TOP).v,$(PLACED_NETLIST))

# $(call prove_bad,NAME,NETLIST,POINTS): the layout step on a bad netlist
# must end NOT-EQUIVALENT with differences at POINTS and nowhere else
define prove_bad
@mkdir -p $(EQUIV_DIR)/$(1) $(LOG_DIR)
$(DROP_PORTS) $(2) $(EQUIV_DIR)/$(1)/$(DESIGN_TOP).v
@$(call equiv_job,layout,$(EQUIV_DIR)/$(1).yaml,synthesized/$(DESIGN_TOP).v,$(1)/$(DESIGN_TOP).v,$(1).json,synth/hints)
@log=$(LOG_DIR)/equiv_$(1).log; rm -f $$log; \
if ( $(call equiv_check,$(EQUIV_DIR)/$(1).yaml) ) > $$log 2>&1; then \
    echo "$(1): the layout step passed a bad netlist"; exit 1; fi; \
verdict=$$($(call equiv_verdict,$$log)); \
found=$$($(call equiv_differences,$$log) | sort | tr '\n' ' '); \
expected=$$(printf '%s\n' $(foreach point,$(3),'$(point)') | sort | tr '\n' ' '); \
echo "$(1): $${verdict:-no verdict, see $$log}" | cut -c1-160; \
echo "$(1): differences at $$found"; \
case "$$verdict" in *"(exit 1)"*) ;; *) echo "$(1): no difference was found"; exit 1 ;; esac; \
test "$$found" = "$$expected" || { echo "$(1): expected differences at $$expected"; exit 1; }
endef

# Bad case of the layout step in reset: a copy of the placed netlist in
# which the synchronous reset of the AXI4-Lite write ready no longer reaches
# its data pin must differ at that register alone
EQUIV_RESET_REGISTER := u_axil_regs.write_ready$$
EQUIV_RESET_DRIVER := u_axi_reset.u_bypass
EQUIV_RESET_POINTS := u_axil_regs.write_ready$$_SDFF_PP0_:data
EQUIV_RESET_NAME ?= reset_bad

equiv-reset-bad: equiv-synth $(PLACED_NETLIST)
	@mkdir -p $(EQUIV_DIR)/bad_netlists
	python3 tests/cases/cut_sync_reset.py $(PLACED_NETLIST) $(EQUIV_DIR)/bad_netlists/$(EQUIV_RESET_NAME).v \
	    --register '$(EQUIV_RESET_REGISTER)' --reset-driver $(EQUIV_RESET_DRIVER) --inactive 1
	$(call prove_bad,$(EQUIV_RESET_NAME),$(EQUIV_DIR)/bad_netlists/$(EQUIV_RESET_NAME).v,$(EQUIV_RESET_POINTS))

# Any other bad netlist: EQUIV_BAD_NETLIST must differ at EQUIV_BAD_POINTS alone
equiv-layout-bad: equiv-synth
	@test -n "$(EQUIV_BAD_NETLIST)" -a -n "$(EQUIV_BAD_NAME)" -a -n "$(EQUIV_BAD_POINTS)" \
	    || { echo "equiv-layout-bad needs EQUIV_BAD_NETLIST, EQUIV_BAD_NAME and EQUIV_BAD_POINTS"; exit 1; }
	$(call prove_bad,$(EQUIV_BAD_NAME),$(EQUIV_BAD_NETLIST),$(EQUIV_BAD_POINTS))

# Early sign-off of the placed design
# Constraints and taps only, so SIGNOFF PARTIAL is the best verdict there is.
SIGNOFF ?= signoff
EARLY_CONFIG ?= signoff/saic_eq_156.toml
EARLY_DIR := build/signoff/early

early: $(RESULTS_DIR)/7_repair.odb
	@mkdir -p $(LOG_DIR)
	@$(SIGNOFF) run $(EARLY_CONFIG) -j 4 --early $(RESULTS_DIR)/7_repair.def --out $(EARLY_DIR) \
	    > $(LOG_DIR)/early.log 2>&1; status=$$?; \
	cat $(LOG_DIR)/early.log; \
	verdict=$$(grep '^SIGNOFF ' $(LOG_DIR)/early.log | tail -n 1); \
	case "$$status $$verdict" in \
	    "0 SIGNOFF PARTIAL "*) ;; \
	    *) echo "early sign-off failed with exit $$status: $${verdict:-no verdict}"; exit 1 ;; \
	esac


# Clock trees of the final layout, with the sign-off run's parasitics, or
# with its own extraction where that run has none
SIGNOFF_OUT ?= build/signoff/saic_eq_156
CLOCK_REPORT_ODB ?= $(FLOW_BUILD)/final.odb
CLOCK_REPORT_FILE ?= $(REPORTS_DIR)/clock_trees.rpt

clock-report:
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	$(call logged,$(LOG_DIR)/clock_report.log,CLOCK_REPORT_ODB=$(CLOCK_REPORT_ODB) \
	    CLOCK_REPORT_SPEF_DIR=$(SIGNOFF_OUT)/parasitics CLOCK_REPORT_FILE=$(CLOCK_REPORT_FILE) \
	    $(call pnr_stage,$(FLOW_DIR)/clock_report.tcl))
	@cat $(CLOCK_REPORT_FILE)

# The same script on the placed design, which has no clock tree yet, must fail
clock-report-bad: $(RESULTS_DIR)/7_repair.odb
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	@rm -f $(REPORTS_DIR)/clock_trees_bad.rpt
	@if CLOCK_REPORT_ODB=$(RESULTS_DIR)/7_repair.odb CLOCK_REPORT_SPEF_DIR= \
	    CLOCK_REPORT_FILE=$(REPORTS_DIR)/clock_trees_bad.rpt $(call pnr_stage,$(FLOW_DIR)/clock_report.tcl) \
	    > $(LOG_DIR)/clock_report_bad.log 2>&1; then \
	    echo "clock report passed a layout without clock trees"; exit 1; \
	elif ! grep -q "^check tree/.*FAIL" $(REPORTS_DIR)/clock_trees_bad.rpt; then \
	    echo "clock report did not run on the placed design"; tail -n 20 $(LOG_DIR)/clock_report_bad.log; exit 1; \
	else \
	    grep "FAIL" $(REPORTS_DIR)/clock_trees_bad.rpt; \
	fi

# A copy of the final layout with one SRAM clock pin moved up to the root of
# its tree must fail the macro check on that pin
.PHONY: clock-report-macro-bad
CLOCK_BAD_PIN := u_soft_ram.u_macro/A_CLK
CLOCK_BAD_ODB := $(FLOW_BUILD)/bad_cases/clock/macro_on_root.odb

clock-report-macro-bad:
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR) $(dir $(CLOCK_BAD_ODB))
	@rm -f $(CLOCK_BAD_ODB) $(REPORTS_DIR)/clock_trees_macro_bad.rpt
	@$(call logged,$(LOG_DIR)/clock_bad_case.log,CLOCK_REPORT_ODB=$(CLOCK_REPORT_ODB) CLOCK_BAD_ODB=$(CLOCK_BAD_ODB) \
	    CLOCK_BAD_PIN=$(CLOCK_BAD_PIN) CLOCK_BAD_CLOCK=core_clk $(call pnr_stage,$(FLOW_DIR)/clock_bad_case.tcl))
	@grep '^moved ' $(LOG_DIR)/clock_bad_case.log
	@if CLOCK_REPORT_ODB=$(CLOCK_BAD_ODB) CLOCK_REPORT_SPEF_DIR= \
	    CLOCK_REPORT_FILE=$(REPORTS_DIR)/clock_trees_macro_bad.rpt $(call pnr_stage,$(FLOW_DIR)/clock_report.tcl) \
	    > $(LOG_DIR)/clock_report_macro_bad.log 2>&1; then \
	    echo "clock report passed an SRAM clocked from the root of its tree"; exit 1; \
	elif ! grep -q "^check macro/$(CLOCK_BAD_PIN)/slow *FAIL" $(REPORTS_DIR)/clock_trees_macro_bad.rpt; then \
	    echo "clock report did not judge $(CLOCK_BAD_PIN)"; tail -n 20 $(LOG_DIR)/clock_report_macro_bad.log; exit 1; \
	else \
	    grep "FAIL" $(REPORTS_DIR)/clock_trees_macro_bad.rpt; \
	fi

# Worst setup paths of the final layout with the sign-off run's slow
# extraction, each cell with its place, the QR boundary's path that bound
# releases 2.0 and 2.1, and the sample buffers' bank select, second in 3.0
.PHONY: worst-paths
WORST_PATHS_FILE ?= $(REPORTS_DIR)/worst_paths.rpt
WORST_PATHS_NAMED := {u_eq_solver.u_boundary.valid\[10\]$$_SDFF_PP0_} {u_eq_solver.u_boundary.m3_product\[25\]$$_DFF_P_} \
    {u_eq_control.bank_select$$_SDFFE_PP0P_} {u_row_builder.row_data\[62\]$$_DFF_P_}

worst-paths:
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	$(call logged,$(LOG_DIR)/worst_paths.log,WORST_PATHS_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	    WORST_PATHS_FILE=$(WORST_PATHS_FILE) WORST_PATHS_COUNT=5 WORST_PATHS_NAMED='$(WORST_PATHS_NAMED)' \
	    $(call pnr_stage,$(FLOW_DIR)/worst_paths.tcl))
	@grep -E "^(Startpoint|Endpoint|Manhattan)|slack \(" $(WORST_PATHS_FILE)

# Hand-off views: GDS, LEF abstract, Liberty at the slow and fast corners,
# netlist, SPEF, the constraints of both modes (func at both speed grades)
# and the model's vectors, from
# the final layout and the sign-off run's extraction
VIEWS_DIR := build/views
VIEWS_ENV = VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(FLOW_BUILD)/final.odb VIEWS_SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
    VIEWS_SPEF_SLOW=slow_1p08V_125C.spef VIEWS_SPEF_FAST=fast_1p32V_m40C.spef VIEWS_SDC_DIR=constraints
VECTOR_CASES := workload lengths edges config tsc

.PHONY: pin-table check-lef check-lef-bad

views: $(FLOW_BUILD)/final.gds
	@test -f $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef || { echo "no extraction in $(SIGNOFF_OUT)"; exit 1; }
	@test -f $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef || { echo "no extraction in $(SIGNOFF_OUT)"; exit 1; }
	@rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	@for view in layout func shift slow fast; do \
	    $(call logged,$(LOG_DIR)/views_$$view.log,$(VIEWS_ENV) VIEWS_CORNER=$$view \
	        $(call pnr_stage,$(FLOW_DIR)/views.tcl)) || exit 1; \
	done
	@$(call logged,$(LOG_DIR)/views_func_143.log,$(VIEWS_ENV) VIEWS_CORNER=func CORE_PERIOD_NS=6.993 \
	    $(call pnr_stage,$(FLOW_DIR)/views.tcl))
	@grep '^abstract_outline.py:' $(LOG_DIR)/views_layout.log
	cp $(FLOW_BUILD)/final.gds $(VIEWS_DIR)/saic_eq.gds
	cp $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef $(VIEWS_DIR)/
	rm -rf $(VIEWS_DIR)/vectors && mkdir -p $(VIEWS_DIR)/vectors
	cp -r $(addprefix tests/cases/,$(VECTOR_CASES) README.rst) $(VIEWS_DIR)/vectors/
	@ls -l $(VIEWS_DIR)

# Pin table of the integration notes, from the routed layout and its views.
# It reads what is there and never starts the layout.
pin-table:
	@python3 $(FLOW_DIR)/pin_table.py --def $(FLOW_BUILD)/final.def --liberty $(VIEWS_DIR)/saic_eq_slow.lib

# The abstract against the outline and the routed pins
CHECK_LEF = python3 $(FLOW_DIR)/check_lef.py

check-lef:
	$(CHECK_LEF) --lef $(VIEWS_DIR)/saic_eq.lef --def $(FLOW_BUILD)/final.def --outline $(OUTLINE_TCL)

# Each bad abstract names the check that must fail on it in its first line
check-lef-bad:
	@$(BAD_CASES)
	@mkdir -p $(LOG_DIR)
	@cases=$$(ls $(BAD_CASE_DIR)/check_lef/*.lef 2>/dev/null); \
	test -n "$$cases" || { echo "no bad abstracts found"; exit 1; }; \
	for case in $$cases; do \
	    check=$$(sed -n '1s/^# check: *\([a-z_]*\).*/\1/p' $$case); \
	    log=$(LOG_DIR)/bad_lef_$$(basename $$case .lef).log; \
	    if $(CHECK_LEF) --lef $$case --def $(BAD_CASE_DIR)/check_lef/block.def --outline $(OUTLINE_TCL) \
	        --only $$check > $$log 2>&1; then \
	        echo "$$case: check $$check passed a bad abstract"; exit 1; \
	    elif ! grep -q "^check $$check *FAIL" $$log; then \
	        echo "$$case: check $$check did not run"; cat $$log; exit 1; \
	    else \
	        echo "$$case: $$(grep "^check $$check" $$log)"; \
	    fi; \
	done

# Failing endpoints of the final layout by unit and by cause, with the
# sign-off run's extraction, at the period in CORE_PERIOD_NS (flow/
# timing_classes.tcl writes one line an endpoint, a session a corner;
# flow/timing_classes.py groups them)
.PHONY: timing-classes
TIMING_CLASSES_ODB ?= $(FLOW_BUILD)/final.odb
TIMING_CLASSES_DIR ?= $(REPORTS_DIR)/timing_classes
TIMING_CLASSES_SCRIPT ?= $(FLOW_DIR)/timing_classes.tcl
TIMING_SPEF_slow := slow_1p08V_125C.spef
TIMING_SPEF_fast := fast_1p32V_m40C.spef
TIMING_CHECKS_slow := setup hold
TIMING_CHECKS_fast := hold

timing-classes:
	@mkdir -p $(TIMING_CLASSES_DIR) $(LOG_DIR)
	@rm -f $(TIMING_CLASSES_DIR)/*.json $(TIMING_CLASSES_DIR)/*.fanout
	@for corner in slow fast; do \
	    case $$corner in slow) spef=$(TIMING_SPEF_slow); checks="$(TIMING_CHECKS_slow)";; \
	                     fast) spef=$(TIMING_SPEF_fast); checks="$(TIMING_CHECKS_fast)";; esac; \
	    TIMING_CLASSES_CORNER=$$corner TIMING_CLASSES_ODB=$(TIMING_CLASSES_ODB) \
	    TIMING_CLASSES_SPEF=$(SIGNOFF_OUT)/parasitics/$$spef TIMING_CLASSES_CHECKS="$$checks" \
	    TIMING_CLASSES_PREFIX=$(TIMING_CLASSES_DIR)/$$corner \
	    $(call pnr_stage,$(TIMING_CLASSES_SCRIPT)) > $(LOG_DIR)/timing_classes_$$corner.log 2>&1 & \
	done; wait
	@grep -h "^timing_classes.tcl:" $(LOG_DIR)/timing_classes_slow.log $(LOG_DIR)/timing_classes_fast.log \
	    || { tail -n 20 $(LOG_DIR)/timing_classes_slow.log $(LOG_DIR)/timing_classes_fast.log; exit 1; }
	python3 $(FLOW_DIR)/timing_classes.py --dir $(TIMING_CLASSES_DIR) --period $(CORE_PERIOD_NS) \
	    > $(TIMING_CLASSES_DIR)/classes.rst
	@cat $(TIMING_CLASSES_DIR)/classes.rst

# The grouping must fail on a folder without the corner sessions' reports
.PHONY: timing-classes-bad
timing-classes-bad:
	@rm -rf build/timing_classes_bad && mkdir -p build/timing_classes_bad
	@if python3 $(FLOW_DIR)/timing_classes.py --dir build/timing_classes_bad --period $(CORE_PERIOD_NS) \
	    > build/timing_classes_bad/out.log 2>&1; then echo "timing classes passed an empty folder"; exit 1; \
	else echo "timing-classes-bad: $$(tail -n 1 build/timing_classes_bad/out.log)"; fi

# Area account of this layout against release 4.0's (the slot reference), by
# class, with the hold buffers that each stage put in (flow/area_account.py)
.PHONY: area-account
area-account: $(SLOT_DEF)
	@python3 $(FLOW_DIR)/area_account.py 4.0=$(SLOT_DEF),$(SLOT_DIR)/build/flow/logs \
	    5.0=$(FLOW_BUILD)/final.def,$(LOG_DIR) --lef $(SC_LEF) $(MACRO_LEFS)
