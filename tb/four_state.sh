#!/bin/sh
set -e
mkdir -p build/verif/four_state
tests=${*:-"workload core_reset fab_reset registers"}

for test in $tests; do
  tools/sim4 -F tb/sas_link_tb.f --top sas_link_tb +test=$test +period_ns=0.709 $PLUSARGS > build/verif/four_state/$test.log 2>&1
  if ! tail -1 build/verif/four_state/$test.log | grep -q "^BENCH PASS"; then
    echo "run $test failed in the four-state simulator, see build/verif/four_state/$test.log"
    exit 1
  fi
done
echo "four-state runs passed: $tests"
