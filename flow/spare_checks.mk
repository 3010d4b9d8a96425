# Checks of the spare cells after a metal-only ECO, and bad cases of the
# flow's own checks that skip the spare prefix

ECO_DEF ?= build/eco/flow/final.def
ECO_SCRIPT ?= eco/eco.tcl
ECO_BAD_DIR ?= build/eco/bad_cases
FLOW_CHECKS_BAD_DIR ?= $(FLOW_BUILD)/bad_cases/ci_check

.PHONY: check-final-eco check-final-eco-bad flow-checks-bad

# The floorplan check on the ECO's layout, in which the spares of the ECO
# script's list may take logic nets
check-final-eco: $(ECO_DEF) $(ECO_SCRIPT)
	$(CHECK_PLACED) --settings $(FLOW_DIR)/settings.tcl $(OUTLINE_TCL) --def $(ECO_DEF) --used-spares $(ECO_SCRIPT)

# A copy of the ECO's layout with one input of a spare outside that list on
# a logic net must fail the spare rule, which must name that spare
check-final-eco-bad: $(ECO_DEF) $(ECO_SCRIPT)
	@rm -rf $(ECO_BAD_DIR) && mkdir -p $(ECO_BAD_DIR)
	@python3 tests/cases/spare_on_logic.py $(ECO_DEF) $(ECO_BAD_DIR)/spare_on_logic.def \
	    --settings $(FLOW_DIR)/settings.tcl --used-spares $(ECO_SCRIPT) > $(ECO_BAD_DIR)/spare_on_logic.txt
	@cat $(ECO_BAD_DIR)/spare_on_logic.txt
	@spare=$$(sed -n 's|^moved \([^/]*\)/.*|\1|p' $(ECO_BAD_DIR)/spare_on_logic.txt); \
	log=$(ECO_BAD_DIR)/spare_on_logic.log; \
	test -n "$$spare" || { echo "no spare was moved"; exit 1; }; \
	if $(CHECK_PLACED) --settings $(FLOW_DIR)/settings.tcl $(OUTLINE_TCL) --def $(ECO_BAD_DIR)/spare_on_logic.def \
	    --used-spares $(ECO_SCRIPT) --only spares > $$log 2>&1; then \
	    echo "check spares passed $$spare on a logic net"; exit 1; \
	elif ! grep "^check spares *FAIL" $$log | grep -q "$$spare/"; then \
	    echo "check spares did not name $$spare"; cat $$log; exit 1; \
	else \
	    grep "^check spares" $$log; \
	fi

# A copy of the placed design in which one register outside the spare prefix
# has no clock must fail check_setup, and the report must name that register
flow-checks-bad: $(RESULTS_DIR)/7_repair.odb
	@rm -rf $(FLOW_CHECKS_BAD_DIR) && mkdir -p $(FLOW_CHECKS_BAD_DIR)
	@$(call logged,$(FLOW_CHECKS_BAD_DIR)/unclocked.log,UNCLOCKED_BAD_ODB=$(FLOW_CHECKS_BAD_DIR)/7_repair.odb \
	    $(call pnr_stage,$(FLOW_DIR)/unclocked_bad_case.tcl))
	@grep '^unclocked ' $(FLOW_CHECKS_BAD_DIR)/unclocked.log
	@register=$$(sed -n 's/^unclocked register \([^ ]*\) .*/\1/p' $(FLOW_CHECKS_BAD_DIR)/unclocked.log); \
	test -n "$$register" || { echo "no register was unclocked"; exit 1; }; \
	if RESULTS_DIR=$(FLOW_CHECKS_BAD_DIR) REPORTS_DIR=$(FLOW_CHECKS_BAD_DIR) $(call pnr_stage,$(FLOW_DIR)/ci_check.tcl) \
	    > $(FLOW_CHECKS_BAD_DIR)/ci_check.log 2>&1; then \
	    echo "flow checks passed a register without a clock"; exit 1; \
	elif ! grep "^check_setup *FAIL" $(FLOW_CHECKS_BAD_DIR)/ci_check.rpt | grep -qF "$$register/CLK"; then \
	    echo "flow checks did not name $$register"; tail -n 20 $(FLOW_CHECKS_BAD_DIR)/ci_check.log; exit 1; \
	else \
	    grep "FAIL" $(FLOW_CHECKS_BAD_DIR)/ci_check.rpt; \
	fi
