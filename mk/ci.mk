# CONTINUOUS INTEGRATION
# What CI runs: the unit benches, the sign-off command's function checks at both levels, the flow at full size as far
# as it goes, and the early sign-off, floorplan and legality checks of each placed level.
SIGNOFF_JOBS ?= 4

.PHONY: test lock bench-link bench-lane legal-lane legal-top early-lane early-top

test: lock unit bench-link bench-lane check-lane check-top legal-lane legal-top early-lane early-top

lock:
	signoff lock

bench-link:
	signoff run signoff/sas_link.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/ci/bench_link

bench-lane:
	signoff run signoff/sas_lane.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/ci/bench_lane

legal-lane: $(LANE_BUILD)/placed.def
	LEFS="$(CELL_LEFS) $(SRAM_LEF)" DEF=$< openroad -exit -no_init scripts/check_legal.tcl

legal-top: $(TOP_BUILD)/placed.def
	LEFS="$(CELL_LEFS) $(LANE_BUILD)/views/sas_lane.lef" DEF=$< openroad -exit -no_init scripts/check_legal.tcl

early-lane: $(LANE_BUILD)/placed.def
	signoff run signoff/sas_lane.toml --early $< -j $(SIGNOFF_JOBS) --out build/ci/early_lane

early-top: $(TOP_BUILD)/placed.def
	signoff run signoff/sas_link.toml --early $< -j $(SIGNOFF_JOBS) --out build/ci/early_top
