#!/bin/bash
# the strict antenna check on two small layouts: it must fail on a gate under a Metal1 plate and
# pass once a diode joins the plate
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/antenna/test
rm -rf "$out"
mkdir -p "$out"
"${PYTHON_EXE:-python3}" tests/antenna/make_gds.py "$out" || exit 1

scripts/antenna_strict.sh "$out/bad.gds" antenna_test "$out/bad" > "$out/bad.log" 2>&1
bad=$?
scripts/antenna_strict.sh "$out/good.gds" antenna_test "$out/good" > "$out/good.log" 2>&1
good=$?
cat "$out/bad.log" "$out/good.log"

if [ $bad -ne 1 ] || ! grep -q '^ANTENNA FAIL antenna_test: 1 gates over' "$out/bad.log"; then
    echo "TEST FAIL: the gate without a diode passed"
    exit 1
fi
if [ $good -ne 0 ] || ! grep -q '^ANTENNA PASS antenna_test: 0 gates' "$out/good.log"; then
    echo "TEST FAIL: the gate with a diode failed"
    exit 1
fi
echo "TEST PASS"
