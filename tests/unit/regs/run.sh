#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit_regs}
seed=${SEED:-1}
mkdir -p "$out"
cd "$root"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module tb_regs -Mdir "$out/verilator" -f tests/unit/regs/files.f \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/verilator/Vtb_regs" +verilator+seed+$seed | tee "$out/verilator.log"
grep -q "regs: [0-9]* passed, 0 failed" "$out/verilator.log"

# Four-state, once behind an interconnect and once with the bus ready tied to the slave's own
tools/sim4 -f tests/unit/regs/files.f --top tb_regs --seed $seed | tee "$out/four_state.log"
grep -q "regs: [0-9]* passed, 0 failed" "$out/four_state.log"
tools/sim4 -f tests/unit/regs/files.f --top tb_regs --seed $seed +tied_ready | tee "$out/four_state_tied.log"
grep -q "regs: [0-9]* passed, 0 failed" "$out/four_state_tied.log"
