# SIGN-OFF
# Rebuilds every level to GDS from this checkout, the ECO revision of the top too, runs the sign-off command on each
# level and revision, whole and one at a time, then the project's own checks of the routed layouts. It runs outside
# CI. Every step runs even when one before it fails, and the target fails if any did. RECORD=1 renews runs/signoff.csv
# from the runs.
SIGNOFF_RUN_JOBS ?= 4
RECORD ?=
record_flag = $(if $(RECORD),--record)

.PHONY: signoff signoff-layouts signoff-lane signoff-top signoff-eco signoff-scripts

signoff:
	@status=0; \
	$(MAKE) signoff-layouts || status=1; \
	$(MAKE) signoff-lane || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) signoff-eco || status=1; \
	$(MAKE) -k signoff-scripts || status=1; \
	$(MAKE) eco-checks || status=1; \
	echo "make signoff: exit $$status"; \
	exit $$status

signoff-layouts:
	$(MAKE) gds-lane views-lane
	$(MAKE) gds-top
	$(MAKE) eco-top $(ECO_BUILD)/frozen.toml

signoff-lane:
	signoff run signoff/sas_lane.toml -j $(SIGNOFF_RUN_JOBS) $(record_flag) --out build/signoff/sas_lane

signoff-top:
	signoff run signoff/sas_link.toml -j $(SIGNOFF_RUN_JOBS) $(record_flag) --out build/signoff/sas_link

signoff-eco:
	signoff run signoff/sas_link_eco.toml -j $(SIGNOFF_RUN_JOBS) $(record_flag) --out build/signoff/sas_link_eco

signoff-scripts: check-lane check-top legal-lane legal-top pin-order-lane pin-order-top equiv-lane equiv-top scan-lane \
  scan-top xcheck-lane xcheck-top slvt-lane slvt-top flat-timing

.PHONY: slvt-lane slvt-top

slvt-lane: $(LANE_BUILD)/final.def
	python3 scripts/slvt_share.py $(LANE_BUILD)/final.v

slvt-top: $(TOP_BUILD)/final.def
	python3 scripts/slvt_share.py $(TOP_BUILD)/final.v
