# FLAT TIMING
# laypnr times both levels flat with scripts/flat_timing.tcl, one corner a session, each lane copy with the lane's
# parasitics under its instance and the top with its own, extracted from its DEF by scripts/extract_spef.tcl. laypnr
# joins a lane's SPEF to the top's at the lane pins, where OpenSTA's sta leaves 2,024 drivers partly annotated, and it
# takes half a minute a corner against 15 in sta.
# FLAT_TOP_DEF, FLAT_TOP_NETLIST, FLAT_SDC and FLAT_BUILD time another layout of the top, such as the ECO revision's.
FLAT_BUILD ?= build/flat
FLAT_TOP_DEF ?= $(TOP_BUILD)/final.def
FLAT_TOP_NETLIST ?= $(TOP_BUILD)/final.v
FLAT_SDC ?= constraints/sas_link.func.sdc
FLAT_CORNERS = slow fast
flat_process_slow = SS
flat_process_fast = FF

# The cells' Liberty of each Vt in use, under the names of the platform's own lists, and the SRAM's typical view last
FLAT_LIB_GROUPS = AO_@_nldm_211120.lib.gz INVBUF_@_nldm_220122.lib.gz OA_@_nldm_211120.lib.gz SEQ_@_nldm_220123.lib \
  SIMPLE_@_nldm_211120.lib.gz
flat_libs = $(foreach vt,$(SYNTH_VT),$(foreach group,$(FLAT_LIB_GROUPS), \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_$(subst @,$(vt)_$(1),$(group)))) $(SRAM_LIB)

.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_CORNERS))

# Every corner runs, and the target fails if any of them does
flat-timing:
	status=0; for corner in $(FLAT_CORNERS); do $(MAKE) --no-print-directory flat-timing-$$corner || status=1; done; \
	  exit $$status

$(FLAT_BUILD)/sas_link_%.spef: $(FLAT_TOP_DEF) $(LANE_BUILD)/views/sas_lane.lef scripts/extract_spef.tcl
	@mkdir -p $(@D)
	LEFS="$(CELL_LEFS) $(LANE_BUILD)/views/sas_lane.lef" DEF=$< PLATFORM_DIR=$(ASAP7) \
	  RCX_RULES=$(ASAP7)/rcx_patterns.rules SPEF=$@ $(LAYOUT) -exit -threads $(THREADS) scripts/extract_spef.tcl \
	  > $(@D)/extract_$*.log 2>&1 || (tail $(@D)/extract_$*.log; rm -f $@; exit 1)

$(addprefix flat-timing-,$(FLAT_CORNERS)): flat-timing-%: $(FLAT_BUILD)/sas_link_%.spef
	@mkdir -p $(FLAT_BUILD)/$*
	CORNER=$* LIBS="$(strip $(call flat_libs,$(flat_process_$*)))" NETLISTS="$(LANE_BUILD)/final.v $(FLAT_TOP_NETLIST)" \
	  LANE_SPEF=$(LANE_BUILD)/views/sas_lane_$*.spef TOP_SPEF=$< SDC=$(FLAT_SDC) \
	  REPORTS=$(FLAT_BUILD)/$* $(LAYOUT) -exit -threads $(THREADS) -log $(FLAT_BUILD)/$*/flat_timing.log \
	  scripts/flat_timing.tcl
