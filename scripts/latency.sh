#!/bin/bash
# latency testbench: ADC pins to the lag accumulators, and segment end to the new phase in all four partitions
set -euo pipefail
cd "$(dirname "$0")/.."

view=${1:-rtl}
shift || true
plusargs=()
while [ $# -gt 0 ]; do
    case $1 in
        --expect-adc) plusargs+=("+expect_adc=$2"); shift 2 ;;
        --expect-phase) plusargs+=("+expect_phase=$2"); shift 2 ;;
        *) echo "unknown argument $1"; exit 2 ;;
    esac
done

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
case $view in
    rtl) sources=(rtl/common/*.v rtl/part/*.v rtl/top/*.v tb/models/sg13g2_slgcp_1.v) ;;
    *) echo "unknown view $view"; exit 2 ;;
esac

out=build/latency/$view
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module latency_tb \
    -Mdir "$out/obj" -o latency_tb \
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "${sources[@]}" tb/latency_tb.sv >"$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; echo "latency testbench does not build"; exit 1; }
"$out/obj/latency_tb" "${plusargs[@]}" | tee "$out/run.log"
grep -q "^LATENCY PASS" "$out/run.log"
