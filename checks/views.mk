# ABSTRACT KEEP-OUT
# The abstract of an outline must leave Metal1 to Metal4 open over the keep-out.
.PHONY: lef-keepout lef-keepout-fault

LEF_KEEPOUT = checks/lef_keepout --settings flow/settings.tcl --top $(TOP)
KEEPOUT_LEF ?= $(BUILD)/views/$(TOP).lef

lef-keepout: $(KEEPOUT_LEF)
	$(LEF_KEEPOUT) --lef $<

# DAMAGED COPIES
# This passes only when the abstract itself passes and each damaged copy fails for its damage:
# a Metal2 obstruction drawn into the keep-out, and the pin in_valid[0] moved into it.
lef-keepout-fault: $(KEEPOUT_LEF)
	@mkdir -p $(CHECKS_DIR)/lef_keepout_fault
	@$(LEF_KEEPOUT) --lef $< > $(CHECKS_DIR)/lef_keepout_fault/abstract.txt \
	    || { cat $(CHECKS_DIR)/lef_keepout_fault/abstract.txt; echo "lef-keepout-fault: the abstract itself fails"; exit 1; }
	@sed '/^  OBS$$/a\    LAYER Metal2 ;\n     RECT  100 100 200 200 ;' $< > $(CHECKS_DIR)/lef_keepout_fault/obstruction.lef
	@sed '/^  PIN in_valid\[0\]$$/,/^  END in_valid\[0\]$$/ s/RECT .*/RECT  0 300 0.72 300.2 ;/' $< \
	    > $(CHECKS_DIR)/lef_keepout_fault/pin.lef
	@for damage in obstruction:keepout_obstructions pin:keepout_pins; do \
	    copy=$(CHECKS_DIR)/lef_keepout_fault/$${damage%:*}; item=$${damage#*:}; \
	    $(LEF_KEEPOUT) --lef $$copy.lef | tee $$copy.txt && { echo "lef-keepout-fault: $$copy.lef was not caught"; exit 1; }; \
	    grep -q "^FAIL $$item:" $$copy.txt || { echo "lef-keepout-fault: $$copy.lef failed for another reason"; exit 1; }; \
	done
	@echo "lef-keepout-fault: both damaged copies fail as they should"
