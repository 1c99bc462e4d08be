# HAND-OFF
# The files that chip integration takes for one revision, gathered in build/handoff/REVISION/ with the checksum of
# every file in its manifest.sha256: make handoff-base, handoff-eco, or handoff for both. The lane is the same in both
# revisions. Each revision names its own top layout, constraints, pin order and sign-off run.
HANDOFF_BUILD = build/handoff
HANDOFF_WORK = $(HANDOFF_BUILD)/work
HANDOFF_REVISIONS = base eco
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typical fast
HANDOFF_SIGNOFF_CORNERS = SS TT FF
HANDOFF_FEED = signoff/sas_link.feed.toml
LANE_SIGNOFF = build/signoff/sas_lane
handoff_process_slow = SS
handoff_process_typical = TT
handoff_process_fast = FF
PYTHON_EXE ?= python3

# BASE REVISION
HANDOFF_TOP_base = $(TOP_BUILD)
HANDOFF_VIEWS_base = $(TOP_BUILD)/views
HANDOFF_SDC_func_base = constraints/sas_link.func.sdc
HANDOFF_SDC_shift_base = constraints/sas_link.shift.sdc
HANDOFF_PINS_base = constraints/sas_link.pins.csv
HANDOFF_SIGNOFF_base = build/signoff/sas_link

# ECO REVISION
HANDOFF_TOP_eco = build/sas_link_eco
HANDOFF_ODB_eco = $(HANDOFF_TOP_eco)/final.odb
HANDOFF_VIEWS_eco = $(HANDOFF_TOP_eco)/views
HANDOFF_SDC_func_eco = constraints/sas_link_eco.func.sdc
HANDOFF_SDC_shift_eco = constraints/sas_link.shift.sdc
HANDOFF_PINS_eco = constraints/sas_link_eco.pins.csv
HANDOFF_SIGNOFF_eco = build/signoff/sas_link_eco

# LANE
HANDOFF_TOP_lane = $(LANE_BUILD)
HANDOFF_VIEWS_lane = $(LANE_BUILD)/views
HANDOFF_SDC_func_lane = constraints/sas_lane.func.sdc
HANDOFF_SDC_shift_lane = constraints/sas_lane.shift.sdc

# ECO TOP VIEWS
# Written from the ECO's database as the base top's are, one corner a session, with the base's layout constraints on
# the ECO's functional SDC.
HANDOFF_ECO_FLOW = $(HANDOFF_WORK)/eco/flow
$(HANDOFF_VIEWS_eco)/sas_link.lef: $(HANDOFF_ODB_eco) $(HANDOFF_TOP_eco)/final.def $(HANDOFF_SDC_func_eco) \
  constraints/sas_link.flow.sdc flow/common/views.tcl $(LANE_BUILD)/views/sas_lane.lef
	@mkdir -p $(@D) $(HANDOFF_ECO_FLOW)/results
	ln -sf $(abspath $(HANDOFF_ODB_eco)) $(HANDOFF_ECO_FLOW)/results/6_final.odb
	sed 's|constraints/sas_link.func.sdc|$(HANDOFF_SDC_func_eco)|' constraints/sas_link.flow.sdc \
	  > $(HANDOFF_ECO_FLOW)/layout.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  $(ORFS) DESIGN_CONFIG=flow/sas_link/config.mk WORK_HOME=$(HANDOFF_ECO_FLOW) \
	    RESULTS_DIR=$(abspath $(HANDOFF_ECO_FLOW)/results) SDC_FILE=$(abspath $(HANDOFF_ECO_FLOW)/layout.sdc) \
	    run RUN_SCRIPT=$(abspath flow/common/views.tcl) CORNERS=$$corner VIEW_SOURCE=6_final \
	    VIEW_DIR=$(abspath $(@D)) || exit 1; \
	done

# STANDALONE CONSTRAINTS
# Each mode's SDC counts the port budgets from the mean clock arrival through the sign-off installation's
# at_mean_arrival, which chip integration does not have. The hand-off SDC is written with the register that it chose,
# from the routed level with all three corners loaded, and is then read in a fresh session, whose slacks at every
# corner and port must equal those of the mode's own SDC.
handoff_lefs_sas_lane = $(CELL_LEFS) $(SRAM_LEF)
handoff_lefs_sas_link = $(CELL_LEFS) $(LANE_BUILD)/views/sas_lane.lef
handoff_libs_sas_lane = $(call flat_libs,$(handoff_process_$(1)))
handoff_libs_sas_link = $(call flat_libs,$(handoff_process_$(1))) $(LANE_BUILD)/views/sas_lane_$(1).lib

# Environment of the constraint scripts for $(1), the lane or a revision of the top, whose design is $(2)
handoff_env = DEF=$(HANDOFF_TOP_$(1))/final.def LEFS="$(handoff_lefs_$(2))" CORNERS="$(HANDOFF_CORNERS)" \
  $(foreach corner,$(HANDOFF_CORNERS),LIBS_$(corner)="$(strip $(call handoff_libs_$(2),$(corner)))" \
  SPEF_$(corner)=$(HANDOFF_VIEWS_$(1))/$(2)_$(corner).spef)

