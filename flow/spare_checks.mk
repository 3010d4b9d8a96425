# Bad cases of the flow's own checks that skip the spare prefix

FLOW_CHECKS_BAD_DIR ?= $(FLOW_BUILD)/bad_cases/ci_check

.PHONY: flow-checks-bad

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
