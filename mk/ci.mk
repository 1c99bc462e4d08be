# CONTINUOUS INTEGRATION
# What CI runs, in two streams side by side: the benches and the sign-off command's function checks, and the flow at
# full size through detailed routing with the checks of each level's layout and netlists, then the ECO revision on the
# routed top with its moved pins, routing and slack and its equivalence to the RTL. Each stream calls make again
# at every step, so that a step sees the files that the one before it wrote. A miss of one of the project's own checks
# passes only while signoff/pending lists it.
SIGNOFF_JOBS ?= 6

.PHONY: test verify implement lock bench-link bench-lane mutants-link mutants-lane legal-lane legal-top early-lane \
  early-top routed-lane routed-top routed-eco

# The flow's own make must not inherit a job server, so the two streams run as separate make calls.
test:
	@mkdir -p build/ci
	$(MAKE) verify > build/ci/verify.log 2>&1 & verify=$$!; \
	$(MAKE) implement; implement=$$?; \
	wait $$verify; verified=$$?; \
	cat build/ci/verify.log; \
	echo "verification stream exit $$verified, implementation stream exit $$implement"; \
	test $$verified -eq 0 && test $$implement -eq 0

verify:
	$(MAKE) lock
	$(MAKE) unit
	$(MAKE) bench-link bench-lane
	$(MAKE) mutants-link mutants-lane

implement:
	$(MAKE) place-lane check-lane legal-lane early-lane
	$(MAKE) gds-lane views-lane
	$(MAKE) place-top check-top legal-top early-top
	$(MAKE) gds-top
	$(MAKE) eco-top
	$(MAKE) pin-order-lane pin-order-top pin-move-eco
	$(MAKE) routed-lane routed-top routed-eco
	scripts/open_item flat_timing $(MAKE) flat-timing
	python3 scripts/slvt_share.py $(LANE_BUILD)/final.v
	python3 scripts/slvt_share.py $(TOP_BUILD)/final.v
	$(MAKE) equiv-lane equiv-top equiv-eco
	scripts/open_item flat_timing_eco $(MAKE) flat-timing-eco
	scripts/open_item scan_lane $(MAKE) scan-lane
	scripts/open_item scan_top $(MAKE) scan-top
	scripts/open_item xcheck_lane $(MAKE) xcheck-lane
	scripts/open_item xcheck_top $(MAKE) xcheck-top

lock:
	signoff lock

# FUNCTION
bench-link:
	signoff run signoff/sas_link.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out build/ci/bench_link

bench-lane:
	signoff run signoff/sas_lane.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out build/ci/bench_lane

mutants-link:
	signoff run signoff/sas_link.toml --only mutants -j $(SIGNOFF_JOBS) --out build/ci/mutants_link

mutants-lane:
	signoff run signoff/sas_lane.toml --only mutants -j $(SIGNOFF_JOBS) --out build/ci/mutants_lane

# PLACED LEVELS
legal-lane: $(LANE_BUILD)/placed.def
	LEFS="$(CELL_LEFS) $(SRAM_LEF)" DEF=$< openroad -exit -no_init scripts/check_legal.tcl

legal-top: $(TOP_BUILD)/placed.def
	LEFS="$(CELL_LEFS) $(LANE_BUILD)/views/sas_lane.lef" DEF=$< openroad -exit -no_init scripts/check_legal.tcl

early-lane: $(LANE_BUILD)/placed.def
	signoff run signoff/sas_lane.toml --early $< -j $(SIGNOFF_JOBS) --out build/ci/early_lane

early-top: $(TOP_BUILD)/placed.def
	signoff run signoff/sas_link.toml --early $< -j $(SIGNOFF_JOBS) --out build/ci/early_top

# ROUTED LEVELS
# The router's faults and negative slack fail here unless signoff/pending lists them.
routed-lane:
	signoff run signoff/sas_lane.toml --only routing,slack -j $(SIGNOFF_JOBS) --out build/ci/routed_lane

routed-top:
	signoff run signoff/sas_link.toml --only routing,slack -j $(SIGNOFF_JOBS) --out build/ci/routed_top

routed-eco:
	signoff run signoff/sas_link_eco.toml --only routing,slack -j $(SIGNOFF_JOBS) --out build/ci/routed_eco
