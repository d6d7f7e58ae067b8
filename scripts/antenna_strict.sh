#!/usr/bin/env bash
# Usage: scripts/antenna_strict.sh GDS [TOP]
# Antenna ratios of a GDS, macros' own metal and gates included, by the
# kit's KLayout antenna deck made strict: a diode or driver counts for a
# metal layer only when metal up to that layer joins it to the gate, so a
# diode reached only through a higher metal protects nothing below it.
# check_antennas reads only the macros' abstracts and the kit's deck counts
# any diode on the net, so neither sees such a fault. Every ratio at or above
# the deck's limits fails; each is printed with its rule, place and value.
set -euo pipefail
cd "$(dirname "$0")/.."

# KLayout reads the deck's paths from the deck's folder, so they are made
# absolute.
gds=$(realpath -m "${1:?usage: scripts/antenna_strict.sh GDS [TOP]}")
top=${2:-riom_tpu}
work=$(realpath -m "${ANTENNA_WORK:-build/antenna}")
threads=${ANTENNA_THREADS:-8}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p $work
rm -f $work/antenna.lyrdb

fail() { echo "ANTENNA FAIL $*"; exit 1; }
[ -f "$gds" ] || fail "no GDS at $gds"
[ -f $deck_dir/antenna.drc ] || fail "no antenna deck at $deck_dir"

# STRICT DECK
# Three edits of the kit's deck, made at run time outside the repository:
# the net-wide diode flag is 0, each layer's area counts 0 where a diode
# of the deck's minimum area (0.16 um2) is joined up to that layer, and the
# deck finds its rule values in the kit's folder.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" $deck_dir/antenna.drc > $work/strict.drc
grep -q '"d" => diode, var =>' $work/strict.drc || fail "the deck's per-layer diode edit did not apply"
grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $work/strict.drc || fail "the deck's per-layer area edit did not apply"
grep -q "put('has_diode', 0)" $work/strict.drc || fail "the deck's diode flag edit did not apply"
grep -q "script_dir = '$deck_dir'" $work/strict.drc || fail "the deck's rule folder edit did not apply"

timeout 7200 klayout -b -r $work/strict.drc -rd input="$gds" -rd topcell=$top -rd report=$work/antenna.lyrdb \
  -rd threads=$threads > $work/klayout.log 2>&1 || { tail -20 $work/klayout.log; fail "klayout stopped, see $work/klayout.log"; }
[ -s $work/antenna.lyrdb ] || fail "klayout wrote no report"

python3 - $work/antenna.lyrdb <<'PY'
import re
import sys
import xml.etree.ElementTree as ElementTree

# The deck's cumulative ratio for each rule's layer
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
              "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
              "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}

root = ElementTree.parse(sys.argv[1]).getroot()
categories = [c.findtext("name") for c in root.iter("category")]
if not any(name and name.startswith("Ant.b_") for name in categories):
    print("ANTENNA FAIL the report holds no Ant.b rule, so the deck did not run its ratio checks")
    sys.exit(1)
items = root.find("items")
lines = []
gates = set()
for item in (items if items is not None else []):
    rule = (item.findtext("category") or "").strip("'")
    place = "no shape"
    props = {}
    for value in item.iter("value"):
        text = value.text or ""
        match = re.match(r"\[#(\w+)\] float: ([-0-9.e+]+)", text)
        if match:
            props[match.group(1)] = float(match.group(2))
        elif text.startswith(("polygon:", "box:")):
            points = re.findall(r"([-0-9.]+),([-0-9.]+)", text)
            xs = [float(x) for x, _ in points]
            ys = [float(y) for _, y in points]
            place = "gate at (%.2f, %.2f) um" % (sum(xs) / len(xs), sum(ys) / len(ys))
    gates.add(place)
    key = CUMULATIVE.get(rule.split("_", 1)[-1])
    ratio = "ratio %.1f" % props[key] if key in props else ""
    parts = ", ".join("%s %.1f" % (name, value) for name, value in sorted(props.items())
                      if name.endswith("_ratio") and value >= 1.0)
    lines.append("%-16s %s %s%s" % (rule, place, ratio, " (" + parts + ")" if parts else ""))
for line in lines:
    print("  " + line)
print("ANTENNA %s %d rule items at %d gates" % ("FAIL" if lines else "PASS", len(lines), len(gates)))
sys.exit(1 if lines else 0)
PY
