#!/usr/bin/env bash
# Strict antenna check of a GDS with the kit's KLayout deck, changed so that a diode on a net no longer excuses it.
# Usage: tests/antenna/run.sh GDS TOPCELL; exits nonzero on any marker, on a failed run or on an unread report.
set -euo pipefail
cd "$(dirname "$0")/../.."
gds=$(realpath "$1")
top=$2
out=$PWD/build/antenna/$top
mkdir -p "$out"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || { echo "ANTENNA FAIL: no antenna deck in $decks"; exit 1; }
[ -f "$gds" ] || { echo "ANTENNA FAIL: no $gds"; exit 1; }

# STRICT DECK
# The kit's deck passes a gate whose net touches any diode, even one that only a higher metal joins. Here a diode
# only lowers the ratio of the net it is on, so an unprotected stretch below the joining metal is counted.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/strict.drc"
if cmp -s "$decks/antenna.drc" "$out/strict.drc"; then
    echo "ANTENNA FAIL: the kit's deck changed, the strict edits did not apply"
    exit 1
fi

# RUN
# The deck resolves a relative report path against the layout's folder, so both paths are absolute.
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    > "$out/antenna.log" 2>&1 || { tail -20 "$out/antenna.log"; echo "ANTENNA FAIL: the deck stopped"; exit 1; }
[ -s "$out/antenna.lyrdb" ] || { echo "ANTENNA FAIL: no report"; exit 1; }
markers=$(grep -c "<item>" "$out/antenna.lyrdb" || true)
grep -o "<category>[^<]*</category>" "$out/antenna.lyrdb" | sort | uniq -c || true
if [ "$markers" -ne 0 ]; then
    echo "ANTENNA FAIL: $markers markers in $out/antenna.lyrdb"
    exit 1
fi
echo "ANTENNA PASS"
