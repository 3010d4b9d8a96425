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

# $(call pnr_stage,SCRIPT)
pnr_stage = $(PNR) -threads $(FLOW_THREADS) -no_splash -exit $(1)
