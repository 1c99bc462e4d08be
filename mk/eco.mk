# ECO REVISION
# The late change as a script on the routed base top: the pins of transport channels 2 and 3 move west, with the revised
# transport budgets of constraints/sas_link_eco.func.sdc. Each step starts from the database that the one before it
# saved, in the flow's results folder of the variant eco.
ECO_BUILD = build/sas_link_eco
ECO_RESULTS = $(ECO_BUILD)/results/asap7/sas_link/eco
ECO_MEASURE = $(ECO_BUILD)/measure
ECO_PIN_ORDER = constraints/sas_link_eco.pins.csv
ECO_MOVED_GROUPS = egress2 ingress2 egress3 ingress3
# 1594 pin slots of 0.096 um, so that every moved pin keeps the parity of its slot and channel 3 ends 3.7 um short of
# the control group, whose first pin is core_clk
ECO_PIN_SHIFT = 153.024
ECO_FLOW = $(ORFS) DESIGN_CONFIG=flow/sas_link/config.mk WORK_HOME=$(ECO_BUILD) FLOW_VARIANT=eco \
  SDC_FILE=$(abspath constraints/sas_link_eco.flow.sdc) PROJECT_DIR=$(CURDIR) \
  ECO_PIN_ORDER=$(abspath $(ECO_PIN_ORDER)) ECO_MOVED_GROUPS="$(ECO_MOVED_GROUPS)" ECO_PIN_SHIFT=$(ECO_PIN_SHIFT)
eco_step = $(ECO_FLOW) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) $(3) > $(ECO_BUILD)/$(2).log 2>&1 \
  || (tail -30 $(ECO_BUILD)/$(2).log; exit 1)

.PHONY: eco-top eco-pins-only

$(ECO_PIN_ORDER): constraints/sas_link.pins.csv eco/write_pin_order.tcl
	tclsh eco/write_pin_order.tcl

$(ECO_RESULTS)/eco_0_base.odb: $(TOP_BUILD)/final.def
	@mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.odb $@

eco_route = ECO_ROUTE_TCL=$(abspath tools/hooks/eco_route.tcl) ECO_REPEATER_CELL=BUFx12f_ASAP7_75t_SL ECO_REPEATER_SPACING=70

$(ECO_RESULTS)/eco_1_move.odb: $(ECO_RESULTS)/eco_0_base.odb $(ECO_PIN_ORDER) eco/move.tcl eco/load.tcl eco/changes.tcl \
  tools/hooks/eco_route.tcl mk/eco.mk
	$(call eco_step,eco/move.tcl,eco_1_move,ECO_INPUT=eco_0_base.odb ECO_OUTPUT=eco_1_move.odb ECO_PORT_CELLS=1 $(eco_route))
	@grep -E "^(moved|placed|routed|after|move)" $(ECO_BUILD)/eco_1_move.log

# The pins alone moved and their nets routed again, to measure what the move costs
$(ECO_RESULTS)/eco_pins_only.odb: $(ECO_RESULTS)/eco_0_base.odb $(ECO_PIN_ORDER) eco/move.tcl eco/load.tcl \
  eco/changes.tcl tools/hooks/eco_route.tcl
	$(call eco_step,eco/move.tcl,eco_pins_only,ECO_INPUT=eco_0_base.odb ECO_OUTPUT=eco_pins_only.odb ECO_PORT_CELLS=0 \
	  $(eco_route))
	@grep -E "^(moved|placed|routed|after|move)" $(ECO_BUILD)/eco_pins_only.log

eco-pins-only: $(ECO_MEASURE)/eco_pins_only/ports.txt

# SIZES AND SWAPS
ECO_REV_SETUP_MARGIN ?= 12
$(ECO_RESULTS)/eco_2_size.odb: $(ECO_RESULTS)/eco_1_move.odb eco/size.tcl eco/changes.tcl eco/load.tcl \
  tools/hooks/eco_size.tcl tools/hooks/eco_route.tcl
	$(call eco_step,eco/size.tcl,eco_2_size,ECO_INPUT=eco_1_move.odb ECO_OUTPUT=eco_2_size.odb $(eco_route) \
	  ECO_SIZE_TCL=$(abspath tools/hooks/eco_size.tcl) ECO_SETUP_MARGIN=$(ECO_REV_SETUP_MARGIN))
	@grep -E "^(before|after|freed|routed|sizes)" $(ECO_BUILD)/eco_2_size.log

