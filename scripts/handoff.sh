#!/bin/bash
# hand-off views of one level's final database: scripts/handoff.sh corr_part|corr_top
set -euo pipefail
cd "$(dirname "$0")/.."

level=
odb=
gds=
out=
while [ $# -gt 0 ]; do
    case $1 in
        corr_part|corr_top) level=$1; shift ;;
        --odb) odb=$2; shift 2 ;;
        --gds) gds=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        *) echo "unknown argument $1"; exit 2 ;;
    esac
done
[ -n "$level" ] || { echo "usage: $0 corr_part|corr_top [--odb FILE --gds FILE --out DIR]"; exit 2; }

fail() {
    echo "HANDOFF FAIL $level: $*" >&2
    exit 1
}

setting() {
    python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"][sys.argv[2]])' "signoff/$level.toml" "$1"
}
odb=${odb:-$(setting odb)}
gds=${gds:-$(setting gds)}
out=${out:-build/handoff/$level}
work=build/h11-handoff/$level
stage=$out.new

# inputs
for file in "$odb" "$gds"; do
    [ -s "$file" ] || fail "missing or empty $file"
done
if [ "$level" = corr_top ]; then
    for view in corr_part.lef corr_part_slow.lib corr_part_typ.lib corr_part_fast.lib; do
        [ -s "build/corr_part/abstract/$view" ] || fail "missing partition view build/corr_part/abstract/$view"
    done
fi
odb_sha=$(sha256sum "$odb" | cut -d' ' -f1)
echo "handoff: $level from $odb ($odb_sha)"

rm -rf "$stage" "$work"
mkdir -p "$stage/sdc_sources" "$work/results/ihp-sg13g2/$level/eco"
ln -s "$(realpath "$odb")" "$work/results/ihp-sg13g2/$level/eco/6_final.odb"
sources=$stage/.sources
: >"$sources"
: >"$stage/.inputs"

# layout
cp -p "$gds" "$stage/$level.gds"
printf '%s\tgds\t\t%s\n' "$level.gds" "copy of $gds" >>"$sources"

# views, one corner per session
# The outer make's flags would reach the flow's make and could override the thread count.
unset MAKEFLAGS MFLAGS MAKELEVEL
for corner in slow typ fast; do
    echo "handoff: $level at $corner"
    start=$SECONDS
    if ! make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="flow/$level/config.mk" WORK_HOME="$work" \
        FLOW_VARIANT=eco NUM_CORES=4 RUN_SCRIPT=scripts/handoff.tcl RUN_LOG_NAME_STEM="handoff_$corner" \
        HANDOFF_LEVEL="$level" PART_ABSTRACT_CORNER="$corner" PART_ABSTRACT_DIR="$(realpath "$work")/views" \
        PART_SDC_FILE="constraints/$level.flow.sdc" run >"$work/handoff_$corner.out" 2>&1; then
        tail -20 "$work/handoff_$corner.out" >&2
        fail "the $corner session failed, see $work/handoff_$corner.out"
    fi
    grep -q "^handoff: $level views at $corner" "$work/handoff_$corner.out" || fail "the $corner session stopped early"
    echo "$((SECONDS - start)) s"

    mv "$work/views/${level}_$corner.lib" "$stage/"
    printf '%s\tliberty\t%s\t%s\n' "${level}_$corner.lib" "$corner" \
        "write_timing_model from the $corner session" >>"$sources"
    xargs -n1 realpath <"$work/views/liberty_$corner.txt" | sed "s/^/$corner\t/" >>"$stage/.inputs"
    if [ "$corner" = slow ]; then
        mv "$work/views/$level.lef" "$work/views/$level.v" "$stage/"
        printf '%s\tlef\t\t%s\n' "$level.lef" "write_abstract_lef -bloat_occupied_layers" >>"$sources"
        printf '%s\tverilog\t\t%s\n' "$level.v" "write_verilog, cells without signal pins left out" >>"$sources"
    fi
done

# parasitics
# The whole sign-off run's extraction is taken where that run read this very database, and the
# views' own extraction otherwise.
run=build/signoff/$level
recorded=$(python3 -c 'import sys, json; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' \
    "$run/report.json" "$odb" 2>/dev/null || true)
for corner in slow typ fast; do
    signoff_spef=$(ls "$run"/parasitics/"${corner}"_*.spef 2>/dev/null | head -1 || true)
    if [ "$recorded" = "$odb_sha" ] && [ -n "$signoff_spef" ] && [ -s "$signoff_spef" ]; then
        cp -p "$signoff_spef" "$stage/${level}_$corner.spef"
        printf '%s\tspef\t%s\t%s\n' "${level}_$corner.spef" "$corner" "whole sign-off run, $signoff_spef" >>"$sources"
    else
        extracted=$work/objects/ihp-sg13g2/$level/eco/abstract_$corner.spef
        [ -s "$extracted" ] || fail "no extraction at $corner: $extracted"
        cp -p "$extracted" "$stage/${level}_$corner.spef"
        printf '%s\tspef\t%s\t%s\n' "${level}_$corner.spef" "$corner" \
            "extracted as flow/corr_part/abstract.tcl does (kit's nominal rules, capacitance scaled 1.12 slow, 1 typ, 0.88 fast)" >>"$sources"
    fi
done

# constraints by mode, as sign-off reads them
python3 scripts/handoff.py sdc "signoff/$level.toml" "$stage" >>"$sources"

# read back
# Each corner's netlist, parasitics and func constraints are read together from inside the folder,
# so that nothing in it leans on the project's paths. A warning of the timer fails the check.
check=$(realpath scripts/handoff_check.tcl)
for session in func:slow func:typ func:fast shift:slow; do
    mode=${session%:*}
    corner=${session#*:}
    log=$(realpath "$work")/check_${mode}_$corner.log
    liberty=$(xargs -n1 realpath <"$work/views/liberty_$corner.txt")
    if ! (cd "$stage" && HANDOFF_LEVEL=$level HANDOFF_CORNER=$corner HANDOFF_MODE=$mode HANDOFF_LIBERTY=$liberty \
        timeout 3600 sta -no_splash -exit "$check" >"$log" 2>&1); then
        tail -20 "$log" >&2
        fail "reading back $mode at $corner failed, see $log"
    fi
    if grep -qE "^(Warning|Error)" "$log"; then
        grep -E "^(Warning|Error)" "$log" | head -10 >&2
        fail "warnings reading back $mode at $corner, see $log"
    fi
    grep "^check:" "$log"
done

python3 scripts/handoff.py manifest "$level" "$stage" "$out" "$odb" "$odb_sha"
rm -rf "$out"
mv "$stage" "$out"
echo "HANDOFF PASS $level: $out"
