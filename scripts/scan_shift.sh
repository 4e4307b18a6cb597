#!/bin/bash
# scan shift simulation: a pattern through every chain of the partition and of the top netlist
set -euo pipefail
cd "$(dirname "$0")/.."
source scripts/netlists.sh

levels=(part top)
part_stage=final
top_stage=final
break_mode=
while [ $# -gt 0 ]; do
    case $1 in
        part|top) levels=("$1"); shift ;;
        --stage) part_stage=$2; top_stage=$2; shift 2 ;;
        --part-stage) part_stage=$2; shift 2 ;;
        --top-stage) top_stage=$2; shift 2 ;;
        --break) break_mode=$2; shift 2 ;;
        *) echo "unknown argument $1"; exit 2 ;;
    esac
done

out=build/netlist_checks/scan_shift
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$(cell_models)
part_netlist=$(export_view corr_part "$part_stage" no)/corr_part.v
mkdir -p "$out"

# A broken copy of the partition shows that the checks fail: with --break enable one flop of
# chain 0 has its scan enable tied low, with --break data it takes its scan input from two flops back.
if [ -n "$break_mode" ]; then
    python3 scripts/scan_chains.py trace corr_part "$out/intact" "$part_netlist"
    python3 scripts/scan_chains.py break "$break_mode" "$out/intact.json" "$part_netlist" "$out/corr_part_broken.v"
    part_netlist=$out/corr_part_broken.v
fi

for level in "${levels[@]}"; do
    case $level in
        part)
            top=corr_part
            netlists=("$part_netlist")
            defines=(-DPARTITION)
            echo "== corr_part at stage $part_stage"
            ;;
        top)
            top=corr_top
            netlists=("$part_netlist" "$(export_view corr_top "$top_stage" no)/corr_top.v")
            defines=()
            echo "== corr_top at stage $top_stage, partition at stage $part_stage"
            ;;
    esac
    run=$out/$level${break_mode:+_broken}
    mkdir -p "$run"

    python3 scripts/scan_chains.py trace "$top" "$run/chains" "${netlists[@]}" | tee "$run/chains.log"

    start=$SECONDS
    verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -O1 --top-module scan_shift_tb "${defines[@]}" \
        -Mdir "$run/obj" -o scan_shift_tb \
        "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$cells" tb/models/sg13g2_slgcp_1.v \
        "${netlists[@]}" tb/scan_shift_tb.sv >"$run/build.log" 2>&1 \
        || { tail -20 "$run/build.log"; echo "scan shift testbench does not build for $top"; exit 1; }
    echo "built in $((SECONDS - start)) s"

    mapfile -t plusargs <"$run/chains.plusargs"
    "$run/obj/scan_shift_tb" "${plusargs[@]}" | tee "$run/run.log"
    grep -q "^SCAN PASS" "$run/run.log"
done
