# Release 2.1: the drop count as a functional ECO on the routed 2.0 database
#
# rtl/, tb/ and the flow stay as 2.0. The change lives in two patches, one
# of the RTL and one that only adds to the testbench. They are applied to a
# copy, which is synthesized with the block's script and settings, and the
# ECO stage brings the changed logic into the routed 2.0 database.

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RUNS := drops
ECO_CONFIG := signoff/saic_eq_eco.toml

.PHONY: eco-src eco-synth eco-layout

# The patched copy: the project's RTL and testbench with both patches, and a
# design description that names them
$(ECO_SRC)/inputs.sha: FORCE
	@mkdir -p $(ECO_SRC)
	@python3 $(FLOW_DIR)/stamp.py $@ $(ECO_PATCHES) eco/design_json.py $(DESIGN_JSON) rtl/*.sv tb/saic_eq_tb.sv tb/sram_models.sv

$(ECO_SRC)/design.json: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC)/tb
	cp -r rtl $(ECO_SRC)/rtl
	cp tb/saic_eq_tb.sv tb/sram_models.sv $(ECO_SRC)/tb/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < eco/rtl.patch
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < eco/tb.patch
	python3 eco/design_json.py $(DESIGN_JSON) --copy $(ECO_SRC) $(addprefix --run ,$(ECO_RUNS)) --output $@

eco-src: $(ECO_SRC)/design.json

# Synthesis of the patched copy, with the block's script and settings
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v

$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_SRC)/design.json FORCE
	@$(STAMP) $@ --design $(ECO_SRC)/design.json tools/synth.tcl $(SDC_FUNC) $(FLOW_DIR)/design_tcl.py \
	    --text "$(SYNTH_VERSION)" --text "$(DONT_USE_CELLS)" --text "$(KIT_TEXT)"

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha
	python3 $(FLOW_DIR)/design_tcl.py $(ECO_SRC)/design.json $(ECO_SYNTH_DIR)/design.tcl
	$(call logged,$(ECO_BUILD)/logs/synth.log,$(call synth_netlist,$(ECO_SYNTH_DIR)/design.tcl,$(ECO_SYNTH_DIR)))
	@cat $(ECO_SYNTH_DIR)/results.txt

eco-synth: $(ECO_NETLIST)

# The ECO stage on the routed 2.0 database
# The own checks of the ECO'd layout call the 2.0 targets with FLOW_BUILD
# set to the ECO's folder, so these rules stand only when it is not.
ECO_FLOW := $(ECO_BUILD)/flow
ECO_RESULTS := $(ECO_FLOW)/results
ECO_ENV = FLOW_BUILD=$(ECO_FLOW) RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_FLOW)/reports \
    ECO_START_ODB=$(RESULTS_DIR)/11_eco.odb ECO_PATCH=eco/patch.tcl

ifneq ($(FLOW_BUILD),$(ECO_FLOW))
$(ECO_RESULTS)/eco.sha: $(RESULTS_DIR)/11_eco.sha FORCE
	@mkdir -p $(ECO_RESULTS)
	@$(STAMP) $@ $(RESULTS_DIR)/11_eco.sha $(LAYOUT_INPUTS) eco/eco.tcl eco/patch.tcl \
	    --text "$(PNR_VERSION) $(FLOW_THREADS)" --text "$(KIT_TEXT)"

$(ECO_FLOW)/final.def: $(ECO_RESULTS)/eco.sha | $(RESULTS_DIR)/11_eco.odb
	$(call logged,$(ECO_FLOW)/logs/eco.log,$(ECO_ENV) $(call pnr_stage,eco/eco.tcl))
	@grep '^ECO' $(ECO_FLOW)/logs/eco.log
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

# Sign-off of release 2.1 and the own checks on the ECO'd layout
ECO_SIGNOFF_OUT := build/signoff/saic_eq_eco
ECO_VIEWS := $(ECO_BUILD)/views
ECO_CHECK_ARGS := FLOW_BUILD=$(ECO_FLOW) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)

.PHONY: eco-changed-paths eco-picture eco-bench eco-views eco-check-final eco-scan-sim eco-scan-sim-bad eco-reset-x-sim
.PHONY: eco-reset-x-sim-bad eco-reset-x-sim-rtl eco-clock-report eco-current-density eco-current-density-bad eco-check-lef

# CI: the lock, the design and every testbench run on the patched copy
eco-bench: $(ECO_SRC)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_bench

# The hand-off views as the 2.0 target writes them, from the ECO'd layout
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

eco-check-final: $(ECO_FLOW)/final.def
	$(CHECK_PLACED) --settings $(FLOW_DIR)/settings.tcl $(OUTLINE_TCL) --def $(ECO_FLOW)/final.def

eco-scan-sim eco-scan-sim-bad eco-reset-x-sim eco-reset-x-sim-bad: $(ECO_FLOW)/final.def
	$(MAKE) --no-print-directory $(patsubst eco-%,%,$@) NETLIST=$(ECO_FLOW)/final.v

eco-reset-x-sim-rtl: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory reset-x-sim-rtl DESIGN_JSON=$(ECO_SRC)/design.json

eco-clock-report: $(ECO_FLOW)/final.def
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_ODB=$(ECO_FLOW)/final.odb \
	    CLOCK_REPORT_FILE=$(ECO_FLOW)/reports/clock_trees.rpt SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)

# The bad currents are cut from the ECO run's files, so they are read
# against the ECO'd layout too
eco-current-density eco-current-density-bad: $(ECO_FLOW)/final.def
	$(MAKE) --no-print-directory $(patsubst eco-%,%,$@) $(ECO_CHECK_ARGS)

eco-check-lef: $(ECO_FLOW)/final.def
	$(MAKE) --no-print-directory check-lef $(ECO_CHECK_ARGS) VIEWS_DIR=$(ECO_VIEWS)

# Setup at the slow corner and hold at the fast one on the changed registers
eco-changed-paths: $(ECO_FLOW)/final.def
	@for corner in slow fast; do \
	    spef=$(ECO_SIGNOFF_OUT)/parasitics/$$( [ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C ).spef; \
	    test -f $$spef || { echo "no extraction $$spef"; exit 1; }; \
	    $(call logged,$(ECO_FLOW)/logs/changed_$$corner.log,CHANGED_CORNER=$$corner CHANGED_ODB=$(ECO_FLOW)/final.odb \
	        CHANGED_SPEF=$$spef $(call pnr_stage,eco/changed_paths.tcl)) || exit 1; \
	    echo "$$corner:"; grep -E "^(max|min)_delay|\((MET|VIOLATED)\)$$" $(ECO_FLOW)/logs/changed_$$corner.log | head -n 12; \
	done
