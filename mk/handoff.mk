# HAND-OFF
# The files that chip integration takes for one revision. The lane is the same in both revisions. Each revision names
# its own top layout and constraints.
HANDOFF_BUILD = build/handoff
HANDOFF_WORK = $(HANDOFF_BUILD)/work
HANDOFF_REVISIONS = base eco
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typical fast
handoff_process_slow = SS
handoff_process_typical = TT
handoff_process_fast = FF

# BASE REVISION
HANDOFF_TOP_base = $(TOP_BUILD)
HANDOFF_VIEWS_base = $(TOP_BUILD)/views
HANDOFF_SDC_func_base = constraints/sas_link.func.sdc
HANDOFF_SDC_shift_base = constraints/sas_link.shift.sdc

# ECO REVISION
HANDOFF_TOP_eco = build/sas_link_eco
HANDOFF_VIEWS_eco = $(HANDOFF_TOP_eco)/views
HANDOFF_SDC_func_eco = constraints/sas_link_eco.func.sdc
HANDOFF_SDC_shift_eco = constraints/sas_link.shift.sdc

# LANE
HANDOFF_TOP_lane = $(LANE_BUILD)
HANDOFF_VIEWS_lane = $(LANE_BUILD)/views
HANDOFF_SDC_func_lane = constraints/sas_lane.func.sdc
HANDOFF_SDC_shift_lane = constraints/sas_lane.shift.sdc

# STANDALONE CONSTRAINTS
# Each mode's SDC counts the port budgets from the mean clock arrival through the sign-off installation's helper,
# which chip integration does not have. The hand-off SDC is written with the register that the helper chose, from the
# routed level with all three corners loaded, and is then read in a fresh session, whose slacks at every corner and
# port must equal those of the mode's own SDC.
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
