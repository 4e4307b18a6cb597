#!/bin/bash
# flat timing of the top with its four partitions, one OpenSTA session for each mode and corner
set -euo pipefail
cd "$(dirname "$0")/.."
source scripts/netlists.sh

part_stage=final
top_stage=final
modes=(func shift)
corners=(slow fast)
liberty=platform
spread_bound=0
while [ $# -gt 0 ]; do
    case $1 in
        --stage) part_stage=$2; top_stage=$2; shift 2 ;;
        --part-stage) part_stage=$2; shift 2 ;;
        --top-stage) top_stage=$2; shift 2 ;;
        --mode) modes=("$2"); shift 2 ;;
        --corner) corners=("$2"); shift 2 ;;
        --liberty) liberty=$2; shift 2 ;;
        --spread-bound) spread_bound=1; shift ;;
        *) echo "unknown argument $1"; exit 2 ;;
    esac
done

part_view=$(export_view corr_part "$part_stage" yes)
top_view=$(export_view corr_top "$top_stage" yes)
case $top_stage in
    cts|grt|route|final|signoff) propagated=1 ;;
    *) propagated=0 ;;
esac
out=build/netlist_checks/flat_timing/top_${top_stage}-part_${part_stage}-$liberty
mkdir -p "$out"
{
    echo "top: $(head -1 "$top_view/source.txt"), $(tail -1 "$top_view/source.txt")"
    echo "partition: $(head -1 "$part_view/source.txt"), $(tail -1 "$part_view/source.txt")"
    echo "clocks: $([ $propagated = 1 ] && echo propagated || echo ideal)"
    echo "cell liberty: $liberty"
} | tee "$out/sources.txt"

failed=()
for mode in "${modes[@]}"; do
    for corner in "${corners[@]}"; do
        reports=$out/${mode}_$corner
        log=$reports.log
        mkdir -p "$reports"
        echo "== $mode at $corner"
        start=$SECONDS
        status=0
        FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$reports FLAT_PROPAGATED=$propagated FLAT_LIBERTY=$liberty FLAT_SPREAD_BOUND=$spread_bound \
            FLAT_PART_NETLIST=$part_view/corr_part.v FLAT_TOP_NETLIST=$top_view/corr_top.v \
            FLAT_PART_SPEF=$part_view/$corner.spef FLAT_TOP_SPEF=$top_view/$corner.spef \
            timeout 3600 sta -no_splash -exit scripts/flat_timing.tcl >"$log" 2>&1 || status=$?
        grep -E "^(liberty|setup|hold|crossing|clock|clocks|parasitics|FAIL|FLAT TIMING)" "$log" || true

        # Anything the timer warns about (an unlinked cell, an SDC object that matches nothing, a
        # SPEF name it can't place) fails the session, as does a crash or a time-out.
        warnings=$(grep -cE "^(Warning|Error)" "$log" || true)
        if [ "$warnings" -gt 0 ]; then
            grep -E "^(Warning|Error)" "$log" | head -10
            echo "$warnings warnings or errors in $log"
        fi
        echo "$((SECONDS - start)) s, exit $status"
        if [ $status -ne 0 ] || [ "$warnings" -gt 0 ] || ! grep -q "^FLAT TIMING PASS" "$log"; then
            failed+=("$mode/$corner")
        fi
    done
done

if [ ${#failed[@]} -gt 0 ]; then
    echo "FLAT TIMING FAIL: ${failed[*]}"
    exit 1
fi
echo "FLAT TIMING PASS"
