#!/bin/sh
# tests/antenna/strict_antenna.sh GDS TOPCELL OUT
# The kit's antenna deck counts a gate as protected when any diode joins its net, even one that
# only a higher metal reaches, so it passes most breaks at the tiles' edges. This copy of the deck
# drops that credit and counts a diode per metal level only where the level reaches it. Every
# marker of the report is listed by rule, and any marker fails the check.
set -e
gds=$1
top=$2
out=$3
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
# the deck reads its report path from the GDS's folder: every path absolute
out=$(cd "$out" && pwd)
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict_antenna.drc"
# each of the three edits must have applied, or the deck is the kit's own
for pattern in "put('has_diode', 0)" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})'; do
  grep -qF "$pattern" "$out/strict_antenna.drc" || { echo "FAIL the deck edit '$pattern' did not apply"; exit 1; }
done
test -f "$gds" || { echo "FAIL missing $gds"; exit 1; }
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
rm -f "$out/antenna.lyrdb"
klayout -b -r "$out/strict_antenna.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" -rd threads="${THREADS:-4}" \
  > "$out/antenna.log" 2>&1 || { tail -n 20 "$out/antenna.log"; echo "FAIL klayout stopped"; exit 1; }
# klayout can end with status 0 after an error in the deck
if grep -q "^ERROR" "$out/antenna.log" || [ ! -s "$out/antenna.lyrdb" ]; then
  grep "^ERROR" "$out/antenna.log" | head -n 5
  echo "FAIL the deck wrote no report"
  exit 1
fi
python3 - "$out/antenna.lyrdb" <<'PY'
import sys
import xml.etree.ElementTree as ElementTree
root = ElementTree.parse(sys.argv[1]).getroot()
counts = {}
for item in root.iter('item'):
    category = (item.findtext('category') or '?').strip("'")
    counts[category] = counts.get(category, 0) + 1
for category in sorted(counts):
    print(f"{category}: {counts[category]} markers")
total = sum(counts.values())
print(f"strict antenna deck: {total} markers")
sys.exit(1 if total else 0)
PY
