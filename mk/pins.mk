# PIN ORDER
# Each level's pins are placed from its pin order file.
.PHONY: pin-order-files

$(LANE_BUILD)/placed.def: constraints/sas_lane.pins.csv
$(TOP_BUILD)/placed.def: constraints/sas_link.pins.csv

pin-order-files:
	tclsh scripts/write_pin_order.tcl
