#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/unit_pcs
seed=${1:-1}
cases=+cases=$root/tests/cases/unit_pcs
status=0

run() {
  name=$1
  shift
  if "$@" > "$log" 2>&1 && grep -q "^PASS" "$log"; then
    echo "pass  $name"
  else
    echo "FAIL  $name (see $log)"
    status=1
  fi
}

for bench in tb_pcs_tx_vec tb_pcs_loop tb_pcs_rs tb_pcs_lock; do
  mkdir -p "$out/$bench"
  log=$out/$bench/build.log
  verilator --binary --timing -Wno-fatal -Wno-WIDTH -Wno-UNUSED --top-module $bench \
    -F "$here/$bench.f" -Mdir "$out/$bench/obj" -j 4 -o sim > "$log" 2>&1 || {
    echo "FAIL  $bench build (see $log)"
    status=1
    continue
  }
done

for pattern in 24g half burst; do
  log=$out/tb_pcs_loop/verilator_$pattern.log
  run "tb_pcs_loop $pattern, Verilator" "$out/tb_pcs_loop/obj/sim" +verilator+seed+$seed +pattern=$pattern
  log=$out/tb_pcs_loop/four_state_$pattern.log
  run "tb_pcs_loop $pattern, four-state" "$root/tools/sim4" -F "$here/tb_pcs_loop.f" --top tb_pcs_loop --seed $seed +pattern=$pattern
done
log=$out/tb_pcs_loop/verilator_resets.log
run "tb_pcs_loop resets, Verilator" "$out/tb_pcs_loop/obj/sim" +verilator+seed+$seed +resets
log=$out/tb_pcs_loop/four_state_resets.log
run "tb_pcs_loop resets, four-state" "$root/tools/sim4" -F "$here/tb_pcs_loop.f" --top tb_pcs_loop --seed $seed +resets
log=$out/tb_pcs_loop/verilator_scan.log
run "tb_pcs_loop scan enable, Verilator" "$out/tb_pcs_loop/obj/sim" +verilator+seed+$seed +scan +cycles=5000
log=$out/tb_pcs_loop/four_state_scan.log
run "tb_pcs_loop scan enable, four-state" "$root/tools/sim4" -F "$here/tb_pcs_loop.f" --top tb_pcs_loop --seed $seed +scan +cycles=5000
log=$out/tb_pcs_loop/verilator_burst80.log
run "tb_pcs_loop bursts up to 80, Verilator" "$out/tb_pcs_loop/obj/sim" +verilator+seed+$seed +pattern=burst +burst=80

for pattern in 24g burst; do
  log=$out/tb_pcs_rs/verilator_$pattern.log
  run "tb_pcs_rs $pattern, Verilator" "$out/tb_pcs_rs/obj/sim" +verilator+seed+$seed +pattern=$pattern
  log=$out/tb_pcs_rs/four_state_$pattern.log
  run "tb_pcs_rs $pattern, four-state" "$root/tools/sim4" -F "$here/tb_pcs_rs.f" --top tb_pcs_rs --seed $seed +pattern=$pattern
done

log=$out/tb_pcs_lock/verilator.log
run "tb_pcs_lock, Verilator" "$out/tb_pcs_lock/obj/sim" +verilator+seed+$seed
log=$out/tb_pcs_lock/four_state.log
run "tb_pcs_lock, four-state" "$root/tools/sim4" -F "$here/tb_pcs_lock.f" --top tb_pcs_lock --seed $seed

log=$out/tb_pcs_tx_vec/verilator.log
run "tb_pcs_tx_vec, Verilator" "$out/tb_pcs_tx_vec/obj/sim" $cases
log=$out/tb_pcs_tx_vec/four_state.log
run "tb_pcs_tx_vec, four-state" "$root/tools/sim4" -F "$here/tb_pcs_tx_vec.f" --top tb_pcs_tx_vec --seed $seed $cases

exit $status
