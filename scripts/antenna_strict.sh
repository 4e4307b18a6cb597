#!/bin/bash
# stricter copy of the kit's antenna deck on one GDS: scripts/antenna_strict.sh GDS TOPCELL FOLDER
# A diode counts for a layer only where the metal up to that layer already joins it to the gate,
# so a gate that reaches its driver or diode only through a higher metal is judged without it.
set -euo pipefail
cd "$(dirname "$0")/.."

gds=$(realpath -m "$1")
topcell=$2
out=$(realpath -m "$3")
threads=${ANTENNA_THREADS:-4}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

test -s "$gds" || { echo "ANTENNA FAIL $topcell: no GDS at $gds"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

# the copy differs from the kit's deck in exactly these three places
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
if grep -q 'area(d) > 0.16 ? 1 : 0' "$out/strict.drc" \
    || ! grep -q '{ "d" => diode, var =>' "$out/strict.drc" \
    || ! grep -q 'area(d) > 0.16 ? 0 : area(#{var})' "$out/strict.drc"; then
    echo "ANTENNA FAIL $topcell: the kit's deck no longer takes the stricter edit"
    exit 1
fi

start=$SECONDS
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$topcell" -rd report="$out/antenna.lyrdb" \
    -rd threads="$threads" > "$out/klayout.log" 2>&1 \
    || { tail -20 "$out/klayout.log"; echo "ANTENNA FAIL $topcell: klayout stopped"; exit 1; }
grep -q 'Executing rule Ant.i' "$out/klayout.log" \
    || { tail -20 "$out/klayout.log"; echo "ANTENNA FAIL $topcell: the deck did not reach its last rule"; exit 1; }
echo "$topcell: deck ran in $((SECONDS - start)) s"
python3 scripts/antenna_report.py "$out/antenna.lyrdb" "$topcell" ${ANTENNA_STAND:+--stand "$ANTENNA_STAND"}
