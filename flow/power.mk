# Power of a sign-off run by class and by unit

PYTHON_EXE ?= python3
POWER_REPORT ?= build/signoff/saic_eq_156/power/instances.tsv
POWER_NETLIST ?= build/flow/final.v
POWER_CLASSES_OUT ?= build/power_classes
POWER_CLASSES = $(PYTHON_EXE) flow/power_classes.py --netlist $(POWER_NETLIST)
POWER_BAD_DIR = $(POWER_CLASSES_OUT)/bad

.PHONY: power-classes power-classes-bad

# Both targets read the report and netlist that are there and never start a run
power-classes:
	@$(POWER_CLASSES) --report $(POWER_REPORT) --out $(POWER_CLASSES_OUT)

# Two damaged copies of the report, a register's total_w that is not a number
# and a tree buffer renamed out of the netlist, must each fail on that line
power-classes-bad:
	@rm -rf $(POWER_BAD_DIR) && mkdir -p $(POWER_BAD_DIR)
	@awk -F'\t' -v OFS='\t' -v mark=$(POWER_BAD_DIR)/number.line \
	    '!done && $$2 ~ /^sg13g2_sdfrbpq_/ { $$6 = "n/a"; done = 1; print NR > mark } { print }' \
	    $(POWER_REPORT) > $(POWER_BAD_DIR)/number.tsv
	@awk -F'\t' -v OFS='\t' -v mark=$(POWER_BAD_DIR)/instance.line \
	    '!done && $$1 ~ /^clkbuf_/ { $$1 = $$1 "_moved"; done = 1; print NR > mark } { print }' \
	    $(POWER_REPORT) > $(POWER_BAD_DIR)/instance.tsv
	@for damage in number instance; do \
	    line=$$(cat $(POWER_BAD_DIR)/$$damage.line 2>/dev/null); \
	    log=$(POWER_BAD_DIR)/$$damage.log; \
	    if [ -z "$$line" ]; then \
	        echo "no line of $(POWER_REPORT) to damage for the $$damage case"; exit 1; \
	    elif $(POWER_CLASSES) --report $(POWER_BAD_DIR)/$$damage.tsv --out $(POWER_BAD_DIR)/$$damage > $$log 2>&1; then \
	        echo "power classes passed a report with a bad $$damage on line $$line"; exit 1; \
	    elif ! grep -q "^power classes FAIL: .*line $$line: " $$log; then \
	        echo "power classes did not name line $$line of the bad $$damage case"; tail -n 5 $$log; exit 1; \
	    else \
	        grep "^power classes FAIL" $$log; \
	    fi; \
	done
