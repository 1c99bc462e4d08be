# PIN ORDER
# Each level's pins are placed from its pin order file, and its routed layout is checked against that file.
.PHONY: pin-order-files pin-order-lane pin-order-top

$(LANE_BUILD)/placed.def: constraints/sas_lane.pins.csv
$(TOP_BUILD)/placed.def: constraints/sas_link.pins.csv

pin-order-files:
	tclsh scripts/write_pin_order.tcl

# The checks take the layout as it stands and never start the flow, and a missing layout fails. LANE_PIN_DEF or
# TOP_PIN_DEF names another layout.
LANE_PIN_DEF ?= $(LANE_BUILD)/final.def
TOP_PIN_DEF ?= $(TOP_BUILD)/final.def

pin-order-lane:
	python3 scripts/check_pin_order.py $(LANE_PIN_DEF) constraints/sas_lane.pins.csv

pin-order-top:
	python3 scripts/check_pin_order.py $(TOP_PIN_DEF) constraints/sas_link.pins.csv
