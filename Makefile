OUTLINE ?= base
TOP := akialoa_ctr
BASE := build/base

# Release 1.5 is built from the RTL. RELEASE=metal makes a metal-only change on 1.5's final
# database of the same outline (flow/metal.mk), in a folder of its own.
RELEASE ?= 1.5
ifeq ($(RELEASE),1.5)
BUILD := build/$(OUTLINE)
else ifeq ($(RELEASE),metal)
BUILD := build/$(OUTLINE)-metal
else
$(error RELEASE is 1.5 or metal)
endif

CHECK_THREADS ?= 4

all: dplace

include tools/tools.mk
include tools/equiv.mk
include checks/checks.mk

RTL_LIST ?= rtl/files.f
CHECK_RTL_LIST = $(if $(filter metal,$(RELEASE)),$(ECO_RTL_LIST),$(RTL_LIST))
SDC_FUNC ?= constraints/func.sdc
SDC_SHIFT ?= constraints/shift.sdc
OUTLINE_TCL := flow/outline_$(OUTLINE).tcl
RTL_FILES = $(shell sed -e 's|//.*||' -e 's|#.*||' $(RTL_LIST))

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan scanswap grid place stitch dplace place-ci ci cts groute droute route eco final views signoff clean FORCE

export TOP THREADS OUTLINE_TCL
export SDC := $(SDC_FUNC)

# STAMPS
# A stage runs again when the hash of its inputs changes, not their dates. The stamp is rewritten
# only when the hash differs, and the stage's outputs depend on the stamp alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Run a stage, keep its log and add its run time to the table of the outline.
define run_stage
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(1) 2>&1 | tee $(@D)/log > /dev/null || { tail -20 $(@D)/log; exit 1; }; \
	echo "$(notdir $(@D)) $$(( $$(date +%s) - start )) s" >> $(BUILD)/times.txt
endef

LAYOUT_FILES := flow/settings.tcl $(OUTLINE_TCL) tools/tools.mk
STAGE_FILES := flow/open.tcl $(LAYOUT_FILES) $(SDC_FUNC) $(OPT_HOOK)

ifeq ($(RELEASE),1.5)
# SYNTHESIS
# Both outlines use the netlist that the base outline stitched.
ifeq ($(OUTLINE),base)
$(BUILD)/synth/inputs.hash: FORCE
	$(call stamp,$(RTL_LIST) $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_VERSION))

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.hash
	$(call run_stage,env SYNTH_DIR=$(@D) RTL_LIST=$(RTL_LIST) $(SYNTH) $(SYNTH_SCRIPT))

synth: $(BUILD)/synth/$(TOP).v
NETLIST_IN := $(BUILD)/synth/$(TOP).v
KEEP_CHAINS := 0
else
$(BASE)/stitch/$(TOP).v: FORCE
	$(MAKE) OUTLINE=base stitch

synth: $(BASE)/stitch/$(TOP).v
NETLIST_IN := $(BASE)/stitch/$(TOP).v
KEEP_CHAINS := 1
endif

# FLOORPLAN
$(BUILD)/floorplan/inputs.hash: FORCE | $(NETLIST_IN)
	$(call stamp,$(NETLIST_IN) flow/floorplan.tcl $(LAYOUT_FILES),$(PNR_VERSION))

$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.hash
	$(call run_stage,env NETLIST_IN=$(NETLIST_IN) STAGE_DIR=$(@D) $(PNR) flow/floorplan.tcl)

floorplan: $(BUILD)/floorplan/$(TOP).odb
endif

# SRAM METAL OUTSIDE ITS ABSTRACT
# The Metal2 of the SRAM's layout that its abstract leaves out, read from the kit's abstract and
# layout by flow/sram_pins.py, which the ECO stage's pin notch patches use. Written into the build
# folder, since it is made from the kit's files.
SRAM_CELL := RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_PIN_METAL := build/kit/sram_pins.txt
KIT_SRAM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(SRAM_CELL).lef
KIT_SRAM_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(SRAM_CELL).gds

