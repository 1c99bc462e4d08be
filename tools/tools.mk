# Synthesis runs gatesyn on tools/synth.tcl. Layout runs OpenROAD-flow-scripts with laypnr in place of openroad, on the
# netlist of that synthesis. Both run at THREADS threads, from the project's root.

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
SYNTHESIS ?= gatesyn
LAYOUT ?= /usr/local/bin/laypnr
ASAP7 = $(FLOW_HOME)/platforms/asap7
SRAM_LIB = $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib
SRAM_LEF = $(ASAP7)/lef/fakeregfile_128x64.lef
SYNTH_VT ?= RVT LVT SLVT

# Flops without a scan twin are barred in layout too, which replaces the platform's list.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*

# The RTL is what the level's design file lists, less the SRAM's model.
rtl_files = $(shell test -f designs/$(1).json && jq -r '.files[]' designs/$(1).json | grep -v '^rtl/macros/')
LANE_RTL ?= $(call rtl_files,sas_lane)
TOP_RTL ?= $(call rtl_files,sas_link)

LANE_BUILD = build/sas_lane
TOP_BUILD = build/sas_link
LANE_RESULTS = $(LANE_BUILD)/results/asap7/sas_lane/base
TOP_RESULTS = $(TOP_BUILD)/results/asap7/sas_link/base
CONSTRAINTS = $(wildcard constraints/*.sdc)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYOUT) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. The lane's sign-off keeps port registers within
# 30 ps of the mean arrival; the top's tree gets 40 ps. The top's global route repairs at high effort, and its timing is
# repaired again on extracted parasitics after detailed routing.
LANE_FLOW = $(ORFS) DESIGN_CONFIG=flow/sas_lane/config.mk WORK_HOME=$(LANE_BUILD) CLOCK_SKEW_ARGS="-max_skew 25" \
  -o $(LANE_RESULTS)/1_2_yosys.v -o $(LANE_RESULTS)/1_2_yosys.sdc
TOP_FLOW = $(ORFS) DESIGN_CONFIG=flow/sas_link/config.mk WORK_HOME=$(TOP_BUILD) CLOCK_SKEW_ARGS="-max_skew 40" \
  PRE_GLOBAL_ROUTE_TCL=$(abspath tools/hooks/route_effort.tcl) POST_DETAIL_ROUTE_TCL=$(abspath tools/hooks/routed_repair.tcl) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# SYNTHESIS
$(LANE_BUILD)/synth/synth.v: tools/synth.tcl $(LANE_RTL) $(CONSTRAINTS)
	@test -n "$(LANE_RTL)" || (echo "designs/sas_lane.json lists no RTL"; exit 1)
	@mkdir -p $(@D)
	DESIGN_NAME=sas_lane SYNTH_DIR=$(@D) SYNTH_FILES="$(LANE_RTL)" SYNTH_BLACKBOXES= SYNTH_RESETS=rst_n \
	  SYNTH_SDC=constraints/sas_lane.flow.sdc SYNTH_VT="$(SYNTH_VT)" SYNTH_MACRO_LIBS=$(SRAM_LIB) \
	  SYNTH_MACRO_LEFS=$(SRAM_LEF) NUM_CORES=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	  $(SYNTHESIS) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	@grep -E "FLOW-040|^cells|^worst" $(@D)/synth.log

$(TOP_BUILD)/synth/synth.v: tools/synth.tcl $(TOP_RTL) $(CONSTRAINTS)
	@test -n "$(TOP_RTL)" || (echo "designs/sas_link.json lists no RTL"; exit 1)
	@mkdir -p $(@D)
	DESIGN_NAME=sas_link SYNTH_DIR=$(@D) SYNTH_FILES="$(TOP_RTL)" SYNTH_BLACKBOXES=sas_lane \
	  SYNTH_RESETS="core_rst_n fab_rst_n" SYNTH_SDC=constraints/sas_link.flow.sdc SYNTH_VT="$(SYNTH_VT)" \
	  SYNTH_MACRO_LIBS= SYNTH_MACRO_LEFS= NUM_CORES=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	  $(SYNTHESIS) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	@grep -E "FLOW-040|^cells|^worst" $(@D)/synth.log

# LAYOUT
# The flow starts from the netlist and constraints copied in as its own synthesis results, which make is told are up to
# date, so that it never runs a synthesis of its own.
$(LANE_RESULTS)/1_2_yosys.v: $(LANE_BUILD)/synth/synth.v
	@mkdir -p $(@D)
	cp $< $@
	cp constraints/sas_lane.flow.sdc $(LANE_RESULTS)/1_2_yosys.sdc

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_BUILD)/synth/synth.v $(LANE_BUILD)/views/sas_lane.lef
	@mkdir -p $(@D)
	cp $< $@
	cp constraints/sas_link.flow.sdc $(TOP_RESULTS)/1_2_yosys.sdc

$(LANE_BUILD)/placed.def: $(LANE_RESULTS)/1_2_yosys.v flow/sas_lane/config.mk $(filter-out %/views.tcl,$(wildcard flow/common/*.tcl flow/sas_lane/*.tcl))
	rm -f $(LANE_RESULTS)/1_synth.odb
	$(LANE_FLOW) place
	ODB_FILE=$(LANE_RESULTS)/3_place.odb DEF_FILE=$@ $(LAYOUT) -exit -threads $(THREADS) $(FLOW_HOME)/scripts/write_def.tcl

$(TOP_BUILD)/placed.def: $(TOP_RESULTS)/1_2_yosys.v flow/sas_link/config.mk $(filter-out %/views.tcl %/eco.tcl,$(wildcard flow/common/*.tcl flow/sas_link/*.tcl))
	rm -f $(TOP_RESULTS)/1_synth.odb
	$(TOP_FLOW) place
	ODB_FILE=$(TOP_RESULTS)/3_place.odb DEF_FILE=$@ $(LAYOUT) -exit -threads $(THREADS) $(FLOW_HOME)/scripts/write_def.tcl

# CLOCK TREE, ROUTING AND FINISHING
# Each stage starts from the database that the one before it saved, so that a changed stage is run again from there.
$(LANE_RESULTS)/4_cts.odb: $(LANE_BUILD)/placed.def
	$(LANE_FLOW) cts

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_RESULTS)/4_cts.odb
	$(LANE_FLOW) grt

$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_1_grt.odb
	$(LANE_FLOW) route

$(LANE_BUILD)/final.def: $(LANE_RESULTS)/5_route.odb
	$(LANE_FLOW) finish
	cp $(LANE_RESULTS)/6_final.def $@
	cp $(LANE_RESULTS)/6_final.gds $(LANE_BUILD)/final.gds
	cp $(LANE_RESULTS)/6_final.v $(LANE_BUILD)/final.v

$(TOP_RESULTS)/4_cts.odb: $(TOP_BUILD)/placed.def
	$(TOP_FLOW) cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb tools/hooks/route_effort.tcl
	$(TOP_FLOW) grt

# The flow does not rerun detailed routing when only its hook has changed, so its result goes first.
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb tools/hooks/routed_repair.tcl
	rm -f $(TOP_RESULTS)/5_2_route.odb
	$(TOP_FLOW) route

# Setup ECO on the routed top (flow/sas_link/eco.tcl): threshold-voltage swaps found by flat timing at the slow corner
# (scripts/flat_eco.tcl, on laypnr's extraction of the finished layout) and then on the top's own paths, under a hold
# guard at both corners. The filled database and its final report are written from the routed one each time, and
# after the swaps the final report and GDS are written again. The top's own
# margin is wider, since its session read +3.4 ps on the path that sign-off read at -0.4 ps.
TOP_ECO = $(TOP_BUILD)/eco
ECO_FLAT_MARGIN ?= 5
ECO_TOP_MARGIN ?= 8
ECO_HOLD_MARGIN ?= 6
$(TOP_BUILD)/final.def: $(TOP_RESULTS)/5_route.odb flow/sas_link/eco.tcl scripts/vt_swap.tcl scripts/flat_eco.tcl \
  scripts/flat_load.tcl scripts/extract_spef.tcl $(LANE_BUILD)/final.v $(LANE_BUILD)/views/sas_lane.lef
	$(TOP_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	@mkdir -p $(TOP_ECO)
	LEFS="$(CELL_LEFS) $(LANE_BUILD)/views/sas_lane.lef" DEF=$(TOP_RESULTS)/6_final.def PLATFORM_DIR=$(ASAP7) \
	  RCX_RULES=$(ASAP7)/rcx_patterns.rules SPEF=$(TOP_ECO)/flat_slow.spef $(LAYOUT) -exit -threads $(THREADS) \
	  scripts/extract_spef.tcl > $(TOP_ECO)/extract.log 2>&1 || (tail $(TOP_ECO)/extract.log; exit 1)
	CORNER=slow LIBS="$(strip $(call flat_libs,SS))" NETLISTS="$(LANE_BUILD)/final.v $(TOP_RESULTS)/6_final.v" \
	  LANE_SPEF=$(LANE_BUILD)/views/sas_lane_slow.spef TOP_SPEF=$(TOP_ECO)/flat_slow.spef SDC=constraints/sas_link.func.sdc \
	  REPORTS=$(TOP_ECO)/flat ECO_MARGIN=$(ECO_FLAT_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_SWAPS=$(TOP_ECO)/flat_swaps.txt $(LAYOUT) -exit -threads $(THREADS) -log $(TOP_ECO)/flat_eco.log \
	  scripts/flat_eco.tcl > /dev/null; status=$$?; grep -E "^(flat|vt swap|PASS|FAIL|ERROR)" $(TOP_ECO)/flat_eco.log; \
	  test $$status -le 1
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/sas_link/eco.tcl) RUN_LOG_NAME_STEM=6_eco \
	  ECO_SWAPS=$(abspath $(TOP_ECO)/flat_swaps.txt) ECO_OUT=$(abspath $(TOP_ECO)/swaps.txt) \
	  ECO_MARGIN=$(ECO_TOP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) > $(TOP_ECO)/eco.log 2>&1 \
	  || (tail -20 $(TOP_ECO)/eco.log; exit 1)
	@grep -E "^(before|after|vt swap)" $(TOP_ECO)/eco.log
	$(TOP_FLOW) do-6_report do-gds
	cp $(TOP_RESULTS)/6_final.def $@
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/final.v

# The top's own abstract and timing views, for chip integration, written as the lane's are
$(TOP_BUILD)/views/sas_link.lef: $(TOP_BUILD)/final.def flow/common/views.tcl
	@mkdir -p $(@D)
	for corner in slow typical fast; do \
	  $(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/common/views.tcl) CORNERS=$$corner VIEW_SOURCE=6_final \
	    VIEW_DIR=$(abspath $(@D)) || exit 1; \
	done

# The lane's abstract and timing views, for the top, from its routed database. Each corner's view is written in a session
# of its own, since with several corners loaded every view gets the slow corner's clock-to-output.
$(LANE_BUILD)/views/sas_lane.lef: $(LANE_BUILD)/final.def flow/common/views.tcl
	@mkdir -p $(@D)
	for corner in slow typical fast; do \
	  $(LANE_FLOW) run RUN_SCRIPT=$(abspath flow/common/views.tcl) CORNERS=$$corner VIEW_SOURCE=6_final \
	    VIEW_DIR=$(abspath $(@D)) || exit 1; \
	done
