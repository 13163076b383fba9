#!/bin/bash
# Antenna check of a GDS with the macros' own metal and gates, where a diode or driver counts only
# from the metal that joins it
#
# The kit's antenna deck counts a diode anywhere on a net as protecting every layer, and the
# router's checker sees no metal or gate inside the SRAMs. This check runs a copy of the kit's
# deck, made here in the output folder, in which a net's area on a layer counts for nothing only
# where a diode of at least 0.16 um2 already joins the net through that layer and those below it,
# and every other net is held to the ratio without a diode (200 for metal, the technology LEF's
# cumulative limit). Drivers are diffusion, so they count as diodes on the same terms.
#
# Usage: scripts/antenna_strict.sh GDS TOPCELL OUTPUT_FOLDER [DEF]
# Writes OUTPUT_FOLDER/strict.drc, antenna.lyrdb, klayout.log and report.txt. Passes only when
# KLayout ran every rule and reported nothing; the DEF, where given, names the instance under
# each reported gate.
set -euo pipefail
# KLayout reads the report path from the input's folder, so every path is made absolute
gds=$(realpath -m "$1")
top=$2
out=$(realpath -m "$3")
def=${4:+$(realpath -m "$4")}
threads=${NUM_CORES:-4}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

for file in "$gds" "$deck_dir/antenna.drc" ${def:+"$def"}; do
  if [ ! -f "$file" ]; then
    echo "ANTENNA FAIL: no $file"
    exit 1
  fi
done
mkdir -p "$out"
rm -f "$out/antenna.lyrdb" "$out/report.txt"

# The copy of the deck: no net has a diode for the limit, and a diode joined up to a layer takes
# that layer's area out of the sum
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" >"$out/strict.drc"
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
  if ! grep -qF "$pattern" "$out/strict.drc"; then
    echo "ANTENNA FAIL: the kit's antenna deck no longer takes the change to: $pattern"
    exit 1
  fi
done

echo "antenna: KLayout on $gds with $threads threads"
start=$(date +%s)
if ! klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    -rd threads="$threads" >"$out/klayout.log" 2>&1; then
  tail -5 "$out/klayout.log"
  echo "ANTENNA FAIL: KLayout stopped"
  exit 1
fi
if grep -q "^ERROR" "$out/klayout.log"; then
  grep "^ERROR" "$out/klayout.log" | head -3
  echo "ANTENNA FAIL: KLayout reported an error"
  exit 1
fi
if ! grep -q "Executing rule Ant.i" "$out/klayout.log" || [ ! -f "$out/antenna.lyrdb" ]; then
  echo "ANTENNA FAIL: KLayout did not run every rule"
  exit 1
fi
echo "antenna: KLayout took $(( $(date +%s) - start )) s"
$PYTHON_EXE "$(dirname "$0")/antenna_report.py" "$out/antenna.lyrdb" ${def:+"$def"} | tee "$out/report.txt"