build/kit/inputs.hash: FORCE
	$(call stamp,$(KIT_SRAM_LEF) $(KIT_SRAM_GDS) flow/sram_pins.py,)

$(SRAM_PIN_METAL): build/kit/inputs.hash
	klayout -zz -r flow/sram_pins.py -rd lef_in=$(KIT_SRAM_LEF) -rd gds_in=$(KIT_SRAM_GDS) -rd cell=$(SRAM_CELL) \
	    -rd out=$@ > build/kit/sram_pins.log 2>&1 || { cat build/kit/sram_pins.log; exit 1; }

# LAYOUT STAGES
# Each one reads the previous stage's database. The scan flops are swapped before the grid is
# built, since cell swaps after it have crashed OpenROAD on this kit.
define layout_stage
$(BUILD)/$(1)/inputs.hash: FORCE | $(BUILD)/$(2)/$(TOP).odb
	$$(call stamp,$(BUILD)/$(2)/inputs.hash flow/$(1).tcl $(3) $(STAGE_FILES),$(PNR_VERSION) $(4))

$(BUILD)/$(1)/$(TOP).odb: $(BUILD)/$(1)/inputs.hash
	$$(call run_stage,env DB_IN=$(BUILD)/$(2)/$(TOP).odb STAGE_DIR=$$(@D) $(4) $(PNR) flow/$(1).tcl)

$(1): $(BUILD)/$(1)/$(TOP).odb
endef

ifeq ($(RELEASE),1.5)

$(eval $(call layout_stage,scanswap,floorplan,,))
$(eval $(call layout_stage,grid,scanswap,flow/rail_stacks.tcl,))
$(eval $(call layout_stage,place,grid,flow/checks.tcl,))
$(eval $(call layout_stage,stitch,place,flow/checks.tcl flow/spares.tcl,KEEP_CHAINS=$(KEEP_CHAINS)))
$(eval $(call layout_stage,dplace,stitch,flow/checks.tcl flow/utilisation.tcl,))

# From the clock tree on, both modes are timed at the slow and the fast corner.
TIMED_FILES := $(SDC_SHIFT) flow/clock_procs.tcl flow/reports.tcl flow/utilisation.tcl flow/checks.tcl $(PNR_HOOKS)
$(eval $(call layout_stage,cts,dplace,$(TIMED_FILES),SDC_SHIFT=$(SDC_SHIFT)))
$(eval $(call layout_stage,groute,cts,$(TIMED_FILES) flow/congestion.tcl flow/rail_stacks.tcl,SDC_SHIFT=$(SDC_SHIFT)))
$(eval $(call layout_stage,droute,groute,$(TIMED_FILES),SDC_SHIFT=$(SDC_SHIFT)))
$(eval $(call layout_stage,eco,droute,$(TIMED_FILES) flow/sram_notches.tcl $(SRAM_PIN_METAL),SDC_SHIFT=$(SDC_SHIFT) SRAM_PIN_METAL=$(SRAM_PIN_METAL)))
$(BUILD)/eco/inputs.hash: | $(SRAM_PIN_METAL)

# The picture is drawn by the open tool from the DEF.
$(BUILD)/dplace/layout.png: $(BUILD)/dplace/$(TOP).odb flow/picture.tcl
	env DEF_IN=$(BUILD)/dplace/$(TOP).def IMAGE=$@ $(VIEW) flow/picture.tcl > $(@D)/picture.log 2>&1

dplace: $(BUILD)/dplace/layout.png

route: droute
FINAL_FROM := eco
else
include flow/metal.mk
FINAL_FROM := patch
endif

# FINAL
# The ECO stage's database is handed off as it is: checked, merged with the cells' and SRAMs'
# layouts into one GDS, and drawn.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM_CELL).lef
GDS_CELLS := $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_DIR)/sg13g2_sram/gds/$(SRAM_CELL).gds
KLAYOUT := klayout -zz