# $(1) the lane or a revision of the top, $(2) its design, $(3) the mode
define handoff_sdc
$(HANDOFF_WORK)/$(1)/$(2).$(3).sdc: $(HANDOFF_SDC_$(3)_$(1)) $(CONSTRAINTS) $(HANDOFF_TOP_$(1))/final.def \
  $(HANDOFF_VIEWS_$(1))/$(2).lef $(handoff_lefs_$(2)) scripts/write_handoff_sdc.tcl scripts/handoff_load.tcl
	@mkdir -p $$(@D)
	$(call handoff_env,$(1),$(2)) SDC=$(HANDOFF_SDC_$(3)_$(1)) OUT=$$@ FIGURES=$$(basename $$@).figures \
	  openroad -exit -no_init -threads $(THREADS) scripts/write_handoff_sdc.tcl > $$(basename $$@).log 2>&1 \
	  || (grep -E "^(FAIL|ERROR)" $$(basename $$@).log || tail -20 $$(basename $$@).log; exit 1)
	@grep -E "^(worst|[0-9]+ (port|constrained))" $$(basename $$@).log

$(HANDOFF_WORK)/$(1)/$(2).$(3).check: $(HANDOFF_WORK)/$(1)/$(2).$(3).sdc scripts/check_handoff_sdc.tcl \
  scripts/handoff_load.tcl
	$(call handoff_env,$(1),$(2)) SDC=$$< FIGURES=$$(basename $$<).figures \
	  openroad -exit -no_init -threads $(THREADS) scripts/check_handoff_sdc.tcl > $$@.log 2>&1 \
	  || (grep -E "^(DIFF|FAIL|ERROR)" $$@.log || tail -20 $$@.log; exit 1)
	@grep "^PASS" $$@.log
	mv $$@.log $$@
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,lane,sas_lane,$(mode))))
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_sdc,$(revision),sas_link,$(mode)))))

# HAND-OFF FOLDERS
# The top's GDS must hold the lane's own GDS in every lane, and the sign-off reports must come from runs on exactly
# the layouts handed off.
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),\
  $(HANDOFF_WORK)/lane/sas_lane.$(mode) $(HANDOFF_WORK)/$(1)/sas_link.$(mode))
handoff_reports = $(PYTHON_EXE) scripts/handoff_reports.py $(1) $(2) --modes $(HANDOFF_MODES) \
  --corners $(HANDOFF_SIGNOFF_CORNERS) --rails VDD VSS --layout

define handoff_revision
.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF_BUILD)/$(1)/manifest.sha256

$(HANDOFF_BUILD)/$(1)/manifest.sha256: $(HANDOFF_TOP_$(1))/final.def $(HANDOFF_TOP_$(1))/final.gds \
  $(HANDOFF_TOP_$(1))/final.v $(HANDOFF_VIEWS_$(1))/sas_link.lef $(LANE_BUILD)/final.gds $(LANE_BUILD)/final.v \
  $(LANE_BUILD)/views/sas_lane.lef $(addsuffix .check,$(call handoff_sdcs,$(1))) $(HANDOFF_PINS_$(1)) \
  constraints/sas_lane.pins.csv $(HANDOFF_FEED) $(HANDOFF_SIGNOFF_$(1))/report.json $(LANE_SIGNOFF)/report.json \
  scripts/handoff_gds.py scripts/handoff_reports.py
	rm -rf $$(@D)
	mkdir -p $$(addprefix $$(@D)/,gds netlist lef lib spef sdc pins power)
	$(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF_TOP_$(1))/final.gds $(LANE_BUILD)/final.gds
	cp $(HANDOFF_TOP_$(1))/final.gds $$(@D)/gds/sas_link.gds
	cp $(HANDOFF_TOP_$(1))/final.v $$(@D)/netlist/sas_link.v
	cp $(LANE_BUILD)/final.v $$(@D)/netlist/sas_lane.v
	cp $(HANDOFF_VIEWS_$(1))/sas_link.lef $(LANE_BUILD)/views/sas_lane.lef $$(@D)/lef
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS_$(1))/sas_link_$(corner).lib \
	  $(LANE_BUILD)/views/sas_lane_$(corner).lib) $$(@D)/lib
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS_$(1))/sas_link_$(corner).spef \
	  $(LANE_BUILD)/views/sas_lane_$(corner).spef) $$(@D)/spef
	cp $(addsuffix .sdc,$(call handoff_sdcs,$(1))) $$(@D)/sdc
	cp $(HANDOFF_PINS_$(1)) $$(@D)/pins/sas_link.pins.csv
	cp constraints/sas_lane.pins.csv $$(@D)/pins
	cp $(HANDOFF_FEED) $$(@D)/power/sas_link.feed.toml
	$(call handoff_reports,$(HANDOFF_SIGNOFF_$(1)),$$(@D)/reports/sas_link) $(HANDOFF_TOP_$(1))/final.def \
	  $(HANDOFF_TOP_$(1))/final.gds $(LANE_BUILD)/final.gds $(LANE_BUILD)/views/sas_lane.lef
	$(call handoff_reports,$(LANE_SIGNOFF),$$(@D)/reports/sas_lane) $(LANE_BUILD)/final.def $(LANE_BUILD)/final.gds
	cd $$(@D) && find . -type f | sort | xargs sha256sum > ../$(1).sha256 && mv ../$(1).sha256 manifest.sha256
	@echo "$$(@D): $$$$(wc -l < $$@) files"
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

.PHONY: handoff
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))
