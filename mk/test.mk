# UNIT BENCHES
# Each unit bench runs in Verilator and in the four-state simulator.
.PHONY: unit unit-pcs unit-link-tx unit-link-rx unit-lane unit-port-map unit-regs

unit: unit-pcs unit-link-tx unit-link-rx unit-lane unit-link-pair unit-port-map unit-regs

unit-pcs:
	tests/unit/pcs/run.sh

unit-link-tx:
	tests/unit/link_tx/run.sh verilator
	tests/unit/link_tx/run.sh four_state

unit-link-rx:
	tests/unit/link_rx/run.sh
	tools/sim4 -F tests/unit/link_rx/files.f --top tb_link_rx --seed 1 > build/unit_link_rx/four_state.log
	grep -q "^PASS" build/unit_link_rx/four_state.log

unit-lane:
	tests/unit/lane/run.sh
	tools/sim4 -F tests/unit/lane/files.f --top tb_lane --seed 1 > build/unit_link_rx/lane_four_state.log
	grep -q "^PASS" build/unit_link_rx/lane_four_state.log

unit-port-map:
	$(MAKE) -C tests/unit/port_map test
	$(MAKE) -C tests/unit/port_map test LANES=5
	$(MAKE) -C tests/unit/port_map four_state > build/unit_port_map/four_state.log
	grep -q "port_map unit test PASSED" build/unit_port_map/four_state.log

unit-regs:
	tests/unit/regs/run.sh
