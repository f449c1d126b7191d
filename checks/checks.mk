# SCAN, RESET AND PIN CHECKS
# Included by the Makefile after tools/tools.mk, which defines the simulator command.

.PHONY: scan-shift scan-shift-fault reset-xcheck reset-xcheck-fault pin-compare pin-compare-fault \
    spare-check spare-check-fault spare-check-used-fault

CHECK_STAGE ?= stitch
CHECK_NETLIST ?= $(BUILD)/$(CHECK_STAGE)/$(TOP).v
CHECKS_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 4

CHECK_SIM = $(SIM) $(SIM_CHECK_OPTIONS)

# SCAN SHIFT
scan-shift: $(CHECK_STAGE)
	checks/scan_shift/scan_shift $(CHECK_NETLIST) --sim "$(CHECK_SIM)" --work $(CHECKS_DIR)/scan_shift

# FOUR-STATE RESET
reset-xcheck: $(CHECK_STAGE) $(CHECK_RTL_LIST)
	checks/reset_xcheck/reset_xcheck --rtl $(CHECK_RTL_LIST) --netlist $(CHECK_NETLIST) --sim "$(CHECK_SIM)" \
	    --work $(CHECKS_DIR)/reset_xcheck

# CORE RESET AT AN APB EDGE
# The file list is made in the recipe, because CHECK_RTL_LIST is set after this file is read and a
# metal change's list is a patched copy under build/.
.PHONY: apb-reset-split apb-reset-split-fault
SPLIT_CHECK = checks/apb_reset_split/apb_reset_split --sim "$(CHECK_SIM)"
SPLIT_FAULT := $(CHECKS_DIR)/apb_reset_split_fault

apb-reset-split:
	@$(MAKE) --no-print-directory $(CHECK_RTL_LIST) > /dev/null
	$(SPLIT_CHECK) --rtl $(CHECK_RTL_LIST) --work $(CHECKS_DIR)/apb_reset_split

# This passes only when the check fails on a copy of the RTL whose APB registers read the core
# reset straight from its synchroniser, and fails on the write of CTRL that still takes effect
# after the reset and leaves the port hung.
apb-reset-split-fault:
	@rm -rf $(SPLIT_FAULT)
	@mkdir -p $(SPLIT_FAULT)
	@cp -r rtl $(SPLIT_FAULT)/
	@patch -p1 -s -d $(SPLIT_FAULT) < checks/apb_reset_split/unsampled.patch
	@$(SPLIT_CHECK) --rtl $(SPLIT_FAULT)/rtl/ctr_*.sv --work $(SPLIT_FAULT)/work | tee $(SPLIT_FAULT)/check.txt \
	    && { echo "apb-reset-split-fault: the unsampled core reset was not caught"; exit 1; }; \
	grep -Eq '^FAIL write CTRL phase [0-9]+ edge [0-9]+ subset request: request high when the core reset ends, ENABLE set after the core reset, STATUS read: no response' \
	    $(SPLIT_FAULT)/check.txt || { echo "apb-reset-split-fault: failed for another reason"; exit 1; }
	@echo "apb-reset-split-fault: the copy with the unsampled core reset fails as it should"

# PIN POSITIONS
PIN_STAGE ?= dplace

pin-compare:
	$(MAKE) OUTLINE=base $(PIN_STAGE)
	$(MAKE) OUTLINE=narrow $(PIN_STAGE)
	checks/pin_compare build/base/$(PIN_STAGE)/$(TOP).def build/narrow/$(PIN_STAGE)/$(TOP).def

