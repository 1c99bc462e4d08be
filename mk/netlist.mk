# NETLIST SIMULATIONS
# Scan shift through every chain, and the four-state check after reset, on the last netlists of the layout. The scan
# runs write each level's netlist and chain file from the same DEF, so that the two always agree. The four-state runs
# take any netlist of a level, the synthesized one too (LANE_SIM_NETLIST, TOP_SIM_NETLIST).
NETLIST_BUILD = build/scan
LANE_SIM_DEF ?= $(LANE_BUILD)/final.def
TOP_SIM_DEF ?= $(TOP_BUILD)/final.def
LANE_SCAN_NETLIST = $(NETLIST_BUILD)/sas_lane/netlist.v
TOP_SCAN_NETLIST = $(NETLIST_BUILD)/sas_link/netlist.v
LANE_SIM_NETLIST ?= $(LANE_SCAN_NETLIST)
TOP_SIM_NETLIST ?= $(TOP_SCAN_NETLIST)
CELL_MODELS = $(NETLIST_BUILD)/cells/models.done

.PHONY: netlist-sim scan-lane scan-top xcheck-lane xcheck-top

netlist-sim: scan-lane scan-top xcheck-lane xcheck-top

# The kit has models of its R cells alone. The L and SL cells have the same functions, so their models are copies
# under their own names.
$(CELL_MODELS):
	@mkdir -p $(@D)
	for model in $(ASAP7)/verilog/stdcell/asap7sc7p5t_*.v $(ASAP7)/verilog/stdcell/empty.v; do \
	  name=$$(basename $$model .v); \
	  cp $$model $(@D)/$$name.v || exit 1; \
	  for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$${name}_$$vt.v || exit 1; \
	  done; \
	done
	touch $@

# NETLISTS AND CHAINS FROM THE DEF
$(LANE_SCAN_NETLIST): $(LANE_SIM_DEF)
	@mkdir -p $(@D)
	LEFS="$(CELL_LEFS) $(SRAM_LEF)" DEF=$< NETLIST=$@ \
	  openroad -exit -no_init tests/netlist/write_netlist.tcl > $(@D)/netlist.log 2>&1 || (tail $(@D)/netlist.log; exit 1)

$(NETLIST_BUILD)/sas_lane/chains.txt: $(LANE_SIM_DEF)
	@mkdir -p $(@D)
	LEFS="$(CELL_LEFS) $(SRAM_LEF)" DEF=$< CHAINS=$@ \
	  openroad -exit -no_init flow/common/scan_chains.tcl > $(@D)/chains.log 2>&1 || (tail $(@D)/chains.log; exit 1)

$(TOP_SCAN_NETLIST): $(TOP_SIM_DEF) $(LANE_BUILD)/views/sas_lane.lef
	@mkdir -p $(@D)
	LEFS="$(CELL_LEFS) $(LANE_BUILD)/views/sas_lane.lef" DEF=$< NETLIST=$@ \
	  openroad -exit -no_init tests/netlist/write_netlist.tcl > $(@D)/netlist.log 2>&1 || (tail $(@D)/netlist.log; exit 1)

$(NETLIST_BUILD)/sas_link/chains.txt: $(TOP_SIM_DEF) $(LANE_BUILD)/views/sas_lane.lef
	@mkdir -p $(@D)
	LEFS="$(CELL_LEFS) $(LANE_BUILD)/views/sas_lane.lef" DEF=$< CHAINS=$@ \
	  openroad -exit -no_init flow/common/scan_chains.tcl > $(@D)/chains.log 2>&1 || (tail $(@D)/chains.log; exit 1)

# SCAN SHIFT
# The top runs with the lanes' own netlist, so that each lane chain is shifted from the top's pins.
scan-lane: $(CELL_MODELS) $(LANE_SCAN_NETLIST) $(NETLIST_BUILD)/sas_lane/chains.txt
	python3 tests/netlist/scan_shift.py --level sas_lane --netlist $(LANE_SCAN_NETLIST) \
	  --chains $(NETLIST_BUILD)/sas_lane/chains.txt --cells $(NETLIST_BUILD)/cells --out $(NETLIST_BUILD)/sas_lane/scan

scan-top: $(CELL_MODELS) $(TOP_SCAN_NETLIST) $(NETLIST_BUILD)/sas_link/chains.txt $(LANE_SCAN_NETLIST) \
  $(NETLIST_BUILD)/sas_lane/chains.txt
	python3 tests/netlist/scan_shift.py --level sas_link --netlist $(TOP_SCAN_NETLIST) \
	  --chains $(NETLIST_BUILD)/sas_link/chains.txt --lane-netlist $(LANE_SCAN_NETLIST) \
	  --lane-chains $(NETLIST_BUILD)/sas_lane/chains.txt --cells $(NETLIST_BUILD)/cells --out $(NETLIST_BUILD)/sas_link/scan

# FOUR-STATE CHECK AFTER RESET
xcheck-lane: $(CELL_MODELS) $(LANE_SIM_NETLIST)
	python3 tests/netlist/xcheck.py --level sas_lane --netlist $(LANE_SIM_NETLIST) --cells $(NETLIST_BUILD)/cells \
	  --out $(NETLIST_BUILD)/sas_lane/xcheck

xcheck-top: $(CELL_MODELS) $(TOP_SIM_NETLIST) $(LANE_SIM_NETLIST)
	python3 tests/netlist/xcheck.py --level sas_link --netlist $(TOP_SIM_NETLIST) --lane-netlist $(LANE_SIM_NETLIST) \
	  --cells $(NETLIST_BUILD)/cells --out $(NETLIST_BUILD)/sas_link/xcheck
