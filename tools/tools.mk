# Tools of the flow and their command lines

SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)

# $(call synth_netlist,DESIGN_TCL,OUT_DIR)
synth_netlist = $(SYNTH) tools/synth.tcl $(1) $(2) netlist

# $(call synth_units,DESIGN_TCL,OUT_DIR,TAPS)
synth_units = $(SYNTH) tools/synth.tcl $(1) $(2) units $(3)

# Options of the layout tool's own commands, for the flow's scripts
export PNR_HOOKS ?= tools/pnr_hooks.tcl

# $(call pnr_stage,SCRIPT)
pnr_stage = $(PNR) -threads $(FLOW_THREADS) -no_splash -exit $(1)

# Equivalence of netlists and the RTL
EQUIV_THREADS := 4

# $(call equiv_reference,DESIGN_TCL,OUT_FILE,PORTS): the RTL without PORTS
equiv_reference = $(SYNTH) tools/equiv_ref.tcl $(1) $(2) $(3)

# $(call equiv_hints,DESIGN_TCL,OUT_DIR): synthesis again, with the hints of
# its stages
equiv_hints = $(SYNTH) tools/equiv_hints.tcl $(1) $(2)

# $(call equiv_job,TEMPLATE,JOB,GOLDEN,CANDIDATE,REPORT,HINTS): paths relative to the folder of JOB
empty :=
space := $(empty) $(empty)
comma := ,
equiv_yaml_list = $(subst ' ','$(comma) ',$(patsubst %,'%',$(1)))
equiv_job = sed -e "s|@GOLDEN@|$(3)|g" -e "s|@CANDIDATE@|$(4)|g" -e "s|@REPORT@|$(5)|g" -e "s|@HINTS@|$(6)|g" \
    -e "s|@TOP@|$(DESIGN_TOP)|g" -e "s|@LIBERTY@|$(call equiv_yaml_list,$(EQUIV_LIBERTY))|" \
    -e "s|@CLOCKS@|$(call equiv_yaml_list,$(EQUIV_CLOCKS))|" \
    -e "s|@CONSTANTS@|$(subst =,: ,$(subst $(space),$(comma) ,$(strip $(EQUIV_HELD))))|" \
    -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" tools/equiv_$(1).yaml.in > $(2)

# $(call equiv_check,JOB): run in the real folder of JOB, since the checker
# refuses a path through the link build/
equiv_check = cd "$$(realpath $(dir $(1)))" && $(EQUIV) --config $(notdir $(1))

# $(call equiv_verdict,LOG)
equiv_verdict = grep -h "Verdict:" $(1) | tail -n 1 | sed "s/^.*Verdict: //"

# $(call equiv_differences,LOG): the points found to differ, one a line (a
# register's next state as NAME:data)
equiv_differences = sed -n "s/^.*diagnosis: points that differ[^:]*: //p" $(1) | tail -n 1 | tr ',' '\n' | sed "s/^ *//"

# Simulation of netlists, in four states
SIM_THREADS := 4
SIM_TIMEOUT_S := 300

# $(call sim_run,FILE_LIST,TOP,INCLUDE_DIR,SEED,LOG): kit models without their timing
sim_run = timeout $(SIM_TIMEOUT_S) $(SIM) sim -f $(1) --top $(2) -I $(3) -DFUNCTIONAL -nospecify \
    --seed $(4) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) > $(5) 2>&1

# $(call sim_rtl,FILE_LIST,TOPS,SEED,LOG,PLUSARGS): RTL with the kit's cell
# models, one or more tops
sim_rtl = timeout $(SIM_TIMEOUT_S) $(SIM) sim -f $(1) $(foreach top,$(2),--top $(top)) -DFUNCTIONAL -nospecify \
    --seed $(3) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(5) > $(4) 2>&1
