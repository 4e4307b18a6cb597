#!/bin/bash
# phase loop against its RTL at an earlier commit, proved with eqy
set -euo pipefail
cd "$(dirname "$0")/.."

ref=
revised=rtl/top/phase_loop.v
jobs=2
limit=1800
out=build/equiv_phase_loop
while [ $# -gt 0 ]; do
    case $1 in
        --ref) ref=$2; shift 2 ;;
        --rtl) revised=$2; shift 2 ;;
        --jobs) jobs=$2; shift 2 ;;
        --limit) limit=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        *) echo "unknown argument $1"; exit 2 ;;
    esac
done

fail() {
    echo "EQUIV FAIL phase_loop: $*"
    exit 1
}

# inputs
for tool in eqy yosys sby yices-smt2; do
    command -v "$tool" >/dev/null || fail "no $tool on PATH"
done
[ -n "$ref" ] || fail "no reference commit given"
git rev-parse -q --verify "$ref^{commit}" >/dev/null || fail "no commit $ref"
[ -s "$revised" ] || fail "no file $revised"
[ -n "$out" ] || fail "no output folder given"

# Only the script's own products are removed, because --out may name a
# folder that holds other files.
work=$out/eqy
mkdir -p "$out" || fail "cannot create $out"
rm -rf "$work" "$out/reference.v" "$out/revised.v" "$out/phase_loop.eqy" "$out/eqy.log"
git show "$ref:rtl/top/phase_loop.v" >"$out/reference.v" || fail "no rtl/top/phase_loop.v at $ref"
cp "$revised" "$out/revised.v"
sources=$(cd "$out" && pwd)
sed -e "s|@REFERENCE@|$sources/reference.v|" -e "s|@REVISED@|$sources/revised.v|" \
    scripts/equiv_phase_loop.eqy >"$out/phase_loop.eqy"

echo "reference $(git rev-parse --short "$ref"):rtl/top/phase_loop.v, revised $revised"
echo "$(yosys -V), eqy $(eqy --version | awk '{print $2}'), $(sby --version), yices $(yices-smt2 --version | awk 'NR == 1 {print $2}')"

# proof under a time limit
# The limit is kept here rather than as the sby timeout, because sby, when two
# of its runs share eqy's make jobserver, reports TIMEOUT but never exits.
# eqy starts make in its own process group, so the tree is stopped by pid.
descendants() {
    local child
    for child in $(ps -o pid= --ppid "$1"); do
        echo "$child"
        descendants "$child"
    done
}

stop() {
    local pids
    pids=$(descendants "$1")
    kill "$1" $pids 2>/dev/null || true
    sleep 2
    kill -9 "$1" $pids 2>/dev/null || true
}

start=$SECONDS
: >"$out/eqy.log"
eqy -j "$jobs" -d "$work" "$out/phase_loop.eqy" >"$out/eqy.log" 2>&1 &
eqy_pid=$!
trap 'stop $eqy_pid' INT TERM
tail -n +1 -f --pid="$eqy_pid" "$out/eqy.log" &

stopped=no
while kill -0 "$eqy_pid" 2>/dev/null; do
    if [ $((SECONDS - start)) -ge "$limit" ]; then
        stop "$eqy_pid"
        stopped=yes
        break
    fi
    sleep 2
done
status=0
wait "$eqy_pid" || status=$?
wait
trap - INT TERM
seconds=$((SECONDS - start))

# verdict
# a partition counts only if its status reads PASS; unknown, timeout, error
# and a missing status all count against it
[ -s "$work/summary_targets.list" ] || fail "eqy wrote no partition list (exit $status), see $out/eqy.log"
total=$(wc -l <"$work/summary_targets.list")
proven=0
missed=()
while read -r target; do
    partition=${target#strategies/}
    partition=${partition%%/*}
    if [ "$(awk '{print $1}' "$work/$target" 2>/dev/null)" = PASS ]; then
        proven=$((proven + 1))
    else
        missed+=("$partition $(cat "$work/$target" 2>/dev/null || echo 'no status')")
    fi
done <"$work/summary_targets.list"

for line in "${missed[@]}"; do
    echo "  not proven: $line"
done
[ "$stopped" = no ] || fail "stopped at the limit of $limit s, $proven of $total partitions proven"
[ "$status" -eq 0 ] || fail "eqy exit $status, $proven of $total partitions proven in $seconds s"
[ "$total" -gt 0 ] && [ "$proven" -eq "$total" ] || fail "$proven of $total partitions proven in $seconds s"
grep -q "DONE (PASS, rc=0)" "$out/eqy.log" || fail "eqy did not report PASS"
echo "EQUIV PASS phase_loop: $proven of $total partitions proven against $ref in $seconds s"
