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

# ABSTRACT AGAINST RELEASE 1.3
# The chip floorplan holds release 1.3's abstract of each outline, so the built one must equal it in
# everything but the ANTENNA statements, which follow the routing.
.PHONY: lef-compare lef-compare-fault

LEF_COMPARE = checks/lef_compare --top $(TOP)
COMPARE_LEF ?= $(BUILD)/views/$(TOP).lef
REFERENCE_LEF ?= views/$(OUTLINE)-1.3/$(TOP).lef

lef-compare: $(COMPARE_LEF)
	$(LEF_COMPARE) --lef $< --reference $(REFERENCE_LEF)

# DAMAGED COPY
# This passes only when the abstract itself passes and a copy with out_data[5] moved 3 um north
# fails on its pin geometry.
lef-compare-fault: $(COMPARE_LEF)
	@mkdir -p $(CHECKS_DIR)/lef_compare_fault
	@$(LEF_COMPARE) --lef $< --reference $(REFERENCE_LEF) > $(CHECKS_DIR)/lef_compare_fault/abstract.txt \
	    || { cat $(CHECKS_DIR)/lef_compare_fault/abstract.txt; echo "lef-compare-fault: the abstract itself fails"; exit 1; }
	@awk '/^  PIN out_data\[5\]$$/ { pin = 1 } /^  END out_data\[5\]$$/ { pin = 0 } \
	    pin && $$1 == "RECT" { $$3 += 3; $$5 += 3 } { print }' $< > $(CHECKS_DIR)/lef_compare_fault/pin.lef
	@$(LEF_COMPARE) --lef $(CHECKS_DIR)/lef_compare_fault/pin.lef --reference $(REFERENCE_LEF) \
	    | tee $(CHECKS_DIR)/lef_compare_fault/pin.txt \
	    && { echo "lef-compare-fault: the moved pin was not caught"; exit 1; }; \
	grep -q '^FAIL pin_geometry: .* out_data\[5\] on ' $(CHECKS_DIR)/lef_compare_fault/pin.txt \
	    || { echo "lef-compare-fault: the moved pin failed for another reason"; exit 1; }
	@echo "lef-compare-fault: the copy with a moved pin fails as it should"
