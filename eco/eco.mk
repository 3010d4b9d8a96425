# Release 3.1: the AXI4-Lite readies gated in reset, as a metal-only ECO on
# the spare cells of the routed 3.0 layout
#
# rtl/, tb/ and the flow stay as 3.0. The change lives in two patches, one of
# the RTL and one that only adds to the testbench. They are applied to a
# copy, which is synthesized with the block's script and settings, and the
# ECO stage rewires spare cells of the routed 3.0 layout in metal alone.

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_BASE_SRC := $(ECO_BUILD)/src_3p0
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RUNS := axil_port
ECO_CONFIG := signoff/saic_eq_eco.toml

.PHONY: eco-src eco-src-3p0 eco-synth eco-bench

# $(call eco_copy,FOLDER,PATCHES): the project's RTL and testbench with the patches
define eco_copy
rm -rf $(1)/rtl $(1)/tb
mkdir -p $(1)/tb
cp -r rtl $(1)/rtl
cp tb/saic_eq_tb.sv tb/sram_models.sv $(1)/tb/
for patch in $(2); do patch -p1 --no-backup-if-mismatch -s -d $(1) < $$patch || exit 1; done
python3 eco/design_json.py $(DESIGN_JSON) --copy $(1) $(addprefix --run ,$(ECO_RUNS)) --output $(1)/design.json
endef

