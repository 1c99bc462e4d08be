#!/bin/sh
# Builds and runs the receive-side bench in Verilator: tests/unit/link_rx/run.sh [SEED]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/unit_link_rx/tb_link_rx
seed=${1:-1}

mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-WIDTH -Wno-UNUSED -Wno-LATCH --top-module tb_link_rx \
  -F "$here/files.f" -Mdir "$out/obj" -j 4 -o sim > "$out/build.log" 2>&1
"$out/obj/sim" +verilator+seed+$seed | tee "$out/run.log" | grep -E "^(PASS|FAIL|ERROR)"
grep -q "^PASS" "$out/run.log"
