#!/usr/bin/env bash
# Stricter antenna check of a GDS
#
# Runs the kit's antenna deck with a diode counted only where it joins the net's own layer, which the
# kit's deck does not ask. The deck is rewritten at run time into the output folder; nothing of the
# kit is kept in the project.
set -euo pipefail

gds=$1
top=$2
out=$3
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# Write the stricter copy of the deck
mkdir -p "$out"
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
for pattern in 'area(d) > 0.16 ? 0 : area' '"d" => diode'; do
  grep -q -F "$pattern" "$out/strict.drc" || { echo "antenna_strict: the deck was not rewritten ($pattern missing)"; exit 1; }
done

# Run it
echo "antenna_strict: checking $gds ($top)"
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" > "$out/klayout.log" 2>&1
test -s "$out/antenna.lyrdb" || { echo "antenna_strict: no report written"; exit 1; }
echo "antenna_strict: report in $out/antenna.lyrdb"
