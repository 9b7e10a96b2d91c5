#!/bin/sh
# tests/antenna/bad_input.sh OUT
set -e
out=$1
test -n "$out" || { echo "usage: bad_input.sh OUT"; exit 1; }
here=$(cd "$(dirname "$0")" && pwd)
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
python=${PYTHON_EXE:-python3}
command -v klayout > /dev/null || { echo "FAIL no klayout"; exit 1; }
test -f "$deck_dir/antenna.drc" || { echo "FAIL no antenna deck under $deck_dir"; exit 1; }
mkdir -p "$out"
out=$(cd "$out" && pwd)

"$python" "$here/antenna_cases.py" "$out" || { echo "FAIL the layouts were not written"; exit 1; }

# markers in a report, or a failure if it does not parse
count_markers() {
  test -s "$1" || return 1
  "$python" - "$1" <<'PY'
import sys
import xml.etree.ElementTree as ElementTree
root = ElementTree.parse(sys.argv[1]).getroot()
if root.tag != "report-database" or root.find("categories") is None:
    sys.exit(f"{sys.argv[1]}: not a marker database")
print(sum(1 for _ in root.iter("item")))
PY
}

# strict deck on the diode that only Metal3 reaches
case=diode_on_metal3
status=0
"$here/strict_antenna.sh" "$out/$case.gds" $case "$out/$case" > "$out/$case.strict.log" 2>&1 || status=$?
sed 's/^/  /' "$out/$case.strict.log"
markers=$(count_markers "$out/$case/antenna.lyrdb") || { echo "FAIL $case: no readable strict report"; exit 1; }
if [ "$status" -ne 1 ] || [ "$markers" -eq 0 ] || ! grep -q "^strict antenna deck: $markers markers" "$out/$case.strict.log"; then
  echo "FAIL $case: strict deck exit $status with $markers markers, expected exit 1 with markers"
  exit 1
fi
echo "$case: strict deck failed as it must, exit $status, $markers markers"

# kit deck on the same layout
# Its count is only reported: the kit deck is expected to pass this layout, which is the gap the
# strict deck closes.
mkdir -p "$out/$case/kit"
rm -f "$out/$case/kit/antenna.lyrdb"
klayout -b -r "$deck_dir/antenna.drc" -rd input="$out/$case.gds" -rd topcell=$case -rd threads=2 \
  -rd report="$out/$case/kit/antenna.lyrdb" > "$out/$case/kit/antenna.log" 2>&1 \
  || { tail -n 20 "$out/$case/kit/antenna.log"; echo "FAIL $case: klayout stopped on the kit deck"; exit 1; }
if grep -q "^ERROR" "$out/$case/kit/antenna.log"; then
  echo "FAIL $case: the kit deck reported an error"
  exit 1
fi
kit_markers=$(count_markers "$out/$case/kit/antenna.lyrdb") || { echo "FAIL $case: no readable kit report"; exit 1; }
if [ "$kit_markers" -eq 0 ]; then
  echo "$case: kit deck passed it, 0 markers"
else
  echo "$case: kit deck failed it too, $kit_markers markers"
fi

# strict deck on the diode joined on Metal2
case=diode_on_metal2
status=0
"$here/strict_antenna.sh" "$out/$case.gds" $case "$out/$case" > "$out/$case.strict.log" 2>&1 || status=$?
sed 's/^/  /' "$out/$case.strict.log"
markers=$(count_markers "$out/$case/antenna.lyrdb") || { echo "FAIL $case: no readable strict report"; exit 1; }
if [ "$status" -ne 0 ] || [ "$markers" -ne 0 ] || ! grep -q "^strict antenna deck: 0 markers" "$out/$case.strict.log"; then
  echo "FAIL $case: strict deck exit $status with $markers markers, expected a pass"
  exit 1
fi
echo "$case: strict deck passed it, 0 markers"

echo "bad_input passed"
