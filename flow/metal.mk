# METAL-ONLY CHANGE
# A metal-only change on release 1.5's final database of the outline, which make builds first
# where it is missing. Included by the Makefile with RELEASE=metal, so BUILD is build/OUTLINE-metal.
# The tap finder and the connect script hold release 1.3's change, made on release 1.2, and are
# rewritten for the next one.
.PHONY: start taps route patch groute
START := build/$(OUTLINE)
START_DEF := $(START)/final/$(TOP).def
START_FINGERPRINT := views/$(OUTLINE)/fingerprint.txt
TAP_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

$(START_DEF): FORCE
	$(MAKE) OUTLINE=$(OUTLINE) RELEASE=1.5 final

# START
# The rebuilt 1.5 database must be the one whose base layers were released: its fingerprint
# (cells, masters, places, orientations and wires) must equal the committed one, or the change
# stops here.
$(BUILD)/start/inputs.hash: FORCE | $(START_DEF)
	$(call stamp,$(START_DEF) $(START_FINGERPRINT) flow/fingerprint.py,)

$(BUILD)/start/fingerprint.txt: $(BUILD)/start/inputs.hash
	flow/fingerprint.py $(START_DEF) --output $@.new > $(@D)/log 2>&1 || { cat $(@D)/log; rm -f $@.new; exit 1; }
	flow/fingerprint.py $(START_DEF) --check $(START_FINGERPRINT) >> $(@D)/log 2>&1 \
	    || { cat $(@D)/log; echo "the rebuilt 1.5 database of the $(OUTLINE) outline differs from the released one"; rm -f $@.new; exit 1; }
	mv $@.new $@

start: $(BUILD)/start/fingerprint.txt

# TAPS
# The nets that the change taps, found in 1.5's final netlist by flow/eco_taps.py.
$(BUILD)/taps/inputs.hash: FORCE | $(BUILD)/start/fingerprint.txt
	$(call stamp,$(BUILD)/start/inputs.hash flow/eco_taps.py,)

$(BUILD)/taps/taps.txt: $(BUILD)/taps/inputs.hash
	flow/eco_taps.py $(START)/final/$(TOP).v --def $(START_DEF) --liberty $(TAP_LIBERTY) --output $@ > $(@D)/log 2>&1 \
	    || { cat $(@D)/log; rm -f $@; exit 1; }

taps: $(BUILD)/taps/taps.txt

# CONNECT AND ROUTE
# Spares are reconnected on a copy of 1.5's final database, and the changed nets routed with every
# other net held (flow/metal_plans.sh). The read terms' candidates are ranked by the wire that they
# add, and the router's detours around held wires decide how slow that wire is, so the first few
# plans are each built and timed with extracted wires, and the one with the best setup slack over
# the register block is kept. No other net's wires may differ from 1.5's in any plan.
PLANS := 0,0 0,1 0,2 0,3 0,4 0,5 0,6 0,7 1,0 2,0
ROUTE_FILES := flow/metal_plans.sh flow/metal_connect.tcl flow/metal_route.tcl flow/metal_splice.py \
    flow/metal_compare.py flow/metal_patch.tcl flow/metal_time.tcl flow/sram_notches.tcl $(SRAM_PIN_METAL) \
    flow/groute.tcl $(STAGE_FILES)

$(BUILD)/route/inputs.hash: FORCE | $(BUILD)/taps/taps.txt $(SRAM_PIN_METAL)
	$(call stamp,$(BUILD)/taps/inputs.hash $(ROUTE_FILES),$(PNR_VERSION) $(PLANS))

$(BUILD)/route/spliced.def: $(BUILD)/route/inputs.hash
	env PNR="$(PNR)" SRAM_PIN_METAL=$(SRAM_PIN_METAL) flow/metal_plans.sh $(BUILD) $(START) $(PLANS) \
	    2>&1 | tee $(BUILD)/plans.log
	@test -s $@ || { echo "$@ was not written"; exit 1; }

route: $(BUILD)/route/spliced.def

# PATCH
# The connected database takes the changed nets' new wires, is checked for antennas and gets the
# SRAM pin notch step after its route. Its DEF must then equal the spliced one, where the step
# added no patch.
$(BUILD)/patch/inputs.hash: FORCE | $(BUILD)/route/spliced.def $(SRAM_PIN_METAL)
	$(call stamp,$(BUILD)/route/inputs.hash flow/metal_patch.tcl flow/sram_notches.tcl $(SRAM_PIN_METAL) flow/settings.tcl,$(PNR_VERSION))

$(BUILD)/patch/$(TOP).odb: $(BUILD)/patch/inputs.hash
	$(call run_stage,env DB_IN=$(BUILD)/connect/$(TOP).odb ROUTED_DEF=$(BUILD)/route/routed.def \
	    CHANGED_NETS=$(BUILD)/connect/changed_nets.txt SRAM_PIN_METAL=$(SRAM_PIN_METAL) STAGE_DIR=$(@D) \
	    $(PNR) flow/metal_patch.tcl)
	@if grep -q '^sram pin notch patches 0$$' $(@D)/log; then \
	    cmp -s $(@D)/$(TOP).def $(BUILD)/route/spliced.def \
	        || { echo "the patched database's DEF differs from the spliced one"; rm -f $@; exit 1; }; \
	fi

patch: $(BUILD)/patch/$(TOP).odb

# USED SPARES
# The table of the spares that the change uses, with each one's role and connections, goes with
# the views.
VIEWS_EXTRA := $(BUILD)/views/used_spares.csv
$(BUILD)/views/used_spares.csv: $(BUILD)/route/spliced.def
	@mkdir -p $(@D)
	cp $(BUILD)/connect/used_spares.csv $@

# CONGESTION
# A global route of the final layout with the layout's own settings, for the overflow check.
$(BUILD)/groute/inputs.hash: FORCE | $(BUILD)/final/$(TOP).odb
	$(call stamp,$(BUILD)/final/inputs.hash flow/metal_groute.tcl flow/groute.tcl flow/congestion.tcl $(STAGE_FILES),$(PNR_VERSION))

$(BUILD)/groute/$(TOP).odb: $(BUILD)/groute/inputs.hash
	$(call run_stage,env DB_IN=$(BUILD)/final/$(TOP).odb STAGE_DIR=$(@D) $(PNR) flow/metal_groute.tcl)

groute: $(BUILD)/groute/$(TOP).odb
