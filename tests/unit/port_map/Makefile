# Port map unit test in Verilator, run from any folder: make -C tests/unit/port_map [LANES=5]
# The same bench in the four-state simulator: make -C tests/unit/port_map four_state [LANES=5] [SEED=7]

ROOT  := $(abspath ../../..)
LANES ?= 8
SEED  ?= 1
BUILD := $(ROOT)/build/unit_port_map/verilator_$(LANES)

test: $(BUILD)/tb
	$(BUILD)/tb

$(BUILD)/tb: files.f $(shell sed 's#^#$(ROOT)/#' files.f)
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator --binary --timing -j 4 -Wno-WIDTH -Wno-SELRANGE -Wno-LATCH -GLANES=$(LANES) \
	  --top-module tb_port_map -f tests/unit/port_map/files.f --Mdir $(BUILD) -o tb

four_state:
	cd $(ROOT) && tools/sim4 -f tests/unit/port_map/files.f --top tb_port_map -G LANES=$(LANES) --seed $(SEED)

.PHONY: test four_state
