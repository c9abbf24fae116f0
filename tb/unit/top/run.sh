#!/usr/bin/env bash
# Unit testbenches of the top's own logic in Verilator, with stand-in partitions.
# usage: tb/unit/top/run.sh [--seed N] [--random-start] [--rtl DIR] [RUN...]
# RUN is bench:test, for example tap_fifo:resets; with none, every run.
# --rtl takes the top's sources from another folder with the same file names.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${UNIT_TOP_BUILD:-$root/build/unit_top}
seed=1
random_start=0
rtl_dir=$root/rtl
runs=()

while [ $# -gt 0 ]; do
  case $1 in
    --seed)         seed=$2; shift 2 ;;
    --random-start) random_start=1; shift ;;
    --rtl)          rtl_dir=$(cd "$2" && pwd); shift 2 ;;
    *)              runs+=("$1"); shift ;;
  esac
done

if [ ${#runs[@]} -eq 0 ]; then
  runs=(tap_fifo:resets tap_fifo:loss top:control top:merge top:loss)
fi

rtl=(
  "$root/rtl/xsm_pkg.sv"
  "$root/rtl/xsm_sync.sv"
  "$root/rtl/xsm_clock_gate.sv"
)
for name in xsm_reset xsm_tap_fifo xsm_top_registers xsm_config_stage xsm_config_bus \
            xsm_control_ack_queue xsm_control_decoder xsm_record_receiver xsm_record_stage \
            xsm_record_arbiter xsm_record_merge xsm_context_egress xsm_context_builder xsm_top; do
  rtl+=("$rtl_dir/$name.sv")
done

models=(tb/models/ICGx1_ASAP7_75t_R.sv)

build_bench() {
  local bench=$1
  local obj=$build/$bench
  local files=()
  case $bench in
    tap_fifo) files=("${rtl[@]}" "${models[@]}" tb/unit/top/tap_fifo_tb.sv) ;;
    top)      files=("${rtl[@]}" "${models[@]}" tb/unit/top/top_bench_pkg.sv tb/unit/top/xsm_part.sv tb/unit/top/top_tb.sv) ;;
  esac
  mkdir -p "$obj"
  (cd "$root" && verilator --binary --timing --timescale 1ps/1ps -j 2 --threads 1 \
     -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
     --top-module "${bench}_tb" -Mdir "$obj" "${files[@]}") > "$obj/verilator.log" 2>&1 \
    || { cat "$obj/verilator.log" >&2; exit 1; }
}

passed=0
failed=0
built=""

for run in "${runs[@]}"; do
  bench=${run%%:*}
  test=${run#*:}
  case " $built " in
    *" $bench "*) ;;
    *) build_bench "$bench"; built="$built $bench" ;;
  esac
  log=$build/$bench-$test-$seed.log
  plusargs=(+test="$test" +seed="$seed")
  if [ "$random_start" = 1 ]; then
    plusargs+=(+verilator+rand+reset+2 +verilator+seed+"$seed")
  fi
  (cd "$root" && "$build/$bench/V${bench}_tb" "${plusargs[@]}") > "$log" 2>&1 || true
  if grep -q '^BENCH PASS' "$log" && ! grep -qE 'BENCH FAIL|%Error' "$log"; then
    passed=$((passed + 1))
    echo "pass  $run  $(grep -m1 '^test=' "$log" || true)"
  else
    failed=$((failed + 1))
    echo "FAIL  $run  (log: $log)"
    grep -E '%Error|BENCH FAIL' "$log" | head -n 10 || true
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
