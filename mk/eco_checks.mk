# ECO REVISION CHECKS
# The project's own checks of the ECO revision's layout in build/sas_link_eco, each writing into a folder of its own so
# that the base's results stay. The lane is the same in both revisions, so its netlist and chains for the simulations
# are the base's. A missing or unreadable input fails the check.
ECO_DEF = $(ECO_BUILD)/final.def
ECO_NETLIST = $(ECO_BUILD)/final.v
ECO_FUNC_SDC ?= constraints/sas_link_eco.func.sdc
ECO_SIGNOFF_REPORT ?= build/signoff/sas_link_eco/report.json
ECO_TRANSPORT_DELAY = 370
ECO_CELL_SHARE = 3
ECO_SHIFT_RANGE = 140 160
ECO_CHECKS = sdc-eco budget-eco pin-move-eco flat-timing-eco slvt-eco scan-eco xcheck-eco equiv-eco

.PHONY: eco-checks $(ECO_CHECKS)

# Every check runs, and the target fails if any of them does. A miss passes only while signoff/pending lists the check
# under its name with underscores (flat_timing_eco).
eco-checks:
	@failed=; \
	for check in $(ECO_CHECKS); do \
	  scripts/open_item $$(echo $$check | tr - _) $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks failed:$$failed"; exit 1; fi; \
	echo "eco-checks passed: $(ECO_CHECKS)"

# FUNCTIONAL CONSTRAINTS
# The timer reads the SDC on the synthesized top and writes it back, and every tp_* port must then have exactly the
# revised budget before or after core_clk for setup and 0 for hold, rise and fall.
sdc-eco: $(TOP_BUILD)/synth/synth.v $(LANE_BUILD)/views/sas_lane.lef eco/check_sdc.tcl
	@mkdir -p build/sdc_eco
	LIBS="$(strip $(call flat_libs,SS)) $(LANE_BUILD)/views/sas_lane_slow.lib" NETLIST=$(TOP_BUILD)/synth/synth.v \
	  DESIGN=sas_link SDC=$(ECO_FUNC_SDC) PORTS='tp_*' CLOCK=core_clk MAX_DELAY=$(ECO_TRANSPORT_DELAY) MIN_DELAY=0 \
	  WRITTEN=build/sdc_eco/written.sdc sta -exit -no_init eco/check_sdc.tcl > build/sdc_eco/check.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|MISS|ERROR)" build/sdc_eco/check.log; \
	  test $$status -eq 0 && grep -q "^PASS" build/sdc_eco/check.log

# CELL BUDGET
# Cells added and moved, from sign-off's frozen figures of the ECO layout, against a share of the base top's own cells
budget-eco: eco/check_budget.py
	python3 eco/check_budget.py --report $(ECO_SIGNOFF_REPORT) --base-def $(TOP_BUILD)/final.def --share $(ECO_CELL_SHARE)

# MOVED PINS
# The ECO layout against its own pin order, and its pins against the base's: the moved groups shift west in their
# order, and every other pin stays where it was.
pin-move-eco: eco/check_pin_move.py
	@status=0; \
	python3 scripts/check_pin_order.py $(ECO_DEF) $(ECO_PIN_ORDER) || status=1; \
	python3 eco/check_pin_move.py --base $(TOP_BUILD)/final.def --eco $(ECO_DEF) --order constraints/sas_link.pins.csv \
	  --groups $(ECO_MOVED_GROUPS) --shift $(ECO_SHIFT_RANGE) || status=1; \
	exit $$status

# FLAT TIMING
flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_DEF=$(ECO_DEF) FLAT_TOP_NETLIST=$(ECO_NETLIST) \
	  FLAT_SDC=$(ECO_FUNC_SDC) FLAT_BUILD=build/flat_eco

# SLVT SHARE
slvt-eco:
	@test -r $(ECO_NETLIST) || (echo "FAIL cannot read $(ECO_NETLIST)"; exit 1)
	python3 scripts/slvt_share.py $(ECO_NETLIST)

# NETLIST SIMULATIONS
# The top's netlist and chains are written from the ECO layout, as for the base.
ECO_SCAN_BUILD = build/scan_eco
ECO_SCAN_NETLIST = $(ECO_SCAN_BUILD)/sas_link/netlist.v
ECO_SCAN_CHAINS = $(ECO_SCAN_BUILD)/sas_link/chains.txt

$(ECO_SCAN_NETLIST): $(ECO_DEF) $(LANE_BUILD)/views/sas_lane.lef
	@mkdir -p $(@D)
	LEFS="$(CELL_LEFS) $(LANE_BUILD)/views/sas_lane.lef" DEF=$< NETLIST=$@ \
	  openroad -exit -no_init tests/netlist/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || (tail $(@D)/netlist.log; rm -f $@; exit 1)

$(ECO_SCAN_CHAINS): $(ECO_DEF) $(LANE_BUILD)/views/sas_lane.lef
	@mkdir -p $(@D)
	LEFS="$(CELL_LEFS) $(LANE_BUILD)/views/sas_lane.lef" DEF=$< CHAINS=$@ \
	  openroad -exit -no_init flow/common/scan_chains.tcl > $(@D)/chains.log 2>&1 \
	  || (tail $(@D)/chains.log; rm -f $@; exit 1)

# mk/netlist.mk is read after this file, so the names that it sets are expanded a second time, once all are read.
.SECONDEXPANSION:
scan-eco: $$(CELL_MODELS) $(ECO_SCAN_NETLIST) $(ECO_SCAN_CHAINS) $$(LANE_SCAN_NETLIST) \
  $$(NETLIST_BUILD)/sas_lane/chains.txt
	python3 tests/netlist/scan_shift.py --level sas_link --netlist $(ECO_SCAN_NETLIST) --chains $(ECO_SCAN_CHAINS) \
	  --lane-netlist $(LANE_SCAN_NETLIST) --lane-chains $(NETLIST_BUILD)/sas_lane/chains.txt \
	  --cells $(NETLIST_BUILD)/cells --out $(ECO_SCAN_BUILD)/sas_link/scan

xcheck-eco: $$(CELL_MODELS) $(ECO_SCAN_NETLIST) $$(LANE_SIM_NETLIST)
	python3 tests/netlist/xcheck.py --level sas_link --netlist $(ECO_SCAN_NETLIST) --lane-netlist $(LANE_SIM_NETLIST) \
	  --cells $(NETLIST_BUILD)/cells --out $(ECO_SCAN_BUILD)/sas_link/xcheck

# EQUIVALENCE
# The ECO layout's netlist against the frozen RTL, with the base's synthesis stages as hints
equiv-eco:
	$(MAKE) --no-print-directory equiv-top EQUIV_BUILD=build/equiv_eco TOP_EQUIV_DEF=$(ECO_DEF)
