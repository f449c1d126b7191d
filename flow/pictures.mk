# PICTURES
# Three small pictures of an outline, drawn by OpenROAD from the DEF: the routed layout, the
# placement with its cells coloured by unit, and the congestion that the global-route stage left,
# whose figures are written beside that stage's reports. The placement and congestion pictures need
# the GUI, which draws offscreen. Every picture is then reduced to a palette of 256 colours.
.PHONY: pictures

PICTURES := $(BUILD)/pictures
PICTURE_WIDTH ?= 600
PICTURE_FILES := flow/picture.tcl flow/settings.tcl flow/palette.py
CONGESTION_DIR := $(BUILD)/groute/reports

define draw
	@mkdir -p $(@D)
	env $(1) IMAGE=$@ IMAGE_WIDTH=$(PICTURE_WIDTH) $(VIEW) $(2) flow/picture.tcl > $(basename $@).log 2>&1 \
	    || { tail -5 $(basename $@).log; rm -f $@; exit 1; }
	@test -s $@ || { echo "$@ was not drawn, see $(basename $@).log"; exit 1; }
	$(KLAYOUT) -r flow/palette.py -rd image=$@
endef

$(PICTURES)/layout.png: $(BUILD)/final/$(TOP).odb $(PICTURE_FILES)
	$(call draw,DEF_IN=$(BUILD)/final/$(TOP).def,)

$(PICTURES)/placement.png: $(BUILD)/dplace/$(TOP).odb $(PICTURE_FILES)
	$(call draw,PICTURE=placement DEF_IN=$(BUILD)/dplace/$(TOP).def,-gui)

# The placement of a later stage, such as placement_final.png.
$(PICTURES)/placement_%.png: $(BUILD)/%/$(TOP).odb $(PICTURE_FILES)
	$(call draw,PICTURE=placement DEF_IN=$(BUILD)/$*/$(TOP).def,-gui)

# CONGESTION
# The global-route stage writes its gcell grid and routed wires with flow/congestion.tcl. They
# must be newer than the stage's input stamp, so that data of an earlier run is never read.
$(CONGESTION_DIR)/congestion_figures.txt: $(BUILD)/groute/$(TOP).odb flow/congestion_figures.py flow/groute.tcl
	@for data in $(CONGESTION_DIR)/congestion_grid.txt $(CONGESTION_DIR)/congestion_wires.txt; do \
	    test $$data -nt $(BUILD)/groute/inputs.hash \
	        || { echo "$$data is missing or older than the stage: the global route must source flow/congestion.tcl"; exit 1; }; \
	done
	@mkdir -p $(PICTURES)
	flow/congestion_figures.py --grid $(CONGESTION_DIR)/congestion_grid.txt --wires $(CONGESTION_DIR)/congestion_wires.txt \
	    --adjustments flow/groute.tcl --report $@ --map $(PICTURES)/congestion_map.txt > /dev/null

$(PICTURES)/congestion.png: $(CONGESTION_DIR)/congestion_figures.txt $(PICTURE_FILES)
	$(call draw,PICTURE=congestion CONGESTION_MAP=$(PICTURES)/congestion_map.txt DEF_IN=$(BUILD)/groute/$(TOP).def,-gui)

pictures: $(PICTURES)/layout.png $(PICTURES)/placement.png $(PICTURES)/congestion.png
