# Checks of the supply grid against the sign-off run's IR analysis

SIGNOFF_OUT ?= build/signoff/saic_eq_156
FLOW_BUILD ?= build/flow
GRID_CHECK_DIR := build/grid_check
CURRENT_DENSITY_REPORT := $(FLOW_BUILD)/reports/current_density.rpt
CURRENT_DENSITY = python3 flow/current_density.py --def $(FLOW_BUILD)/final.def \
    --tech-lef $(TECH_LEF) --lef $(SC_LEF) $(MACRO_LEFS)

.PHONY: current-density current-density-bad

current-density:
	@test -n "$(wildcard $(SIGNOFF_OUT)/ir/*.current.csv)" || { echo "no current files in $(SIGNOFF_OUT)/ir"; exit 1; }
	@rm -f $(CURRENT_DENSITY_REPORT)
	@$(CURRENT_DENSITY) --currents $(sort $(wildcard $(SIGNOFF_OUT)/ir/*.current.csv)) \
	    --report $(CURRENT_DENSITY_REPORT)

# Two bad copies of the currents: one TopVia1 array of VDD carries 10 mA
# (2.5 mA a cut), and one Metal1 piece of VSS is moved off the die. Both must
# fail.
BAD_CURRENTS := $(GRID_CHECK_DIR)/bad
BAD_REPORT := $(BAD_CURRENTS)/current_density.rpt

current-density-bad:
	@mkdir -p $(BAD_CURRENTS)
	@rm -f $(BAD_REPORT)
	@awk -F, -v OFS=, '!done && $$1 == "Metal5" && $$4 == "TopMetal1" { $$7 = "1.0e-02"; done = 1 } { print }' \
	    $(SIGNOFF_OUT)/ir/VDD.current.csv > $(BAD_CURRENTS)/VDD.current.csv
	@awk -F, -v OFS=, '!done && $$1 == "Metal1" && $$4 == "Metal1" { $$2 = $$5 = "-100.0000"; done = 1 } { print }' \
	    $(SIGNOFF_OUT)/ir/VSS.current.csv > $(BAD_CURRENTS)/VSS.current.csv
	@if $(CURRENT_DENSITY) --currents $(BAD_CURRENTS)/VDD.current.csv $(BAD_CURRENTS)/VSS.current.csv \
	    --report $(BAD_REPORT) > $(BAD_CURRENTS)/check.log 2>&1; then \
	    echo "current density passed the bad currents"; exit 1; \
	elif ! grep -q "^VDD  TopVia1 .*FAIL$$" $(BAD_REPORT) || ! grep -q "^VSS  1 rows .*FAIL$$" $(BAD_REPORT); then \
	    echo "current density did not flag the bad currents"; tail -n 20 $(BAD_CURRENTS)/check.log; exit 1; \
	else \
	    grep "FAIL$$" $(BAD_REPORT); \
	fi
