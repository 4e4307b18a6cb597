#!/bin/bash
# bus plan tables of the final top and partition (build/handoff/bus_plan_tables.rst), and with
# --slack the slack through each hop, from the netlists and extraction that flat timing reads
set -euo pipefail
cd "$(dirname "$0")/.."
source scripts/netlists.sh
views=build/h11-bus-plan/views

top_odb=
part_odb=
levels="top part"
slack=0
part_stage=signoff
top_stage=signoff
liberty=platform
out=build/handoff/bus_plan_tables.rst
while [ $# -gt 0 ]; do
    case $1 in
        --top) top_odb=$2; shift 2 ;;
        --part) part_odb=$2; shift 2 ;;
        --only) levels=$2; shift 2 ;;
        --slack) slack=1; shift ;;
        --stage) part_stage=$2; top_stage=$2; shift 2 ;;
        --part-stage) part_stage=$2; shift 2 ;;
        --top-stage) top_stage=$2; shift 2 ;;
        --liberty) liberty=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        *) echo "unknown argument $1"; exit 2 ;;
    esac
done

fail() {
    echo "BUS PLAN FAIL: $*" >&2
    exit 1
}

work=build/h11-bus-plan
mkdir -p "$work" "$(dirname "$out")"
data=$work/bus_plan.json
export BUS_PLAN_JSON=$data BUS_PLAN_TOP= BUS_PLAN_PART=
for level in $levels; do
    case $level in
        top) BUS_PLAN_TOP=${top_odb:-$(stage_file corr_top final)}; file=$BUS_PLAN_TOP ;;
        part) BUS_PLAN_PART=${part_odb:-$(stage_file corr_part final)}; file=$BUS_PLAN_PART ;;
        *) fail "unknown level $level" ;;
    esac
    [ -s "$file" ] || fail "missing or empty $file"
    echo "bus plan: $level from $file"
done

openroad -python -no_splash -exit -threads 4 scripts/bus_plan.py >"$work/bus_plan.log" 2>&1 \
    || { tail -20 "$work/bus_plan.log" >&2; fail "reading the databases, see $work/bus_plan.log"; }
grep -q "^bus plan: .* written" "$work/bus_plan.log" || fail "no data, see $work/bus_plan.log"

# slack through each hop, one OpenSTA session for each mode and corner
csv=
if [ $slack = 1 ]; then
    part_view=$(export_view corr_part "$part_stage" yes)
    # the synthesized top has no parasitics, which leaves its own wires ideal
    top_parasitics=yes
    [ "$top_stage" = synth ] && top_parasitics=no
    top_view=$(export_view corr_top "$top_stage" $top_parasitics)
    case $top_stage in
        cts|grt|route|final|signoff) propagated=1 ;;
        *) propagated=0 ;;
    esac
    csv=$work/slack_top_${top_stage}-part_${part_stage}-$liberty.csv
    echo "bus,hop,mode,corner,setup,hold,setup_path,hold_path" >"$csv"
    for mode in func shift; do
        for corner in slow fast; do
            log=$work/slack_${mode}_$corner.log
            SLACK_MODE=$mode SLACK_CORNER=$corner SLACK_LIBERTY=$liberty SLACK_PROPAGATED=$propagated SLACK_CSV=$csv \
                SLACK_PART_NETLIST=$part_view/corr_part.v SLACK_TOP_NETLIST=$top_view/corr_top.v \
                SLACK_PART_SPEF=$part_view/$corner.spef SLACK_TOP_SPEF=$([ $top_parasitics = yes ] && echo "$top_view/$corner.spef") \
                timeout 3600 sta -no_splash -exit scripts/bus_plan_slack.tcl >"$log" 2>&1 \
                || { tail -20 "$log" >&2; fail "slack session $mode at $corner, see $log"; }
            grep -q "^bus plan slack: $mode at $corner" "$log" || fail "slack session $mode at $corner stopped, see $log"
            # a warning of the timer (an unlinked cell, a SPEF name it can't place) fails the session
            if grep -qE "^(Warning|Error)" "$log"; then
                grep -E "^(Warning|Error)" "$log" | head -10 >&2
                fail "warnings in $log"
            fi
            grep "^slack" "$log"
        done
    done
    echo "slack: top $(head -1 "$top_view/source.txt"), partition $(head -1 "$part_view/source.txt"), cell liberty $liberty"
fi

python3 scripts/bus_plan_tables.py "$data" "$out" $csv
echo "BUS PLAN PASS: $out"
