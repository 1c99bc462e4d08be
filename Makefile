# Galangal-SAS build targets

include tools/tools.mk

.PHONY: synth-lane place-lane synth-top place-top

synth-lane: $(LANE_BUILD)/synth/synth.v
place-lane: $(LANE_BUILD)/placed.def
synth-top: $(TOP_BUILD)/synth/synth.v
place-top: $(TOP_BUILD)/placed.def
