#!/usr/bin/env bash
# Strict antenna check of a GDS: antenna_gds.sh GDS TOPCELL OUT_FOLDER [THREADS [ODB]]
# The kit's antenna deck counts a diode, or a driver's drain, from the first metal on which the whole net is joined,
# so a gate that is wired to a long route before its driver or diode is joined passes. The copy written here counts
# each layer's metal only while no diode of over 0.16 um2 is joined to the gate through that layer or below.
set -euo pipefail
gds=$1
top=$2
out=$3
threads=${4:-4}
odb=${5:-}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
here=$(cd "$(dirname "$0")" && pwd)

[ -f "$gds" ] || { echo "ANTENNA GDS FAIL: no layout $gds"; exit 1; }
[ -f "$deck_dir/antenna.drc" ] || { echo "ANTENNA GDS FAIL: no antenna deck in $deck_dir"; exit 1; }
rm -rf "$out"
mkdir -p "$out"
gds=$(realpath "$gds")
out=$(realpath "$out")

# STRICT DECK
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
changed=$(diff "$deck_dir/antenna.drc" "$out/strict.drc" | grep -c '^>' || true)
if [ "$changed" -ne 4 ] || ! grep -q "put('has_diode', 0)" "$out/strict.drc" \
  || ! grep -q 'area(d) > 0.16 ? 0 : area(#{var})' "$out/strict.drc"; then
  echo "ANTENNA GDS FAIL: the kit's antenna deck no longer takes the strict edits ($changed lines changed, 4 expected)"
  exit 1
fi

# RUN
start=$(date +%s)
status=0
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  -rd threads="$threads" -rd log="$out/deck.log" > "$out/klayout.log" 2>&1 || status=$?
echo "deck time $(( $(date +%s) - start )) s" > "$out/time.txt"
if [ $status -ne 0 ] || ! grep -q "Executing rule Ant.i" "$out/klayout.log"; then
  tail -5 "$out/klayout.log"
  echo "ANTENNA GDS FAIL: the deck did not finish (klayout exit status $status)"
  exit 1
fi
status=0
python3 "$here/antenna_report.py" "$out/antenna.lyrdb" > "$out/summary.txt" || status=$?

# With the layout's database, each net over the limit is named by the hardened block pin nearest to its gates.
if [ -n "$odb" ] && grep -q "first at" "$out/summary.txt"; then
  ANTENNA_ODB=$odb ANTENNA_SUMMARY=$out/summary.txt openroad -no_init -exit "$here/antenna_pins.tcl" > "$out/pins.log" 2>&1 \
    || echo "antenna pins: the database could not be read ($out/pins.log)"
  grep "nearest pin\|no hardened block pin" "$out/pins.log" > "$out/pins.txt" || true
  cat "$out/pins.txt"
fi
cat "$out/summary.txt"
exit $status