# SIZES AND SWAPS FROM FLAT TIMING
# Flat timing of the sized layout at the slow corner finds further sizes and swaps (eco/flat_upsize.tcl), and the top's
# session applies them under the hold guard at both corners.
ECO_REV_HOLD_MARGIN ?= 6
ECO_REV_FLAT_MARGIN ?= 8
$(ECO_BUILD)/changes/flat_changes.txt: $(ECO_MEASURE)/eco_2_size/ports.txt eco/flat_upsize.tcl eco/upsize.tcl
	@mkdir -p $(@D)
	PROJECT_DIR=$(CURDIR) CORNER=slow LIBS="$(strip $(call flat_libs,SS))" \
	  NETLISTS="$(LANE_BUILD)/final.v $(ECO_MEASURE)/eco_2_size/layout.v" \
	  LANE_SPEF=$(LANE_BUILD)/views/sas_lane_slow.spef TOP_SPEF=$(ECO_MEASURE)/eco_2_size/slow.spef \
	  SDC=constraints/sas_link_eco.func.sdc REPORTS=$(@D) ECO_MARGIN=$(ECO_REV_FLAT_MARGIN) \
	  ECO_HOLD_MARGIN=$(ECO_REV_HOLD_MARGIN) ECO_ROUNDS=6 ECO_CHANGES=$@.tmp $(LAYOUT) -exit -threads $(THREADS) \
	  -log $(@D)/flat_upsize.log eco/flat_upsize.tcl > /dev/null; \
	  status=$$?; grep -E "^(flat|upsize|PASS|FAIL|ERROR)" $(@D)/flat_upsize.log; test $$status -le 1
	mv $@.tmp $@

$(ECO_RESULTS)/eco_3_apply.odb: $(ECO_RESULTS)/eco_2_size.odb $(ECO_BUILD)/changes/flat_changes.txt eco/apply.tcl \
  eco/upsize.tcl eco/changes.tcl eco/load.tcl tools/hooks/eco_route.tcl
	$(call eco_step,eco/apply.tcl,eco_3_apply,ECO_INPUT=eco_2_size.odb ECO_OUTPUT=eco_3_apply.odb $(eco_route) \
	  ECO_CHANGES=$(abspath $(ECO_BUILD)/changes/flat_changes.txt) \
	  ECO_CHANGES_OUT=$(abspath $(ECO_BUILD)/changes/changes.txt) ECO_SETUP_MARGIN=$(ECO_REV_SETUP_MARGIN) \
	  ECO_HOLD_MARGIN=$(ECO_REV_HOLD_MARGIN) ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R)
	@grep -E "^(before|after|changes|upsize|scan links|held|routed)" $(ECO_BUILD)/eco_3_apply.log

# LATE INPUTS TAKEN LAST
# Delay buffers and back-to-back buffers out of the late transport input paths, then the logic after each late input
# rewritten so that the input comes last, through one gate (eco/logic.tcl). The next state of every register stays
# the same function, which the equivalence proof of the ECO netlist against the RTL checks.
ECO_LOGIC_MARGIN ?= 15
ECO_LOGIC_CELLS ?= 180
$(ECO_RESULTS)/eco_4_logic.odb: $(ECO_RESULTS)/eco_3_apply.odb eco/logic.tcl eco/changes.tcl eco/load.tcl \
  tools/hooks/eco_route.tcl
	@mkdir -p $(ECO_BUILD)/changes
	$(call eco_step,eco/logic.tcl,eco_4_logic,ECO_INPUT=eco_3_apply.odb ECO_OUTPUT=eco_4_logic.odb $(eco_route) \
	  ECO_LOGIC_MARGIN=$(ECO_LOGIC_MARGIN) ECO_LOGIC_CELLS=$(ECO_LOGIC_CELLS) ECO_HOLD_MARGIN=$(ECO_REV_HOLD_MARGIN) \
	  ECO_LOGIC_ENDS=$(abspath $(ECO_BUILD)/changes/logic_ends.txt))
	@grep -E "^(before|after|buffers|take last|held|routed|logic)" $(ECO_BUILD)/eco_4_logic.log

# SIZES AND SWAPS AGAIN
# The logic step leaves a few late paths that a last round of sizes and swaps, as in the first, can still mend.
$(ECO_RESULTS)/eco_5_size.odb: $(ECO_RESULTS)/eco_4_logic.odb eco/size.tcl eco/changes.tcl eco/load.tcl \
  tools/hooks/eco_size.tcl tools/hooks/eco_route.tcl
	$(call eco_step,eco/size.tcl,eco_5_size,ECO_INPUT=eco_4_logic.odb ECO_OUTPUT=eco_5_size.odb $(eco_route) \
	  ECO_SIZE_TCL=$(abspath tools/hooks/eco_size.tcl) ECO_SETUP_MARGIN=$(ECO_REV_SETUP_MARGIN))
	@grep -E "^(before|after|freed|routed|sizes)" $(ECO_BUILD)/eco_5_size.log

