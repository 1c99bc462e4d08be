# Galangal-SAS build targets

include tools/tools.mk
include tools/equiv.mk
include tools/flat.mk

.PHONY: synth-lane place-lane cts-lane grt-lane route-lane gds-lane views-lane
.PHONY: synth-top place-top cts-top grt-top route-top gds-top views-top

synth-lane: $(LANE_BUILD)/synth/synth.v
place-lane: $(LANE_BUILD)/placed.def
cts-lane: $(LANE_RESULTS)/4_cts.odb
grt-lane: $(LANE_RESULTS)/5_1_grt.odb
route-lane: $(LANE_RESULTS)/5_route.odb
gds-lane: $(LANE_BUILD)/final.def $(LANE_BUILD)/scan_chains.txt
views-lane: $(LANE_BUILD)/views/sas_lane.lef

synth-top: $(TOP_BUILD)/synth/synth.v
place-top: $(TOP_BUILD)/placed.def
cts-top: $(TOP_RESULTS)/4_cts.odb
grt-top: $(TOP_RESULTS)/5_1_grt.odb
route-top: $(TOP_RESULTS)/5_route.odb
gds-top: $(TOP_BUILD)/final.def $(TOP_BUILD)/scan_chains.txt
views-top: $(TOP_BUILD)/views/sas_link.lef

# FLOORPLAN AND SCAN CHECKS
CELL_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: check-lane check-top images

check-lane: $(LANE_BUILD)/placed.def
	LEVEL=sas_lane DEF=$< LEFS="$(CELL_LEFS) $(SRAM_LEF)" openroad -exit -no_init scripts/check_floorplan.tcl

check-top: $(TOP_BUILD)/placed.def
	LEVEL=sas_link DEF=$< LEFS="$(CELL_LEFS) $(LANE_BUILD)/views/sas_lane.lef" openroad -exit -no_init scripts/check_floorplan.tcl

# SCAN CHAINS
# Each chain's flops in order, with the inversions before each, for the scan shift simulation
$(LANE_BUILD)/scan_chains.txt: $(LANE_BUILD)/final.def flow/common/scan_chains.tcl flow/common/scan_trace.tcl
	DEF=$< CHAINS=$@ LEFS="$(CELL_LEFS) $(SRAM_LEF)" openroad -exit -no_init flow/common/scan_chains.tcl

$(TOP_BUILD)/scan_chains.txt: $(TOP_BUILD)/final.def flow/common/scan_chains.tcl flow/common/scan_trace.tcl
	DEF=$< CHAINS=$@ LEFS="$(CELL_LEFS) $(LANE_BUILD)/views/sas_lane.lef" openroad -exit -no_init flow/common/scan_chains.tcl

# PICTURES
runs/sas_lane.placed.png: $(LANE_BUILD)/placed.def
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=640 DEF=$< IMAGE=$@ LEFS="$(CELL_LEFS) $(SRAM_LEF)" openroad -exit -no_init scripts/layout_image.tcl
	convert $@ -colors 16 $@

runs/sas_link.placed.png: $(TOP_BUILD)/placed.def
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=3200 DEF=$< IMAGE=$@ LEFS="$(CELL_LEFS) $(LANE_BUILD)/views/sas_lane.lef" openroad -exit -no_init scripts/layout_image.tcl
	convert $@ -resize 800x -colors 16 $@

runs/sas_lane.routed.png: $(LANE_BUILD)/final.def
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=640 SHOW_CLOCK=1 DEF=$< IMAGE=$@ LEFS="$(CELL_LEFS) $(SRAM_LEF)" openroad -exit -no_init scripts/layout_image.tcl
	convert $@ -colors 16 $@

runs/sas_link.routed.png: $(TOP_BUILD)/final.def
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=3200 SHOW_CLOCK=1 DEF=$< IMAGE=$@ LEFS="$(CELL_LEFS) $(LANE_BUILD)/views/sas_lane.lef" openroad -exit -no_init scripts/layout_image.tcl
	convert $@ -resize 800x -colors 16 $@

images: runs/sas_lane.placed.png runs/sas_link.placed.png runs/sas_lane.routed.png runs/sas_link.routed.png

include $(wildcard mk/*.mk)