$(eval $(call layout_stage,final,$(FINAL_FROM),flow/checks.tcl,))

$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).odb flow/gds.py
	$(KLAYOUT) -r flow/gds.py -rd def_file=$(BUILD)/final/$(TOP).def -rd gds_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" > $(@D)/gds.log 2>&1 \
	    || { tail -5 $(@D)/gds.log; rm -f $@; exit 1; }

$(BUILD)/final/layout.png: $(BUILD)/final/$(TOP).odb flow/picture.tcl
	env DEF_IN=$(BUILD)/final/$(TOP).def IMAGE=$@ IMAGE_WIDTH=600 $(VIEW) flow/picture.tcl > $(@D)/picture.log 2>&1

final: $(BUILD)/final/$(TOP).gds $(BUILD)/final/layout.png

include flow/views.mk
include checks/views.mk
include flow/pictures.mk
include flow/power.mk

# METAL-CHANGE SOURCES
# A metal-only change leaves the RTL, model and bench as they are. Its patches in eco/ are applied
# to a copy under build/eco/src, and build/eco/design.json names the patched files from the
# project's root.
ECO_DIR := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_RTL_LIST := $(ECO_DIR)/files.f
.PHONY: eco-source eco-synth

$(ECO_DIR)/inputs.hash: FORCE
	$(call stamp,$(ECO_PATCHES) design.json rtl/files.f $(RTL_FILES) model/ctr_model.sv tb/akialoa_ctr_tb.sv,)

$(ECO_DESIGN) $(ECO_RTL_LIST) &: $(ECO_DIR)/inputs.hash
	rm -rf $(ECO_DIR)/src
	mkdir -p $(ECO_DIR)/src
	cp -r design.json rtl model tb $(ECO_DIR)/src/
	for file in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_DIR)/src < $$file; done
	sed -E 's#"(rtl|model|tb)/#"$(ECO_DIR)/src/\1/#' $(ECO_DIR)/src/design.json > $(ECO_DESIGN)
	sed -E 's#^(rtl/)#$(ECO_DIR)/src/\1#' $(ECO_DIR)/src/rtl/files.f > $(ECO_RTL_LIST)

eco-source: $(ECO_DESIGN)

# The patched RTL is synthesised with the project's synthesis script, for the new cones and as the
# reference of sign-off's equivalence.
$(ECO_DIR)/synth/inputs.hash: FORCE | $(ECO_RTL_LIST)
	$(call stamp,$(ECO_RTL_LIST) $(ECO_DIR)/inputs.hash $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_VERSION))

$(ECO_DIR)/synth/$(TOP).v: $(ECO_DIR)/synth/inputs.hash
	$(call run_stage,env SYNTH_DIR=$(@D) RTL_LIST=$(ECO_RTL_LIST) $(SYNTH) $(SYNTH_SCRIPT))

eco-synth: $(ECO_DIR)/synth/$(TOP).v

# SIGN-OFF
# Every stage is rebuilt where its inputs changed by content, so the tree equals one built from a
# clean checkout. The base outline is built first, and the narrow one from its stitched netlist.
# Each outline's sign-off runs alone, one after the other, then the equivalence of the two
# outlines' final netlists, the pin comparison of narrow against base, and the project's own
# checks on each layout: the abstract against release 1.3's, scan shift, the four-state reset,
# floorplan and cell area, spares, keep-out, overflow, and the supply current density of the
# sign-off run at the typical corner and scaled to the fast one, with its bad inputs. Every step runs, also after a failure,
# and the target fails if any did.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
OUTLINES := base narrow
signoff_config = signoff/akialoa_ctr$(if $(filter narrow,$(1)),_narrow).toml