# The 3.1 copy, with both patches
$(ECO_SRC)/inputs.sha: FORCE
	@mkdir -p $(ECO_SRC)
	@python3 $(FLOW_DIR)/stamp.py $@ $(ECO_PATCHES) eco/design_json.py $(DESIGN_JSON) rtl/*.sv tb/saic_eq_tb.sv tb/sram_models.sv

$(ECO_SRC)/design.json: $(ECO_SRC)/inputs.sha
	$(call eco_copy,$(ECO_SRC),$(ECO_PATCHES))

eco-src: $(ECO_SRC)/design.json

# The 3.0 RTL with the new testbench runs, on which the G1 case must fail
$(ECO_BASE_SRC)/inputs.sha: FORCE
	@mkdir -p $(ECO_BASE_SRC)
	@python3 $(FLOW_DIR)/stamp.py $@ eco/tb.patch eco/design_json.py $(DESIGN_JSON) rtl/*.sv tb/saic_eq_tb.sv tb/sram_models.sv

$(ECO_BASE_SRC)/design.json: $(ECO_BASE_SRC)/inputs.sha
	$(call eco_copy,$(ECO_BASE_SRC),eco/tb.patch)

eco-src-3p0: $(ECO_BASE_SRC)/design.json

# Synthesis of the 3.1 copy, with the block's script and settings, building
# its operators as the 3.0 synthesis built them (ECO record of release 3.1,
# section Equivalence). First the 3.0 synthesis again with the record of its
# choices: its netlist must equal the flow's byte for byte, so the record is
# that of the 3.0 netlist, which the ECO'd layout keeps.
ECO_CHOICES_DIR := $(ECO_BUILD)/choices_3p0
ECO_CHOICES := $(ECO_CHOICES_DIR)/choices.txt

$(ECO_CHOICES_DIR)/inputs.sha: $(SYNTH_DIR)/inputs.sha FORCE
	@mkdir -p $(ECO_CHOICES_DIR)
	@$(STAMP) $@ $(SYNTH_DIR)/inputs.sha tools/synth.tcl tools/synth_choices.tcl

$(ECO_CHOICES): $(ECO_CHOICES_DIR)/inputs.sha | $(NETLIST)
	$(call logged,$(ECO_BUILD)/logs/synth_choices.log,$(call synth_choices,$(SYNTH_DIR)/design.tcl,$(ECO_CHOICES_DIR)))
	@cmp $(ECO_CHOICES_DIR)/$(DESIGN_TOP).v $(NETLIST) || { echo "the recorded synthesis differs from the flow's"; exit 1; }
	@echo "choices of the 3.0 synthesis: $$(grep -vc '^#' $@) lines, netlist equal to $(NETLIST)"

ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v

$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_SRC)/design.json $(ECO_CHOICES) FORCE
	@$(STAMP) $@ --design $(ECO_SRC)/design.json tools/synth.tcl tools/synth_like.tcl $(ECO_CHOICES) $(SDC_FUNC) \
	    $(FLOW_DIR)/design_tcl.py --text "$(SYNTH_VERSION)" --text "$(DONT_USE_CELLS)" --text "$(KIT_TEXT)"

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha
	python3 $(FLOW_DIR)/design_tcl.py $(ECO_SRC)/design.json $(ECO_SYNTH_DIR)/design.tcl
	$(call logged,$(ECO_BUILD)/logs/synth.log,$(call synth_like,$(ECO_SYNTH_DIR)/design.tcl,$(ECO_SYNTH_DIR),$(ECO_CHOICES)))
	@grep -h 'FLOW-063' $(ECO_BUILD)/logs/synth.log
	@cat $(ECO_SYNTH_DIR)/results.txt

eco-synth: $(ECO_NETLIST)

# CI: the lock, the design and every testbench run on the 3.1 copy
eco-bench: $(ECO_SRC)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_bench

# The ECO on the routed 3.0 layout with its fill
# Edit the netlist on spare cells, trim the kept nets' wiring, route the
# touched nets in a scratch session, splice their routes and make room in the
# fill, then write the views and stream the GDS. The own checks of the ECO'd
# layout call the 3.0 targets with FLOW_BUILD set to the ECO's folder, so
# these rules stand only when it is not.
ECO_FLOW := $(ECO_BUILD)/flow
ECO_RESULTS := $(ECO_FLOW)/results
ECO_ENV = FLOW_BUILD=$(ECO_FLOW) RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_FLOW)/reports \
    ECO_START_ODB=$(FLOW_BUILD)/final.odb

.PHONY: eco-layout eco-picture

ifneq ($(FLOW_BUILD),$(ECO_FLOW))
$(ECO_RESULTS)/eco.sha: $(RESULTS_DIR)/12_fill.sha FORCE
	@mkdir -p $(ECO_RESULTS)
	@$(STAMP) $@ $(RESULTS_DIR)/12_fill.sha $(LAYOUT_INPUTS) eco/eco.tcl eco/route.tcl eco/final.tcl \
	    eco/splice_def.py $(FLOW_DIR)/fill_rules.json --text "$(PNR_VERSION) $(FLOW_THREADS)" --text "$(KIT_TEXT)"

$(ECO_FLOW)/final.def: $(ECO_RESULTS)/eco.sha | $(FLOW_BUILD)/final.odb
	rm -f $(ECO_RESULTS)/eco_*
	$(call logged,$(ECO_FLOW)/logs/eco_edit.log,$(ECO_ENV) $(call pnr_stage,eco/eco.tcl))
	@grep '^ECO' $(ECO_FLOW)/logs/eco_edit.log
	python3 eco/splice_def.py trim $(ECO_RESULTS)/eco_edit.def $(ECO_RESULTS)/eco_patched.def \
	    --trim $(ECO_RESULTS)/eco_trim.txt
	$(call logged,$(ECO_FLOW)/logs/eco_route.log,$(ECO_ENV) $(call pnr_stage,eco/route.tcl))
	@grep '^route.tcl:' $(ECO_FLOW)/logs/eco_route.log
	python3 eco/splice_def.py splice $(ECO_RESULTS)/eco_patched.def $(ECO_RESULTS)/eco_spliced.def \
	    --routed $(ECO_RESULTS)/eco_scratch.def --nets $(ECO_RESULTS)/eco_nets.txt \
	    --shapes $(ECO_RESULTS)/eco_shapes.txt --fill-rules $(FLOW_DIR)/fill_rules.json --tech-lef $(TECH_LEF)
	cp $(ECO_RESULTS)/eco_spliced.def $@
	$(call logged,$(ECO_FLOW)/logs/eco_final.log,$(ECO_ENV) $(call pnr_stage,eco/final.tcl))
	@cat $(ECO_FLOW)/reports/eco.rpt

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def $(FLOW_DIR)/stream.py
	$(call logged,$(ECO_FLOW)/logs/gds.log,klayout -zz -r $(FLOW_DIR)/stream.py \
	    -rd design_def=$(ECO_FLOW)/final.def -rd output_gds=$@ -rd technology=$(PLATFORM_DIR)/sg13g2.lyt \
	    -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
	    -rd gds_files="$(STREAM_GDS)")
	@grep '^stream.py:' $(ECO_FLOW)/logs/gds.log

eco-layout: $(ECO_FLOW)/final.gds
endif

# Picture of the ECO'd layout for the README
eco-picture: $(ECO_FLOW)/final.def
	$(call logged,$(ECO_FLOW)/logs/picture.log,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FLOW)/final.def \
	    PICTURE_PNG=doc/layout.png PICTURE_WIDTH=800 PICTURE_ROUTED=1 openroad -no_splash -exit $(FLOW_DIR)/picture.tcl)

# Setup at the slow corner and hold at the fast one into the ready ports; with
# CHANGED_LAYOUT=3p0 the same report on the 3.0 layout and its sign-off run
ECO_SIGNOFF_OUT ?= build/signoff/saic_eq_eco
CHANGED_LAYOUT ?= 3p1
CHANGED_ODB = $(if $(filter 3p0,$(CHANGED_LAYOUT)),$(FLOW_BUILD)/final.odb,$(ECO_FLOW)/final.odb)
CHANGED_OUT = $(if $(filter 3p0,$(CHANGED_LAYOUT)),$(SIGNOFF_OUT),$(ECO_SIGNOFF_OUT))

.PHONY: eco-changed-paths
eco-changed-paths: $(ECO_FLOW)/final.def
	@for corner in slow fast; do \
	    spef=$(CHANGED_OUT)/parasitics/$$( [ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C ).spef; \
	    log=$(ECO_FLOW)/logs/changed_$(CHANGED_LAYOUT)_$$corner.log; \
	    test -f $$spef || { echo "no extraction $$spef"; exit 1; }; \
	    $(call logged,$$log,CHANGED_CORNER=$$corner CHANGED_ODB=$(CHANGED_ODB) \
	        CHANGED_SPEF=$$spef $(call pnr_stage,eco/changed_paths.tcl)) || exit 1; \
	    echo "$$corner:"; grep -E "^(Startpoint|Endpoint)|slack \(|\((MET|VIOLATED)\)$$" $$log | head -n 40; \
	done

# Sign-off of release 3.1 and the own checks on the ECO'd layout
ECO_VIEWS := $(ECO_BUILD)/views
ECO_CHECK_ARGS := FLOW_BUILD=$(ECO_FLOW) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)

.PHONY: eco-views eco-scan-sim eco-scan-sim-bad eco-scan-sim-spare-bad eco-reset-x-sim eco-reset-x-sim-bad
.PHONY: eco-reset-x-sim-rtl eco-clock-report eco-clock-report-macro-bad eco-current-density eco-current-density-bad
.PHONY: eco-density eco-density-bad eco-check-lef

# The hand-off views as the 3.0 target writes them, from the ECO'd layout
ECO_VIEWS_ENV = VIEWS_DIR=$(ECO_VIEWS) VIEWS_ODB=$(ECO_FLOW)/final.odb VIEWS_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics \
    VIEWS_SPEF_SLOW=slow_1p08V_125C.spef VIEWS_SPEF_FAST=fast_1p32V_m40C.spef VIEWS_SDC_DIR=constraints

eco-views: $(ECO_FLOW)/final.gds
	@test -f $(ECO_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef || { echo "no extraction in $(ECO_SIGNOFF_OUT)"; exit 1; }
	@test -f $(ECO_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef || { echo "no extraction in $(ECO_SIGNOFF_OUT)"; exit 1; }
	@rm -rf $(ECO_VIEWS) && mkdir -p $(ECO_VIEWS)
	@for view in layout func shift slow fast; do \
	    $(call logged,$(ECO_FLOW)/logs/views_$$view.log,$(ECO_VIEWS_ENV) VIEWS_CORNER=$$view \
	        $(call pnr_stage,$(FLOW_DIR)/views.tcl)) || exit 1; \
	done
	@grep '^abstract_outline.py:' $(ECO_FLOW)/logs/views_layout.log
	cp $(ECO_FLOW)/final.gds $(ECO_VIEWS)/saic_eq.gds
	cp $(ECO_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef $(ECO_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef $(ECO_VIEWS)/
	rm -rf $(ECO_VIEWS)/vectors && mkdir -p $(ECO_VIEWS)/vectors
	cp -r $(addprefix tests/cases/,$(VECTOR_CASES) README.rst) $(ECO_VIEWS)/vectors/
	@ls -l $(ECO_VIEWS)

eco-scan-sim eco-scan-sim-bad eco-scan-sim-spare-bad eco-reset-x-sim eco-reset-x-sim-bad: $(ECO_FLOW)/final.def
	$(MAKE) --no-print-directory $(patsubst eco-%,%,$@) NETLIST=$(ECO_FLOW)/final.v

eco-reset-x-sim-rtl: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory reset-x-sim-rtl DESIGN_JSON=$(ECO_SRC)/design.json

eco-clock-report: $(ECO_FLOW)/final.def
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_ODB=$(ECO_FLOW)/final.odb \
	    CLOCK_REPORT_FILE=$(ECO_FLOW)/reports/clock_trees.rpt SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)

eco-clock-report-macro-bad: $(ECO_FLOW)/final.def
	$(MAKE) --no-print-directory clock-report-macro-bad CLOCK_REPORT_ODB=$(ECO_FLOW)/final.odb \
	    CLOCK_BAD_ODB=$(ECO_FLOW)/bad_cases/clock/macro_on_root.odb

# The bad currents are cut from the ECO run's files, so they are read
# against the ECO'd layout too
eco-current-density eco-current-density-bad eco-density eco-density-bad: $(ECO_FLOW)/final.gds
	$(MAKE) --no-print-directory $(patsubst eco-%,%,$@) $(ECO_CHECK_ARGS)

eco-check-lef: $(ECO_FLOW)/final.def
	$(MAKE) --no-print-directory check-lef $(ECO_CHECK_ARGS) VIEWS_DIR=$(ECO_VIEWS)

# Equivalence by the project's own proof, as for 3.0: the 3.1 copy's RTL to
# its synthesized netlist, and that netlist to the ECO'd layout's, register
# by register
.PHONY: eco-equiv
ECO_EQUIV_VARS = DESIGN_JSON=$(ECO_SRC)/design.json SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_BUILT=1 EQUIV_CHOICES=$(ECO_CHOICES) \
    EQUIV_DIR=$(ECO_BUILD)/equiv LOG_DIR=$(ECO_FLOW)/logs

eco-equiv: $(ECO_NETLIST) $(ECO_FLOW)/final.def
	$(MAKE) --no-print-directory -f flow/flow.mk equiv $(ECO_EQUIV_VARS) PLACED_NETLIST=$(ECO_FLOW)/final.v EQUIV_NAME=eco_final

# A copy of the ECO'd netlist with one gate changed in the input cone of a
# boundary multiplier register must fail the layout step with a difference,
# not with no answer
ECO_EQUIV_BAD := $(ECO_BUILD)/bad_cases/equiv
ECO_EQUIV_BAD_REGISTER := u_eq_solver.u_boundary.m3_product[25]

.PHONY: eco-equiv-bad eco-equiv-3p0-bad eco-equiv-reset-bad
eco-equiv-bad: $(ECO_NETLIST) $(ECO_FLOW)/final.def
	@rm -rf $(ECO_EQUIV_BAD) && mkdir -p $(ECO_EQUIV_BAD)
	python3 tests/cases/cone_mutant.py $(ECO_FLOW)/final.v $(ECO_EQUIV_BAD)/final.v --register '$(ECO_EQUIV_BAD_REGISTER)'
	@log=$(ECO_FLOW)/logs/equiv_eco_bad.log; rm -f $$log; \
	if $(MAKE) --no-print-directory -f flow/flow.mk equiv $(ECO_EQUIV_VARS) PLACED_NETLIST=$(ECO_EQUIV_BAD)/final.v \
	    EQUIV_NAME=eco_bad > $(ECO_EQUIV_BAD)/make.log 2>&1; then \
	    echo "equivalence passed a changed gate"; exit 1; \
	elif ! grep -h "Verdict:" $$log | tail -n 1 | grep -q "(exit 1)"; then \
	    echo "equivalence did not find the difference"; tail -n 20 $(ECO_EQUIV_BAD)/make.log; exit 1; \
	else \
	    grep -h "Verdict:" $$log | tail -n 1 | sed "s/^.*Verdict: //" | cut -c1-200; \
	fi

# The routed 3.0 netlist, whose readies are ungated, against the 3.1
# synthesis: the layout step must differ at the three readies and nowhere
# else, which it can only see in states in which the AXI reset is asserted
eco-equiv-3p0-bad: $(ECO_NETLIST) $(FLOW_BUILD)/final.def
	$(MAKE) --no-print-directory -f flow/flow.mk equiv-layout-bad $(ECO_EQUIV_VARS) EQUIV_BAD_NAME=eco_3p0_bad \
	    EQUIV_BAD_NETLIST=$(FLOW_BUILD)/final.v EQUIV_BAD_POINTS="s_axil_arready s_axil_awready s_axil_wready"

# The ECO'd netlist with the synchronous reset of the write ready cut
eco-equiv-reset-bad: $(ECO_NETLIST) $(ECO_FLOW)/final.def
	$(MAKE) --no-print-directory -f flow/flow.mk equiv-reset-bad $(ECO_EQUIV_VARS) PLACED_NETLIST=$(ECO_FLOW)/final.v \
	    EQUIV_RESET_NAME=eco_reset_bad
