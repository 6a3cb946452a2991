#!/bin/bash
# The antenna rules of the kit's DRC deck on a GDS with every macro's own layout in it, counting a
# driver or diode only from the metal that joins it to the gate: at each metal step the net is the
# metal joined up to that layer, and its cumulative ratio (Ant.b, limit 200) counts that layer's
# area only where no driver or diode (active area over 0.16 um2 with a contact) is joined yet. The
# kit's deck applies its diode limit (Ant.e, 20000) to a gate that any layer joins to a diode,
# which passes a wire that reaches the gate below the layer that joins the diode; check_antennas
# sees no metal or gate inside a macro beyond its view's figures.
# The deck is made at run time from the kit's own by three edits (the diode flag off, the diode
# layer in each layer's net, that layer's area counted as zero where a diode is joined), and the
# script stops if any edit does not apply once. Usage:
#   antenna_strict.sh GDS TOPCELL OUT_DIR [THREADS] [DECK]
# DECK=kit runs the kit's deck unedited on the same input (used by the planted cases only).
# Exit 0 when the report has no marker, 1 when it has markers, 2 when the check did not run.
set -u
gds=$1 top=$2 out=$3 threads=${4:-4} deck=${5:-strict}
kit_decks=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
fail() { echo "antenna check: $*" >&2; exit 2; }
command -v klayout >/dev/null || fail "klayout not found"
[ -f "$kit_decks/antenna.drc" ] || fail "the kit's deck $kit_decks/antenna.drc not found"
[ -f "$gds" ] || fail "$gds not found"
mkdir -p "$out" || fail "cannot make $out"
# klayout reads a relative report path against the input's folder
shown=$gds out=$(realpath "$out") gds=$(realpath "$gds")
rm -f "$out/antenna.lyrdb" "$out/antenna.rpt" "$out/antenna.log"

if [ "$deck" = strict ]; then
    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
        -e "s|^ *script_dir = .*|  script_dir = '$kit_decks'|" "$kit_decks/antenna.drc" > "$out/deck.drc" \
        || fail "cannot write the deck"
    # each edit must have applied exactly once
    for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' \
            "script_dir = '$kit_decks'"; do
        n=$(grep -cF "$pattern" "$out/deck.drc")
        [ "$n" = 1 ] || fail "the edit giving '$pattern' applied $n times: the kit's deck has changed"
    done
elif [ "$deck" = kit ]; then
    sed -e "s|^ *script_dir = .*|  script_dir = '$kit_decks'|" "$kit_decks/antenna.drc" > "$out/deck.drc" \
        || fail "cannot write the deck"
else
    fail "unknown deck $deck"
fi

klayout -b -r "$out/deck.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    -rd threads="$threads" -rd log="$out/antenna.log" > "$out/klayout.log" 2>&1
status=$?
[ $status = 0 ] || { tail -20 "$out/klayout.log"; fail "klayout stopped (exit $status), see $out/klayout.log"; }
[ -s "$out/antenna.lyrdb" ] || fail "klayout wrote no report"
grep -q "Total no. of polygons" "$out/klayout.log" || fail "klayout read no polygons"

python3 - "$out/antenna.lyrdb" "$out/antenna.rpt" "$deck" "$shown" "$top" <<'PY'
import re, sys
import xml.etree.ElementTree as ET
path, report, deck, gds, top = sys.argv[1:]
try:
    root = ET.parse(path).getroot()
except ET.ParseError as error:
    print(f"antenna check: {path} unreadable: {error}", file=sys.stderr)
    sys.exit(2)
categories = [c.findtext('name') for c in root.iter('category')]
if not any(c and c.startswith('Ant.b') for c in categories):
    print(f"antenna check: {path} has no Ant.b category: the deck did not run its rules", file=sys.stderr)
    sys.exit(2)
# the property that holds a category's cumulative ratio
ratio_names = {'Metal1': 'm1_ratio', 'Metal2': 'sum_m1_m2', 'Metal3': 'sum_m1_m3', 'Metal4': 'sum_m1_m4',
               'Metal5': 'sum_m1_m5', 'TopMetal1': 'sum_m1_tm1', 'TopMetal2': 'sum_m1_tm2',
               'Via1': 'sum_v1', 'Via2': 'sum_v1_v2', 'Via3': 'sum_v1_v3', 'Via4': 'sum_v1_v4',
               'TopVia1': 'sum_v1_tv1', 'TopVia2': 'sum_v1_tv2'}
items = []
for item in root.find('items') if root.find('items') is not None else []:
    category = item.findtext('category', '').strip("'")
    values = [v.text or '' for v in item.iter('value')]
    shapes = [v for v in values if re.match(r'(polygon|box): ', v)]
    properties = dict(re.findall(r'\[#(\w+)\] float: (\S+)', ' '.join(values)))
    numbers = [float(n) for n in re.findall(r'-?\d+(?:\.\d+)?', shapes[0].split(':', 1)[1])] if shapes else []
    if len(numbers) < 4:
        print(f"antenna check: a marker of {category} without its shape: {' '.join(values)[:80]}", file=sys.stderr)
        sys.exit(2)
    ratio = properties.get(ratio_names.get(category.split('_', 1)[-1], ''), '-')
    xs, ys = numbers[0::2], numbers[1::2]
    items.append((category, min(xs), min(ys), max(xs), max(ys), ratio))
with open(report, 'w') as file:
    file.write(f"antenna rules ({deck} deck) on {gds}, cell {top}: {len(items)} markers\n")
    for c in sorted(set(i[0] for i in items)):
        file.write(f"{c:24s} {sum(1 for i in items if i[0] == c)}\n")
    for c, x0, y0, x1, y1, ratio in sorted(items):
        file.write(f"marker {c:24s} ratio {ratio:>10s} gate at ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) um\n")
print(open(report).read(), end='')
sys.exit(1 if items else 0)
PY