# DAMAGED COPIES
# These pass only when the check fails on a copy with a known fault: one chain cut at an SCD pin,
# one flop held out of shift by its SCE pin, a status flag without its reset, pins moved.
scan-shift-fault: $(CHECK_STAGE)
	@mkdir -p $(CHECKS_DIR)
	@for damage in scd:3 sce:7; do \
	    kind=$${damage%:*}; chain=$${damage#*:}; \
	    checks/scan_shift/scan_shift $(CHECK_NETLIST) --sim "$(CHECK_SIM)" --work $(CHECKS_DIR)/scan_shift_$$kind \
	        --damage $$damage | tee $(CHECKS_DIR)/scan_shift_$$kind.txt \
	        && { echo "scan-shift-fault: $$damage was not caught"; exit 1; }; \
	    grep -q "^FAIL chain *$$chain:" $(CHECKS_DIR)/scan_shift_$$kind.txt \
	        || { echo "scan-shift-fault: $$damage failed for another reason"; exit 1; }; \
	done
	@echo "scan-shift-fault: both damaged copies fail as they should"

reset-xcheck-fault:
	@mkdir -p $(CHECKS_DIR)
	@checks/reset_xcheck/reset_xcheck --rtl $(RTL_LIST) --netlist none --sim "$(CHECK_SIM)" \
	    --work $(CHECKS_DIR)/reset_xcheck_fault --drop-reset rtl/ctr_apb_regs.sv:misaligned \
	    | tee $(CHECKS_DIR)/reset_xcheck_fault.txt \
	    && { echo "reset-xcheck-fault: the missing reset was not caught"; exit 1; }; \
	grep -q '^FAIL rtl status_error:' $(CHECKS_DIR)/reset_xcheck_fault.txt \
	    || { echo "reset-xcheck-fault: failed for another reason"; exit 1; }
	@echo "reset-xcheck-fault: the copy without the reset fails as it should"

pin-compare-fault:
	$(MAKE) OUTLINE=base $(PIN_STAGE)
	$(MAKE) OUTLINE=narrow $(PIN_STAGE)
	checks/pin_compare_fault build/base/$(PIN_STAGE)/$(TOP).def build/narrow/$(PIN_STAGE)/$(TOP).def \
	    $(CHECKS_DIR)/pin_compare_fault

# GLOBAL-ROUTE OVERFLOW
# The gcell grid of the stage's last route, against the layer adjustments of its script.
.PHONY: overflow-check overflow-check-fault
OVERFLOW_GRID := $(BUILD)/groute/reports/congestion_grid.txt

overflow-check: $(BUILD)/groute/$(TOP).odb
	checks/overflow_check $(OVERFLOW_GRID) --adjustments flow/groute.tcl

# One Metal3 edge of a copy is set over its capacity, and the check must fail on it.
overflow-check-fault: $(BUILD)/groute/$(TOP).odb
	@mkdir -p $(CHECKS_DIR)
	@awk '/^layer / { layer = $$2 } layer == "Metal3" && /^usage / && !done { $$3 = 999; done = 1 } { print }' \
	    $(OVERFLOW_GRID) > $(CHECKS_DIR)/congestion_grid_damaged.txt
	@checks/overflow_check $(CHECKS_DIR)/congestion_grid_damaged.txt --adjustments flow/groute.tcl \
	    | tee $(CHECKS_DIR)/overflow_fault.txt \
	    && { echo "overflow-check-fault: the damaged grid was not caught"; exit 1; }; \
	grep -q '^FAIL overflow: .* tracks over' $(CHECKS_DIR)/overflow_fault.txt \
	    || { echo "overflow-check-fault: failed for another reason"; exit 1; }
	@echo "overflow-check-fault: the damaged grid fails as it should"

# SPARE CELLS
# Reads the final layout as it stands, since make signoff has built it. A metal-only change also
# reads its table of used spares, whose cells are held to their rows instead of the rules of free
# spares.
SPARE_CHECK = checks/spare_check --settings flow/settings.tcl --top $(TOP)
SPARE_DEF ?= $(BUILD)/final/$(TOP).def
SPARE_NETLIST ?= $(BUILD)/final/$(TOP).v
SPARE_USED ?= $(if $(filter metal,$(RELEASE)),$(BUILD)/connect/used_spares.csv)

spare-check:
	$(SPARE_CHECK) --def $(SPARE_DEF) --netlist $(SPARE_NETLIST) $(if $(SPARE_USED),--used $(SPARE_USED))

# This passes only when the check fails on a copy of the layout without its spare cells, on one
# whose first island has lost a diode, and on one that keeps only the first island.
spare-check-fault:
	@mkdir -p $(CHECKS_DIR)/spare_check_fault
	@grep -v -E '^\s*- spare_' $(SPARE_DEF) > $(CHECKS_DIR)/spare_check_fault/none.def
	@grep -v -E '^\s*- spare_0_diode0 ' $(SPARE_DEF) > $(CHECKS_DIR)/spare_check_fault/island.def
	@grep -v -E '^\s*- spare_[1-9][0-9]*_' $(SPARE_DEF) > $(CHECKS_DIR)/spare_check_fault/single.def
	@for damage in none:unreadable island:mix single:spread; do \
	    copy=$(CHECKS_DIR)/spare_check_fault/$${damage%:*}; item=$${damage#*:}; \
	    $(SPARE_CHECK) --def $$copy.def --netlist $(SPARE_NETLIST) | tee $$copy.txt \
	        && { echo "spare-check-fault: $$copy.def was not caught"; exit 1; }; \
	    grep -q "^FAIL $$item:" $$copy.txt || { echo "spare-check-fault: $$copy.def failed for another reason"; exit 1; }; \
	done
	@echo "spare-check-fault: the three damaged copies fail as they should"

# This passes only when the layout passes with its table of used spares, fails without it, and
# fails on a copy of the table whose first row puts its first pin on the net of another pin.
SPARE_USED_FAULT := $(CHECKS_DIR)/spare_check_used_fault

spare-check-used-fault:
	@test -n "$(SPARE_USED)" || { echo "spare-check-used-fault: name the table of used spares with SPARE_USED"; exit 1; }
	@mkdir -p $(SPARE_USED_FAULT)
	@$(SPARE_CHECK) --def $(SPARE_DEF) --netlist $(SPARE_NETLIST) --used $(SPARE_USED) > $(SPARE_USED_FAULT)/table.txt \
	    || { cat $(SPARE_USED_FAULT)/table.txt; echo "spare-check-used-fault: the layout fails with its own table"; exit 1; }
	@$(SPARE_CHECK) --def $(SPARE_DEF) --netlist $(SPARE_NETLIST) | tee $(SPARE_USED_FAULT)/none.txt \
	    && { echo "spare-check-used-fault: the used cells passed without the table"; exit 1; }; \
	grep -Eq '^FAIL (flops|ties):' $(SPARE_USED_FAULT)/none.txt \
	    || { echo "spare-check-used-fault: failed without the table for another reason"; exit 1; }
	@awk -F, -v OFS=, -v cell=$(SPARE_USED_FAULT)/cell.txt '/^#/ || !header++ { print; next } \
	    !done++ { count = split($$7, word, " "); split(word[1], first, "="); \
	        for (position = 2; position <= count; position++) { split(word[position], other, "="); if (other[2] != first[2]) break } \
	        if (position > count) exit 1; \
	        $$7 = first[1] "=" other[2]; for (position = 2; position <= count; position++) $$7 = $$7 " " word[position]; \
	        print $$2 > cell } { print }' $(SPARE_USED) > $(SPARE_USED_FAULT)/moved.csv \
	    || { echo "spare-check-used-fault: no row of $(SPARE_USED) has two pins on different nets"; exit 1; }
	@cell=$$(cat $(SPARE_USED_FAULT)/cell.txt); \
	$(SPARE_CHECK) --def $(SPARE_DEF) --netlist $(SPARE_NETLIST) --used $(SPARE_USED_FAULT)/moved.csv \
	    | tee $(SPARE_USED_FAULT)/moved.txt && { echo "spare-check-used-fault: the moved connection of $$cell was not caught"; exit 1; }; \
	grep -q "^FAIL used: $$cell/" $(SPARE_USED_FAULT)/moved.txt \
	    || { echo "spare-check-used-fault: the moved table failed for another reason"; exit 1; }
	@echo "spare-check-used-fault: the layout passes with its table and fails without it and with a moved connection"

# STANDARD-CELL AREA
# This passes only when the floorplan check fails on its cell_area item with a copy of the
# outline's settings whose budget is 1000 um2, on the final layout as it stands.
.PHONY: floorplan-area-fault
FLOORPLAN_DEF ?= $(BUILD)/final/$(TOP).def
FLOORPLAN_NETLIST ?= $(BUILD)/final/$(TOP).v
FLOORPLAN_AREA_FAULT := $(CHECKS_DIR)/floorplan_area_fault

floorplan-area-fault:
	@mkdir -p $(FLOORPLAN_AREA_FAULT)
	@sed -E 's/^set cell_area_budget .*/set cell_area_budget 1000.0/' $(OUTLINE_TCL) > $(FLOORPLAN_AREA_FAULT)/outline.tcl
	@grep -q '^set cell_area_budget 1000.0$$' $(FLOORPLAN_AREA_FAULT)/outline.tcl \
	    || { echo "floorplan-area-fault: $(OUTLINE_TCL) sets no cell_area_budget"; exit 1; }
	@checks/floorplan_check --def $(FLOORPLAN_DEF) --settings flow/settings.tcl \
	    --outline-settings $(FLOORPLAN_AREA_FAULT)/outline.tcl --narrow-settings flow/outline_narrow.tcl \
	    --outline $(OUTLINE) --netlist $(FLOORPLAN_NETLIST) | tee $(FLOORPLAN_AREA_FAULT)/check.txt \
	    && { echo "floorplan-area-fault: the small budget was not caught"; exit 1; }; \
	grep -q '^FAIL cell_area: .* over the budget of 1000 um2' $(FLOORPLAN_AREA_FAULT)/check.txt \
	    || { echo "floorplan-area-fault: failed for another reason"; exit 1; }
	@echo "floorplan-area-fault: the copy with a small budget fails as it should"

# SUPPLY CURRENT DENSITY
# Sign-off's current tables of the outline's whole run (ir/NET.current.csv) against the technology
# LEF's DCCURRENTDENSITY limits, each segment per um of its drawn width and each via array per
# cut (checks/current_density). The run must be there first: make signoff runs these after the
# outline's sign-off. The tables hold the typical corner over the grade's traffic window;
# current-density-fast scales them by the power at the fast corner over the run's power (make
# power-fast), and current-density-operating by the power at the operating clock, at the typical
# and the fast corner, over the run's power (make power-operating and power-fast-operating).
.PHONY: current-density current-density-fault current-density-fast current-density-operating

CURRENT_RUN = build/signoff/akialoa_ctr$(if $(filter narrow,$(OUTLINE)),_narrow)
CURRENT_DENSITY = checks/current_density --run $(CURRENT_RUN) --def $(BUILD)/final/$(TOP).def \
    --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --macro-lef $(PLATFORM_DIR)/lef/$(SRAM_CELL).lef

current-density:
	@mkdir -p $(CHECKS_DIR)
	$(CURRENT_DENSITY) --label $(OUTLINE) | tee $(CHECKS_DIR)/current_density.txt

current-density-fast: power-fast
	@mkdir -p $(CHECKS_DIR)
	$(CURRENT_DENSITY) --label $(OUTLINE)-fast \
	    --scale-power build/signoff/fast_$(OUTLINE)/report.json $(CURRENT_RUN)/report.json \
	    | tee $(CHECKS_DIR)/current_density_fast.txt

current-density-operating: power-operating power-fast-operating
	@mkdir -p $(CHECKS_DIR)
	$(CURRENT_DENSITY) --label $(OUTLINE)-operating \
	    --scale-power build/signoff/operating_$(OUTLINE)/report.json $(CURRENT_RUN)/report.json \
	    | tee $(CHECKS_DIR)/current_density_operating.txt
	$(CURRENT_DENSITY) --label $(OUTLINE)-fast-operating \
	    --scale-power build/signoff/fast_operating_$(OUTLINE)/report.json $(CURRENT_RUN)/report.json \
	    | tee $(CHECKS_DIR)/current_density_fast_operating.txt

# This passes only when the check passes on the run and fails on each bad input: the currents
# scaled until the worst row is 2% over, a row cut short, an empty table, a missing table, and
# a layer's limit left out.
current-density-fault:
	checks/current_density_fault $(CURRENT_RUN) $(BUILD)/final/$(TOP).def \
	    $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/$(SRAM_CELL).lef $(CHECKS_DIR)/current_density_fault
