# Port map unit test in Verilator, run from any folder: make -C tests/unit/port_map [LANES=5]

ROOT  := $(abspath ../../..)
LANES ?= 8
BUILD := $(ROOT)/build/unit_port_map/verilator_$(LANES)

test: $(BUILD)/tb
	$(BUILD)/tb

$(BUILD)/tb: files.f $(shell sed 's#^#$(ROOT)/#' files.f)
	cd $(ROOT) && verilator --binary --timing -j 4 -Wno-WIDTH -Wno-SELRANGE -GLANES=$(LANES) \
	  --top-module tb_port_map -f tests/unit/port_map/files.f --Mdir $(BUILD) -o tb

.PHONY: test