signoff:
	$(MAKE) OUTLINE=base final views
	$(MAKE) OUTLINE=narrow final views
	@failed=0; \
	step() { name=$$1; shift; if "$$@"; then echo "STEP PASS $$name"; else echo "STEP FAIL $$name"; failed=1; fi; }; \
	$(foreach outline,$(OUTLINES),step signoff-$(outline) \
	    signoff run $(call signoff_config,$(outline)) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS);) \
	step equiv-outlines $(MAKE) equiv-outlines; \
	step pin-compare $(MAKE) pin-compare PIN_STAGE=final; \
	$(foreach outline,$(OUTLINES), \
	    step lef-compare-$(outline) $(MAKE) OUTLINE=$(outline) lef-compare; \
	    step lef-compare-fault-$(outline) $(MAKE) OUTLINE=$(outline) lef-compare-fault; \
	    step scan-shift-$(outline) $(MAKE) OUTLINE=$(outline) scan-shift CHECK_STAGE=final; \
	    step reset-xcheck-$(outline) $(MAKE) OUTLINE=$(outline) reset-xcheck CHECK_STAGE=final; \
	    step floorplan-$(outline) checks/floorplan_check --def build/$(outline)/final/$(TOP).def \
	        --settings flow/settings.tcl --outline-settings flow/outline_$(outline).tcl \
	        --narrow-settings flow/outline_narrow.tcl --outline $(outline) \
	        --netlist build/$(outline)/final/$(TOP).v; \
	    step spare-check-$(outline) $(MAKE) OUTLINE=$(outline) spare-check; \
	    step lef-keepout-$(outline) $(MAKE) OUTLINE=$(outline) lef-keepout; \
	    step overflow-$(outline) $(MAKE) OUTLINE=$(outline) overflow-check; \
	    step current-density-$(outline) $(MAKE) OUTLINE=$(outline) current-density; \
	    step current-density-fault-$(outline) $(MAKE) OUTLINE=$(outline) current-density-fault; \
	    step current-density-fast-$(outline) $(MAKE) OUTLINE=$(outline) current-density-fast;) \
	exit $$failed

# CI
# The continuous-integration path: synthesis to the legal placement, with the chains stitched and
# the constraint, macro and supply checks of the placement stages. The checks read the legal
# placement, since global placement may still leave a buffer over the keep-out.
place-ci: dplace

# Every step runs, also after a failure, and prints one STEP line for .ci/run to count.
CI_NETLIST := $(BASE)/dplace/$(TOP)
ci:
	@failed=0; \
	step() { name=$$1; shift; if "$$@"; then echo "STEP PASS $$name"; else echo "STEP FAIL $$name"; failed=1; fi; }; \
	step function signoff run signoff/akialoa_ctr.toml --only lock,design,bench,coverage,mutants -j $(CHECK_THREADS) --out build/signoff/ci-function; \
	step place $(MAKE) OUTLINE=base place-ci; \
	step equivalence env THREADS=$(CHECK_THREADS) $(EQUIV_RUN) $(CI_NETLIST).v $(BASE)/equiv $(BASE)/synth/stages; \
	step early signoff run signoff/akialoa_ctr.toml --early $(CI_NETLIST).def -j $(CHECK_THREADS) --out build/signoff/ci-early; \
	step floorplan checks/floorplan_check --def $(CI_NETLIST).def --settings flow/settings.tcl \
	    --outline-settings flow/outline_base.tcl --narrow-settings flow/outline_narrow.tcl --outline base \
	    --netlist $(CI_NETLIST).v; \
	step scan-shift $(MAKE) OUTLINE=base scan-shift CHECK_STAGE=dplace; \
	step reset-xcheck $(MAKE) OUTLINE=base reset-xcheck CHECK_STAGE=dplace; \
	step apb-reset-split $(MAKE) apb-reset-split; \
	step apb-reset-split-fault $(MAKE) apb-reset-split-fault; \
	exit $$failed

clean:
	rm -rf $(BUILD)