# FILL, FINAL REPORT AND GDS
$(ECO_BUILD)/final.def: $(ECO_RESULTS)/eco_5_size.odb eco/fill.tcl eco/changes.tcl eco/load.tcl
	$(call eco_step,eco/fill.tcl,eco_6_fill,ECO_INPUT=eco_5_size.odb)
	@grep -E "^fill" $(ECO_BUILD)/eco_6_fill.log
	$(ECO_FLOW) do-6_report do-gds > $(ECO_BUILD)/eco_7_final.log 2>&1 || (tail -30 $(ECO_BUILD)/eco_7_final.log; exit 1)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/final.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_BUILD)/final.v
	cp $(ECO_RESULTS)/6_final.odb $(ECO_BUILD)/final.odb
	cp $(ECO_RESULTS)/6_final.def $@

eco-top: $(ECO_BUILD)/final.def

# MEASURES
# Any step's database timed flat at the slow corner, with the setup and hold slack of every transport port
$(ECO_MEASURE)/%/ports.txt: $(ECO_RESULTS)/%.odb eco/export.tcl eco/port_paths.tcl scripts/flat_load.tcl \
  constraints/sas_link_eco.func.sdc
	@mkdir -p $(@D)
	$(call eco_step,eco/export.tcl,export_$*,ECO_INPUT=$*.odb ECO_DEF=$(abspath $(@D))/layout.def \
	  ECO_NETLIST=$(abspath $(@D))/layout.v)
	LEFS="$(CELL_LEFS) $(LANE_BUILD)/views/sas_lane.lef" DEF=$(@D)/layout.def PLATFORM_DIR=$(ASAP7) \
	  RCX_RULES=$(ASAP7)/rcx_patterns.rules SPEF=$(@D)/slow.spef $(LAYOUT) -exit -threads $(THREADS) \
	  scripts/extract_spef.tcl > $(@D)/extract.log 2>&1 || (tail $(@D)/extract.log; exit 1)
	PROJECT_DIR=$(CURDIR) PORT_REPORT=$@.tmp CORNER=slow LIBS="$(strip $(call flat_libs,SS))" \
	  NETLISTS="$(LANE_BUILD)/final.v $(@D)/layout.v" LANE_SPEF=$(LANE_BUILD)/views/sas_lane_slow.spef \
	  TOP_SPEF=$(@D)/slow.spef SDC=constraints/sas_link_eco.func.sdc REPORTS=$(@D) $(LAYOUT) -exit \
	  -threads $(THREADS) -log $(@D)/ports.log eco/port_paths.tcl > /dev/null
	@grep -E "^(channel|ERROR)" $(@D)/ports.log
	mv $@.tmp $@

# FROZEN TABLE
# The moved pins and cells for the [frozen] table of the ECO's sign-off, from the two routed DEFs, and the registers
# whose logic the late inputs taken last rewrote. eco-frozen copies the table into signoff/, and sign-off holds the
# committed copy to the one built here.
$(ECO_BUILD)/frozen.toml: $(ECO_BUILD)/final.def $(TOP_BUILD)/final.def eco/write_frozen.py
	python3 eco/write_frozen.py $(TOP_BUILD)/final.def $(ECO_BUILD)/final.def $(ECO_BUILD)/changes/logic_ends.txt $@

.PHONY: eco-frozen
eco-frozen: $(ECO_BUILD)/frozen.toml
	cp $< signoff/sas_link_eco.frozen.toml

# PROBES OF A STEP
# The cell nearest each port's pin, for any step's database
$(ECO_MEASURE)/%/port_cells.txt: $(ECO_RESULTS)/%.odb eco/port_cells.tcl
	@mkdir -p $(@D)
	$(call eco_step,eco/port_cells.tcl,port_cells_$*,ECO_INPUT=$*.odb PORT_CELLS_REPORT=$(abspath $@))
	@grep -E "^(FAR [^ ]+ INPUT [0-9.]+ um eco_repeater|port cells)" $(ECO_BUILD)/port_cells_$*.log

# The data clock gates of the moved egress channels in SLVT, timed on the final layout and left out of the ECO
$(ECO_MEASURE)/trial_slvt_gates.log: $(ECO_BUILD)/final.def eco/trial_slvt_gates.tcl eco/load.tcl \
  constraints/sas_link_eco.func.sdc
	@mkdir -p $(@D)
	$(call eco_step,eco/trial_slvt_gates.tcl,trial_slvt_gates,ECO_INPUT=6_final.odb \
	  SDC_FILE=$(abspath constraints/sas_link_eco.func.sdc) SPEF=$(abspath $(ECO_RESULTS)/6_final.spef))
	grep -E "^(RVT|SLVT) gates" $(ECO_BUILD)/trial_slvt_gates.log > $@

# PICTURE
runs/sas_link_eco.routed.png: $(ECO_BUILD)/final.def
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=3200 SHOW_CLOCK=1 DEF=$< IMAGE=$@ LEFS="$(CELL_LEFS) $(LANE_BUILD)/views/sas_lane.lef" openroad -exit -no_init scripts/layout_image.tcl
	convert $@ -resize 800x -colors 16 $@
