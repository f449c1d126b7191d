# VIEWS
# The netlist, the abstract and the parasitics come from one session, the constraints of each mode
# from a session with every corner loaded, and the timing model of each corner from a session of
# its own. All of them only read the final database.
.PHONY: views-commit integration

VIEWS := $(BUILD)/views
VIEW_WORK := $(VIEWS)/work
VIEW_DB := $(BUILD)/final/$(TOP).odb
VIEW_CORNERS := slow typical fast
VIEW_SCRIPT := flow/views.tcl flow/settings.tcl $(OUTLINE_TCL)
VIEW_ENV := DB_IN=$(VIEW_DB) VIEWS_DIR=$(VIEWS) OUTLINE=$(OUTLINE)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)

$(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).lef $(VIEW_SPEFS) &: $(VIEW_DB) $(VIEW_SCRIPT)
	@mkdir -p $(VIEW_WORK)
	env VIEW_STEP=layout $(VIEW_ENV) $(PNR) flow/views.tcl > $(VIEW_WORK)/layout.log 2>&1 \
	    || { tail -5 $(VIEW_WORK)/layout.log; exit 1; }

# The hand-off SDC must stand alone: a line that sources a file or names the installation fails it.
$(VIEWS)/$(TOP)_%.sdc: constraints/%.sdc $(VIEW_SPEFS) $(VIEW_SCRIPT)
	env VIEW_STEP=constraints VIEW_MODE=$* MODE_SDC=$< $(VIEW_ENV) $(PNR) flow/views.tcl > $(VIEW_WORK)/$*.log 2>&1 \
	    || { tail -5 $(VIEW_WORK)/$*.log; exit 1; }
	@! grep -n -E '^\s*source\b|/opt/|\$$::env|PDK_ROOT|FLOW_HOME' $@ || { echo "$@ names a file outside the hand-off"; rm -f $@; exit 1; }

$(VIEW_WORK)/model.sdc: $(VIEWS)/$(TOP)_func.sdc
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/$(TOP)_%.lib: $(VIEW_WORK)/model.sdc $(VIEWS)/$(TOP)_%.spef $(VIEW_SCRIPT)
	env VIEW_STEP=model VIEW_CORNER=$* MODEL_SDC=$< $(VIEW_ENV) $(PNR) flow/views.tcl > $(VIEW_WORK)/$*.log 2>&1 \
	    || { tail -5 $(VIEW_WORK)/$*.log; exit 1; }

$(VIEWS)/$(TOP)_boundary.sdc: $(SDC_FUNC) $(SDC_SHIFT) flow/boundary.py
	@mkdir -p $(@D)
	flow/boundary.py --outline $(OUTLINE) --mode func $(SDC_FUNC) --mode shift $(SDC_SHIFT) --output $@

$(VIEWS)/$(TOP).gds: $(BUILD)/final/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

# The spare cells by island, for a metal-only change.
$(VIEWS)/spares.csv: $(VIEW_DB) flow/spare_table.py
	@mkdir -p $(@D)
	flow/spare_table.py $(BUILD)/final/$(TOP).def --outline $(OUTLINE) --output $@

# The fingerprint of the final DEF: cells, masters, places, orientations and wires. A metal-only
# change starts only from a database whose fingerprint equals the committed one.
$(VIEWS)/fingerprint.txt: $(VIEW_DB) flow/fingerprint.py
	@mkdir -p $(@D)
	flow/fingerprint.py $(BUILD)/final/$(TOP).def --output $@

views: $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEW_SPEFS) $(VIEW_LIBS) \
    $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc $(VIEWS)/$(TOP)_boundary.sdc $(VIEWS)/spares.csv \
    $(VIEWS)/fingerprint.txt $(VIEWS_EXTRA)

# COMMITTED VIEWS
# The abstract, the timing models, the spare tables and the fingerprint are kept in views/OUTLINE,
# where sign-off's rebuilt check compares them with the ones just built. Release 1.3's abstract
# stays in views/OUTLINE-1.3 as the reference of the abstract comparison, and nothing writes there.
COMMITTED_VIEWS := views/$(notdir $(BUILD))
views-commit: $(VIEWS)/$(TOP).lef $(VIEW_LIBS) $(VIEWS)/spares.csv $(VIEWS)/fingerprint.txt \
    $(VIEWS_EXTRA)
	@mkdir -p $(COMMITTED_VIEWS)
	cp $^ $(COMMITTED_VIEWS)/

# INTEGRATION FIGURES
# Pin, supply and chain tables from the final DEF, which doc/integration.rst includes, and the
# clock and port timing of the handed-off views at each corner.
INTEGRATION := $(BUILD)/integration

$(INTEGRATION)/tables.inc: $(VIEW_DB) flow/integration_tables.py
	@mkdir -p $(@D)
	flow/integration_tables.py $(BUILD)/final/$(TOP).def --outline $(OUTLINE) --output $@

doc/integration_$(OUTLINE).inc: $(INTEGRATION)/tables.inc
	cp $< $@

$(INTEGRATION)/timing_%.txt: $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_%.spef flow/integration.tcl $(VIEW_SCRIPT)
	@mkdir -p $(@D)
	env VIEW_CORNER=$* INTEGRATION_DIR=$(INTEGRATION) $(VIEW_ENV) $(PNR) flow/integration.tcl > $(INTEGRATION)/$*.log 2>&1 \
	    || { tail -5 $(INTEGRATION)/$*.log; exit 1; }

integration: doc/integration_$(OUTLINE).inc $(foreach corner,$(VIEW_CORNERS),$(INTEGRATION)/timing_$(corner).txt)
