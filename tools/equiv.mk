# EQUIVALENCE
# eqcheck proves the last netlist of each level's layout equal to its RTL. The reference comes from gatesyn ref, with the
# SRAM and, at the top, the lanes as boxes compared at their pins. The netlist is written from the level's DEF by laypnr.
# The checker refuses paths through a symbolic link and inputs in its working folder, so each level's inputs go to
# in/ below it and the check runs in the real folder.
EQUIV_BUILD = build/equiv
EQUIV_BUDGET ?= 1200
LANE_EQUIV_DEF ?= $(firstword $(wildcard $(LANE_BUILD)/final.def) $(LANE_BUILD)/placed.def)
TOP_EQUIV_DEF ?= $(firstword $(wildcard $(TOP_BUILD)/final.def) $(TOP_BUILD)/placed.def)
EQUIV_LIBS = $(foreach vt,$(SYNTH_VT),$(foreach group,INVBUF SIMPLE AO OA SEQ, \
  $(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) $(SRAM_LIB)
empty =
comma = ,
EQUIV_LIB_LIST = $(subst $(empty) $(empty),$(comma) ,$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))

.PHONY: equiv equiv-lane equiv-top

equiv: equiv-lane equiv-top

# REFERENCES
# The reference holds x where the RTL leaves a value open, so the jobs
# take golden_x: dont_care.
# The scan outputs are tied off in the RTL and chained in the layout, so they leave both sides.
$(EQUIV_BUILD)/sas_lane/in/ref.v: $(LANE_RTL)
	@mkdir -p $(@D)
	$(SYNTHESIS) ref --top sas_lane $(addprefix --lib ,$(EQUIV_LIBS)) --blackbox fakeregfile_128x64 \
	  --remove-port scan_out --findings $(@D)/ref.findings -o $@ $(LANE_RTL) > $(@D)/ref.log 2>&1 || (tail $(@D)/ref.log; exit 1)

$(EQUIV_BUILD)/sas_link/in/ref.v: $(TOP_RTL)
	@mkdir -p $(@D)
	$(SYNTHESIS) ref --top sas_link $(addprefix --lib ,$(EQUIV_LIBS)) --blackbox fakeregfile_128x64 --blackbox sas_lane \
	  --remove-port scan_out --findings $(@D)/ref.findings -o $@ $(TOP_RTL) > $(@D)/ref.log 2>&1 || (tail $(@D)/ref.log; exit 1)

# NETLISTS FROM THE LAYOUT
$(EQUIV_BUILD)/sas_lane/in/netlist.v: $(LANE_EQUIV_DEF) tools/equiv/netlist.tcl
	@mkdir -p $(@D)
	LEFS="$(CELL_LEFS) $(SRAM_LEF)" DEF=$< NETLIST=$@ DROP_PORTS='scan_out*' \
	  $(LAYOUT) -exit -threads $(THREADS) tools/equiv/netlist.tcl > $(@D)/netlist.log 2>&1 || (tail $(@D)/netlist.log; exit 1)

$(EQUIV_BUILD)/sas_link/in/netlist.v: $(TOP_EQUIV_DEF) $(LANE_BUILD)/views/sas_lane.lef tools/equiv/netlist.tcl
	@mkdir -p $(@D)
	LEFS="$(CELL_LEFS) $(LANE_BUILD)/views/sas_lane.lef" DEF=$< NETLIST=$@ DROP_PORTS='scan_out*' \
	  $(LAYOUT) -exit -threads $(THREADS) tools/equiv/netlist.tcl > $(@D)/netlist.log 2>&1 || (tail $(@D)/netlist.log; exit 1)

# HINTS AND JOBS
# The stages of the synthesis guide the search and are not believed.
$(EQUIV_BUILD)/%/in/stages/hints.lec: build/%/synth/synth.v
	rm -rf $(EQUIV_BUILD)/$*/in/stages
	@mkdir -p $(EQUIV_BUILD)/$*/in
	cp -r build/$*/synth/stages $(EQUIV_BUILD)/$*/in/stages

$(EQUIV_BUILD)/%/job.yaml: tools/equiv/%.yaml
	@mkdir -p $(@D)
	sed -e "s|@LIBERTY@|$(EQUIV_LIB_LIST)|" \
	  -e "s|@BUDGET@|$(EQUIV_BUDGET)|" -e "s|@THREADS@|$(THREADS)|" $< > $@

# CHECKS
# Only exit 0 passes: an answer of not equal (1), no answer within the budget (2) or a refusal fails the target.
equiv_run = cd $$(realpath $(EQUIV_BUILD)/$(1)) && rm -f report.json equiv.log && start=$$(date +%s) && \
  { eqcheck --config job.yaml > run.log 2>&1; status=$$?; } ; \
  grep -h "Verdict" run.log; echo "$(1): exit $$status, wall $$(( $$(date +%s) - start )) s"; exit $$status

equiv-lane: $(EQUIV_BUILD)/sas_lane/in/ref.v $(EQUIV_BUILD)/sas_lane/in/netlist.v \
  $(EQUIV_BUILD)/sas_lane/in/stages/hints.lec $(EQUIV_BUILD)/sas_lane/job.yaml
	$(call equiv_run,sas_lane)

equiv-top: $(EQUIV_BUILD)/sas_link/in/ref.v $(EQUIV_BUILD)/sas_link/in/netlist.v \
  $(EQUIV_BUILD)/sas_link/in/stages/hints.lec $(EQUIV_BUILD)/sas_link/job.yaml
	$(call equiv_run,sas_link)
