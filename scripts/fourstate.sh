#!/bin/bash
# four-state reset simulation in Icarus: no control output of the top or of a partition is unknown after reset
set -euo pipefail
cd "$(dirname "$0")/.."

view=${1:-rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
case $view in
    rtl) sources=(rtl/common/*.v rtl/part/*.v rtl/top/*.v tb/models/sg13g2_slgcp_1.v) ;;
    *) echo "unknown view $view"; exit 2 ;;
esac

out=build/fourstate/$view
mkdir -p "$out"
iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb \
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "${sources[@]}" tb/fourstate_tb.v
vvp -n "$out/fourstate.vvp" | tee "$out/run.log"
grep -q "^FOURSTATE PASS" "$out/run.log"
