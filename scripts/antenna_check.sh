#!/bin/bash
# Antenna check of a GDS with the wire and gates inside the SRAMs, by a stricter copy of the kit's deck.
# The kit's deck counts any diode or driver on a net for every layer, even one that only a higher metal
# joins; the copy counts a diode or a driver's diffusion only for the metals that join it, and only the
# limit without a diode (200 for metals, 20 for vias) applies. The copy is made at run time in the output
# folder and must differ from the kit's deck in exactly the three places that the edit names.
# usage: scripts/antenna_check.sh GDS TOPCELL OUTPUT_DIR THREADS [DEF]
set -euo pipefail
gds=$1 top=$2 out=$3 threads=$4 def=${5:-}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
python=${PYTHON_EXE:-python3}
test -f "$gds" || { echo "antenna-check: FAIL: no GDS at $gds"; exit 1; }
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out/antenna.lyrdb" "$out/antenna.log" "$out/antenna_report.txt"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	-e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
changed=$(diff "$deck_dir/antenna.drc" "$out/strict.drc" | grep -c '^>' || true)
if [ "$changed" -ne 4 ] || ! grep -q "put('has_diode', 0)" "$out/strict.drc" \
	|| ! grep -q '"d" => diode, var =>' "$out/strict.drc" || ! grep -q 'area(d) > 0.16 ? 0 : area(#{var}) / area' "$out/strict.drc"; then
	echo "antenna-check: FAIL: the kit's antenna deck no longer takes the stricter edit ($changed lines changed)"
	exit 1
fi
start=$(date +%s)
status=0
klayout -b -r "$out/strict.drc" -rd input="$(realpath "$gds")" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
	-rd threads="$threads" > "$out/antenna.log" 2>&1 || status=$?
if [ $status -ne 0 ] || [ ! -s "$out/antenna.lyrdb" ] || ! grep -q 'Executing rule Ant.i' "$out/antenna.log"; then
	tail -n 5 "$out/antenna.log"
	echo "antenna-check: FAIL: the deck did not run to its end (exit $status)"
	exit 1
fi
echo "antenna-check: deck ran in $(( ($(date +%s) - start) / 60 )) min"
"$python" "$(dirname "$0")/antenna_report.py" "$out/antenna.lyrdb" "$gds" "$top" ${def:+"$def"} | tee "$out/antenna_report.txt"
