#!/usr/bin/env bash
# Strict antenna check of a GDS with the kit's deck: strict_antenna.sh GDS TOPCELL FOLDER
set -euo pipefail

fail() {
  echo "FAIL strict_antenna: $*"
  exit 2
}

[ $# -eq 3 ] || fail "usage: $0 GDS TOPCELL FOLDER"
gds=$1
top=$2
out=$3
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$gds" ] || fail "missing GDS $gds"
command -v klayout > /dev/null || fail "klayout is not on the path"
mkdir -p "$out"

# The deck opens its report relative to the GDS's folder, so both paths are made absolute.
gds=$(realpath "$gds")
out=$(realpath "$out")

# Strict copy of the kit's deck
# The kit treats every net that reaches a diode on any layer as protected. The copy
# drops that flag and zeroes a layer's ratio only where a diode is already joined at
# or below that layer, so a driver joined on a higher metal no longer covers Metal1.
kit_decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
deck=$out/strict_antenna.drc
[ -f "$kit_decks/antenna.drc" ] || fail "missing $kit_decks/antenna.drc"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$kit_decks'|" "$kit_decks/antenna.drc" > "$deck"

# Every edit applied exactly once
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var}) / area' \
  "script_dir = '$kit_decks'"; do
  count=$(grep -cF -- "$edit" "$deck" || true)
  [ "$count" = 1 ] || fail "the edit giving \"$edit\" applied $count times, so the kit's antenna.drc has changed"
done

# Deck run
report=$out/antenna.lyrdb
rm -f "$report"
start=$SECONDS
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" -rd threads="${THREADS:-2}" \
  > "$out/klayout.log" 2>&1 || fail "klayout stopped with status $? (see $out/klayout.log)"
echo "klayout took $((SECONDS - start)) s, report $report"
[ -s "$report" ] || fail "klayout wrote no report"

# Markers by category
# Ant.b markers carry the net's cumulative ratio as a tagged value (m1_ratio, then
# sum_m1_m2 up to sum_m1_tm2). Up to 220 against the limit of 200 is allowed. Other
# categories give no ratio, so every one of their markers counts.
python3 - "$report" "$top" << 'EOF'
import re
import sys
import xml.etree.ElementTree as ET

report, top = sys.argv[1:]
allowance = 220.0
sys.excepthook = lambda kind, error, trace: print(f"FAIL strict_antenna: cannot read {report}: {kind.__name__}: {error}")

root = ET.parse(report).getroot()
categories = {c.findtext("name"): c.findtext("description") or "" for c in root.findall(".//categories/category")}
markers = [(item.findtext("category").strip("'"), [v.text or "" for v in item.iter("value")])
           for item in root.iter("item")]
if root.findtext("top-cell") != top or "Ant.b_Metal1" not in categories:
    print(f"FAIL strict_antenna: {report} is not a complete antenna report of {top}")
    sys.exit(2)

failures = allowed = 0
for name in sorted(set(categories) | {name for name, _ in markers}):
    found_markers = [marker for category, marker in markers if category == name]
    metal = re.fullmatch(r"Ant\.b_(Top)?Metal(\d)", name)
    limit = re.search(r"= ([\d.]+)\.$", categories.get(name, ""))
    note = ""
    if found_markers and metal and limit and float(limit.group(1)) == 200.0:
        level = ("tm" if metal.group(1) else "m") + metal.group(2)
        tag = "m1_ratio" if level == "m1" else f"sum_m1_{level}"
        ratios = []
        for marker in found_markers:
            found = [re.fullmatch(rf"\[#{tag}\] float: (\S+)", value) for value in marker]
            found = [float(match.group(1)) for match in found if match]
            ratios.append(found[0] if found else float("inf"))
        over = sum(ratio > allowance for ratio in ratios)
        failures += over
        allowed += len(ratios) - over
        note = f"  {over} above {allowance:g}, worst ratio {max(ratios):g}"
    elif found_markers:
        failures += len(found_markers)
        note = "  no ratio in the report, every marker counts"
    print(f"{name:<18} {len(found_markers):>4}{note}")

if allowed:
    print(f"{allowed} markers between the limit of 200 and {allowance:g} are allowed")
if failures:
    print(f"FAIL strict_antenna: {failures} markers above the allowance or without a ratio")
    sys.exit(1)
print("PASS strict_antenna")
EOF
