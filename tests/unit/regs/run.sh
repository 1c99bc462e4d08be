#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit_regs}
mkdir -p "$out"
cd "$root"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module tb_regs -Mdir "$out/verilator" -f tests/unit/regs/files.f \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/verilator/Vtb_regs" +verilator+seed+${SEED:-1} | tee "$out/verilator.log"
grep -q "regs: [0-9]* passed, 0 failed" "$out/verilator.log"
