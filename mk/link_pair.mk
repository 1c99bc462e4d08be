# LANE PAIR BENCH
# Two lanes wired to each other, with a directed case for each protocol counterexample, in Verilator and in the
# four-state simulator.
.PHONY: unit-link-pair

unit-link-pair:
	tests/unit/link_pair/run.sh
