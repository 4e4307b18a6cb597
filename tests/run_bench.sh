#!/usr/bin/env bash
# usage: tests/run_bench.sh [-b BUILD_DIR] [-c CELL_MODEL.v] [TEST[:SEED] ...]
set -euo pipefail

cd "$(dirname "$0")/.."
build=build/bench
cells=()
while getopts "b:c:" option; do
  case $option in
    b) build=$OPTARG ;;
    c) cells+=("$OPTARG") ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload handover phase swap sync resets overflow saturation tracking registers gates stream)
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -j 4 --Mdir "$build" --top-module corr_tb -o corr_tb \
  rtl/common/*.v rtl/part/*.v rtl/top/*.v \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tb/models/sg13g2_slgcp_1.v "${cells[@]}" \
  tb/corr_tb.sv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

status=0
for entry in "${tests[@]}"; do
  name=${entry%%:*}
  args=(+test="$name")
  [ "$entry" != "$name" ] && args+=(+seed="${entry#*:}")
  start=$(date +%s.%N)
  "$build/corr_tb" "${args[@]}" +period_ns=7.518 +verilator+quiet > "$build/$name.log" 2>&1 || true
  end=$(date +%s.%N)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$build/$name.log" | tail -1 || true)
  printf "%-12s %6.2f s  %s\n" "$name" "$(echo "$end - $start" | bc)" "$verdict"
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
