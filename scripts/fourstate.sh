#!/bin/bash
# four-state reset simulation in Icarus: no control output of the top or of a partition is unknown after reset
set -euo pipefail
cd "$(dirname "$0")/.."

view=${1:-rtl}
shift || true
part_stage=$view
top_stage=$view
while [ $# -gt 0 ]; do
    case $1 in
        --part-stage) part_stage=$2; shift 2 ;;
        --top-stage) top_stage=$2; shift 2 ;;
        *) echo "unknown argument $1"; exit 2 ;;
    esac
done

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=build/fourstate/$view
defines=()
case $view in
    rtl) sources=(rtl/common/*.v rtl/part/*.v rtl/top/*.v tb/models/sg13g2_slgcp_1.v) ;;
    synth|place|cts|grt|route|final)
        # the kit's own cell models, whose primitives resolve unknowns as the cells do
        source scripts/netlists.sh
        cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
        out=build/netlist_checks/fourstate/$view
        defines=(-DNETLIST)
        part_netlist=$(export_view corr_part "$part_stage" no)/corr_part.v
        top_netlist=$(export_view corr_top "$top_stage" no)/corr_top.v
        sources=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$part_netlist" "$top_netlist")
        ;;
    *) echo "unknown view $view"; exit 2 ;;
esac

mkdir -p "$out"
# Icarus can't model the kit's ifnone edge paths and says so for every cell; only the timing is lost.
iverilog -g2012 "${defines[@]}" -o "$out/fourstate.vvp" -s fourstate_tb \
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "${sources[@]}" tb/fourstate_tb.v >"$out/build.log" 2>&1 \
    || { grep -v "sorry: ifnone" "$out/build.log" | tail -20; echo "four-state simulation does not build"; exit 1; }
grep -v "sorry: ifnone" "$out/build.log" || true
vvp -n "$out/fourstate.vvp" | tee "$out/run.log"
grep -q "^FOURSTATE PASS" "$out/run.log"
