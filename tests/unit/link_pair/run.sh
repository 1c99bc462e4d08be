#!/bin/sh
# tests/unit/link_pair/run.sh [SEED] [CASE]
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/unit_link_pair
seed=${1:-1}
only=${2:+"+case=$2"}

mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-WIDTH -Wno-UNUSED -Wno-TIMESCALEMOD -Wno-LATCH --top-module tb_link_pair \
  -F "$here/files.f" -Mdir "$out/obj" -j 4 -o sim > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
}

"$out/obj/sim" +verilator+seed+$seed +seed=$seed $only > "$out/verilator.log" 2>&1
"$root/tools/sim4" -F "$here/files.f" --top tb_link_pair --seed $seed +seed=$seed $only > "$out/four_state.log" 2>&1

passed=0
failed=0
for sim in verilator four_state; do
  log=$out/$sim.log
  grep -E "^(PASS|FAIL|ERROR)" "$log" | sed "s/^/$sim: /"
  result=$(grep -E "^link_pair: [0-9]+ passed, [0-9]+ failed" "$log")
  if [ -z "$result" ]; then
    echo "$sim: no result (see $log)"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + $(echo "$result" | awk '{print $2}')))
  failed=$((failed + $(echo "$result" | awk '{print $4}')))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
