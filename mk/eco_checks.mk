# ECO REVISION CHECKS
# The project's own checks of the ECO revision's layout in build/sas_link_eco, each writing into a folder of its own so
# that the base's results stay. A missing or unreadable input fails the check.
ECO_DEF = $(ECO_BUILD)/final.def
ECO_FUNC_SDC ?= constraints/sas_link_eco.func.sdc
ECO_SIGNOFF_REPORT ?= build/signoff/sas_link_eco/report.json
ECO_TRANSPORT_DELAY = 370
ECO_CELL_SHARE = 3
ECO_SHIFT_RANGE = 140 160

.PHONY: sdc-eco budget-eco pin-move-eco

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
