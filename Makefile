# Galangal-SAS build targets

include tools/tools.mk

.PHONY: synth-lane place-lane synth-top place-top

synth-lane: $(LANE_BUILD)/synth/synth.v
place-lane: $(LANE_BUILD)/placed.def
synth-top: $(TOP_BUILD)/synth/synth.v
place-top: $(TOP_BUILD)/placed.def

# FLOORPLAN AND SCAN CHECKS
CELL_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: check-lane check-top images

check-lane: $(LANE_BUILD)/placed.def
	LEVEL=sas_lane DEF=$< LEFS="$(CELL_LEFS) $(SRAM_LEF)" openroad -exit -no_init scripts/check_floorplan.tcl

check-top: $(TOP_BUILD)/placed.def
	LEVEL=sas_link DEF=$< LEFS="$(CELL_LEFS) $(LANE_BUILD)/views/sas_lane.lef" openroad -exit -no_init scripts/check_floorplan.tcl

# PICTURES
runs/sas_lane.placed.png: $(LANE_BUILD)/placed.def
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=640 DEF=$< IMAGE=$@ LEFS="$(CELL_LEFS) $(SRAM_LEF)" openroad -exit -no_init scripts/layout_image.tcl
	convert $@ -colors 16 $@

runs/sas_link.placed.png: $(TOP_BUILD)/placed.def
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=3200 DEF=$< IMAGE=$@ LEFS="$(CELL_LEFS) $(LANE_BUILD)/views/sas_lane.lef" openroad -exit -no_init scripts/layout_image.tcl
	convert $@ -resize 800x -colors 16 $@

images: runs/sas_lane.placed.png runs/sas_link.placed.png

include $(wildcard mk/*.mk)
