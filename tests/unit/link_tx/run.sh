#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit_link_tx}
simulator=${1:-verilator}
benches=${2:-"tb_tx_path tb_tx_sched tb_link_ctrl tb_link_tx"}
mkdir -p "$out"

rtl="$root/rtl/lane_eg.v $root/rtl/replay_buf.v $root/rtl/tx_pkt.v $root/rtl/tx_crc.v $root/rtl/tx_sched.v
     $root/rtl/link_ctrl.v
     $root/rtl/crc32_dword.v $root/rtl/sram_1r1w_128x64.v $root/rtl/macros/fakeregfile_128x64.v
     $root/rtl/clock_gate.v $root/tests/unit/common/ICGx1_ASAP7_75t_R.v"

for bench in $benches; do
  echo "== $bench ($simulator)"
  case $simulator in
    verilator)
      verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
        --top-module "$bench" -Mdir "$out/obj_$bench" \
        "$here/$bench.sv" $rtl > "$out/$bench.build.log" 2>&1 \
        || { cat "$out/$bench.build.log"; exit 1; }
      "$out/obj_$bench/V$bench" | tee "$out/$bench.verilator.log"
      grep -q "$bench PASSED" "$out/$bench.verilator.log"
      ;;
    four_state)
      (cd "$out" && "$root/tools/sim4" --top "$bench" --seed 1 "$here/$bench.sv" $rtl) \
        | tee "$out/$bench.four_state.log"
      grep -q "$bench PASSED" "$out/$bench.four_state.log"
      ;;
    *)
      echo "unknown simulator $simulator" >&2
      exit 2
      ;;
  esac
done
