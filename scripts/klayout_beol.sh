#!/usr/bin/env bash
# usage: klayout_beol.sh GDS WORK_DIR
# Runs the kit's KLayout deck, metal and via rules only, over a whole GDS and
# prints the markers per rule. Sign-off's DRC samples a fifth of the block's
# 10 um windows; this run covers the rest. It measures and judges nothing:
# the counts go to the run records. It fails when the deck cannot run or its
# report cannot be read.
#
# The installed deck in deep mode was still in its front-end rules after 90
# minutes on this block (run close-2), on one core. The run-time copy under
# WORK_DIR keeps the deck's set-up and its M1 to M9 and V1 to V9 rules (the
# front-end rules only reach the cells' own layouts, which the kit checked),
# and runs flat in 40 um tiles on 8 threads.
set -uo pipefail

gds=${1:-}
work=${2:-}
fail() {
  echo "klayout_beol: FAIL $*"
  exit 1
}
[ -n "$gds" ] && [ -n "$work" ] || fail "usage: klayout_beol.sh GDS WORK_DIR"
[ -r "$gds" ] || fail "cannot read $gds"
command -v klayout > /dev/null || fail "no klayout on the path"
deck=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/drc/asap7.lydrc
[ -r "$deck" ] || fail "no deck $deck"
python=${PYTHON_EXE:-python3}

mkdir -p "$work"
work=$(cd "$work" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
copy=$work/asap7_beol.lydrc
report=$work/beol.lyrdb
rm -f "$report"

# the deck from its start to the last set-up line, then from M1 on
grep -q '^###   WELL' "$deck" && grep -q '^###   M1' "$deck" && grep -q '^tiles(1000.um)' "$deck" \
  && grep -q '^deep' "$deck" || fail "the deck's layout changed: no WELL or M1 section, tiles or deep line"
sed -e '/^###   WELL/,/^###   M1/{/^###   M1/!d}' \
    -e 's/^tiles(1000.um)/tiles(40.um)/' \
    -e "s/^deep[[:space:]]*\$/# deep left out: tiled, for threads/" "$deck" > "$copy"

# KLayout resolves a relative report path against the GDS's folder and still
# returns 0, so both paths are absolute and the report is checked below.
klayout -b -r "$copy" -rd in_gds="$gds" -rd report_file="$report" > "$work/beol.log" 2>&1 \
  || fail "klayout returned $?, log $work/beol.log"
[ -s "$report" ] || fail "no report $report, log $work/beol.log"

"$python" - "$report" <<'EOF' || fail "unreadable report $report"
import collections
import sys
import xml.etree.ElementTree as ET

root = ET.parse(sys.argv[1]).getroot()
items = root.find("items")
if items is None:
    sys.exit("no items element")
# The deck writes M1.S.2 under a name of two spaces; a blank name takes the
# rule from the start of its description.
names = {}
for category in root.iter("category"):
    name = category.find("name")
    description = category.find("description")
    if name is not None and name.text is not None:
        label = name.text
        if not label.strip() and description is not None and description.text:
            label = description.text.split(" :")[0].strip() + " (unnamed in the deck)"
        names[name.text] = label
counts = collections.Counter()
for item in items:
    category = item.find("category")
    if category is None or category.text is None:
        sys.exit("an item without a category")
    key = category.text.strip("'")
    counts[names.get(key, key)] += 1
for rule, count in sorted(counts.items(), key=lambda entry: (-entry[1], entry[0])):
    print(f"klayout_beol: {rule} {count}")
print(f"klayout_beol: {sum(counts.values())} markers in {len(counts)} rules")
EOF
