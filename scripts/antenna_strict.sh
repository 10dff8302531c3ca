#!/usr/bin/env bash
# Antenna check without diode credit for drivers
# Usage: antenna_strict.sh GDS TOPCELL OUT_DIR
#
# The kit's antenna deck counts a gate as protected when a driver's
# diffusion joins its net on any layer, even one above the layer being
# judged. Gates behind a partition's edge can then pass in the deck while
# the net is open to the gate during processing. This copy of the deck
# credits only antenna diodes on the net, and judges every gate against the
# ratio without diode.
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 GDS TOPCELL OUT_DIR" >&2
    exit 2
fi
gds=$(realpath "$1")
top=$2
out=$3
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
out=$(realpath "$out")
report=$out/antenna.lyrdb
rm -f "$report"

# Write the strict copy of the kit's deck and see that each edit took
echo "antenna: writing the strict deck from $deck_dir/antenna.drc"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" >"$out/strict.drc"
for edit in "put('has_diode', 0)" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
    if ! grep -qF "$edit" "$out/strict.drc"; then
        echo "antenna: FAIL, the kit's deck has changed and the edit '$edit' did not apply" >&2
        exit 1
    fi
done

# Run it on the layout
echo "antenna: checking $top in $gds"
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$report" >"$out/klayout.log" 2>&1 || {
    echo "antenna: FAIL, KLayout stopped, last lines:" >&2
    tail -n 10 "$out/klayout.log" >&2
    exit 1
}

# Count the violations by rule against the kit's ratio of 200
python3 - "$report" "$out/violations.txt" "${ANTENNA_TOLERANCE:-200}" <<'PYTHON'
import sys
import xml.etree.ElementTree as ElementTree

report, listing, tolerance = sys.argv[1], sys.argv[2], float(sys.argv[3])
try:
    root = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    sys.exit(f"antenna: FAIL, no readable report ({error})")

rules = [category.findtext("name") for category in root.iter("category")]
if not any(rule and rule.startswith("Ant.b_") for rule in rules):
    sys.exit("antenna: FAIL, the report has no metal ratio rules")

# Cumulative value that each ratio rule judges
cumulative = {
    "Ant.b_Metal1": "m1_ratio", "Ant.b_Metal2": "sum_m1_m2", "Ant.b_Metal3": "sum_m1_m3",
    "Ant.b_Metal4": "sum_m1_m4", "Ant.b_Metal5": "sum_m1_m5", "Ant.b_TopMetal1": "sum_m1_tm1",
    "Ant.b_TopMetal2": "sum_m1_tm2", "Ant.d_Via1": "sum_v1", "Ant.d_Via2": "sum_v1_v2",
    "Ant.d_Via3": "sum_v1_v3", "Ant.d_Via4": "sum_v1_v4", "Ant.d_TopVia1": "sum_v1_tv1",
    "Ant.d_TopVia2": "sum_v1_tv2",
}

lines = []
failing = 0
worst = 0.0
for item in root.iter("item"):
    rule = (item.findtext("category") or "").strip("'")
    values = {}
    shape = ""
    for value in item.iter("value"):
        text = value.text or ""
        if text.startswith("polygon"):
            shape = text
        elif text.startswith("[#"):
            name, _, number = text[2:].partition("]")
            values[name] = float(number.split()[-1])
    ratio = values.get(cumulative.get(rule, ""))
    if ratio is None or ratio > tolerance:
        failing += 1
    if ratio is not None:
        worst = max(worst, ratio)
    ratio_text = "-" if ratio is None else f"{ratio:.1f}"
    lines.append(f"{rule} {item.findtext('cell')} ratio {ratio_text} {shape}")
with open(listing, "w") as handle:
    handle.write("\n".join(lines) + ("\n" if lines else ""))

print(f"antenna: {len(rules)} rules checked, {len(lines)} items above the kit's limits, "
      f"{failing} above the tolerance of {tolerance:g} or not a ratio rule")
for line in lines:
    print(f"antenna:   {line}")
if lines:
    print(f"antenna: worst cumulative ratio {worst:.1f}")
if failing:
    sys.exit("antenna: FAIL")
print("antenna: PASS")
PYTHON
