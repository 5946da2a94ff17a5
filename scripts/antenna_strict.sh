#!/bin/bash
# usage: scripts/antenna_strict.sh [GDS [top cell]]
root=$(cd "$(dirname "$0")/.." && pwd)
layout=build/flow/results/ihp-sg13g2/mookaite_chip/base/6_final.gds
[ -n "$1" ] && layout=$(realpath -m "$1")
top=${2:-mookaite_chip}
work=$root/build/antenna
cd "$root"

fail() {
    echo "antenna strict: FAIL, $1"
    exit 1
}

command -v klayout > /dev/null || fail "klayout is not installed"
python=${PYTHON_EXE:-python3}
$python -c "import klayout.rdb" 2> /dev/null || fail "$python has no klayout module"
[ -n "$PDK_ROOT" ] || fail "PDK_ROOT must be set"
[ -f "$layout" ] || fail "$layout does not exist"
rules=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f $rules/antenna.drc ] || fail "$rules/antenna.drc does not exist"
rm -rf $work
mkdir -p $work

# strict deck
# the kit's deck takes a net as protected when any layer joins it to a source or drain, even where only
# a higher metal reaches the driver. Here a layer counts as protected only once the layers up to it
# join a diffusion, and the diode limits (Ant.e, Ant.f) never apply.
deck=$work/strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$rules'|" $rules/antenna.drc > $deck
diff $rules/antenna.drc $deck > $work/strict.diff
[ "$(grep -c '^<' $work/strict.diff)" -eq 4 ] && [ "$(grep -c '^>' $work/strict.diff)" -eq 4 ] \
    || fail "the kit's antenna.drc has changed, the strict edits do not match it (see $work/strict.diff)"
for edit in "script_dir = '$rules'" \
    '{ "d" => diode, var => eval(layer.to_s) },' \
    "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\"" \
    "evaluate_nets(gate, { 'd' => diode }, \"put('has_diode', 0)\")"; do
    [ "$(grep '^>' $work/strict.diff | grep -cF "$edit")" -eq 1 ] \
        || fail "the kit's antenna.drc has changed, the strict deck lacks: $edit"
done

# run
threads=3
report=$work/antenna.lyrdb
start=$(date +%s)
timeout 90m klayout -b -r $deck -rd input="$layout" -rd topcell="$top" -rd report=$report -rd threads=$threads \
    > $work/antenna.log 2>&1
status=$?
echo "strict antenna deck: $(( ($(date +%s) - start) / 60 )) min on $layout"
[ $status -eq 124 ] && fail "the deck ran past 90 minutes, see $work/antenna.log"
[ $status -eq 0 ] || fail "klayout stopped with status $status, see $work/antenna.log"

# klayout can end with status 0 after an error, for one when the report cannot be written
grep -q "^ERROR" $work/antenna.log && fail "klayout reported an error, see $work/antenna.log"
grep -q "Executing rule Ant.i" $work/antenna.log || fail "the deck did not reach its last rule, see $work/antenna.log"
[ -f $report ] || fail "klayout wrote no report"

# the deck counts layers hierarchically, so an empty layer here means a wrong layout or top cell
for layer in gatpoly_drw activ_drw metal1_drw; do
    count=$(sed -n "s/.*: $layer has \([0-9]*\) polygons/\1/p" $work/antenna.log)
    [ -n "$count" ] && [ "$count" -gt 0 ] || fail "$layer is empty in $top, see $work/antenna.log"
done

# markers
# a ratio up to 220 against the limit of 200 may stand. Rules with another limit, and markers whose
# report gives no ratio, fail.
$python - $report "$top" <<'EOF'
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

report, top = sys.argv[1], sys.argv[2]
database = rdb.ReportDatabase("")
database.load(report)
if database.top_cell_name != top:
    sys.exit(f"the report's top cell is {database.top_cell_name}, not {top}")

metals = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
vias = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
        "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
ratio_tags = {"Ant.a": None, "Ant.c": None, "Ant.g": None, "Ant.h": None, "Ant.i": None}
for name, tag in metals.items():
    ratio_tags[f"Ant.b_{name}"] = tag
    ratio_tags[f"Ant.e_{name}"] = tag
for name, tag in vias.items():
    ratio_tags[f"Ant.d_{name}"] = tag
    ratio_tags[f"Ant.f_{name}"] = tag

categories = {}
for category in database.each_category():
    categories[category.rdb_id()] = category
names = {category.name() for category in categories.values()}
missing = sorted(set(ratio_tags) - names)
if missing:
    sys.exit("the report lacks the rules " + " ".join(missing))

limits = {}
for category in categories.values():
    found = re.search(r"(\d+(?:\.\d+)?)\.?$", category.description.strip())
    limits[category.name()] = float(found.group(1)) if found else None


# a marker inside a cell comes once, with the first of its placements
def placement(cell_id):
    trans = db.DCplxTrans()
    while True:
        cell = database.cell_by_id(cell_id)
        if cell.name() == top:
            return trans
        references = list(cell.each_reference())
        if not references:
            return None
        trans = references[0].trans * trans
        cell_id = references[0].parent_cell_id


markers = []
for item in database.each_item():
    rule = categories[item.category_id()].name()
    cell = database.cell_by_id(item.cell_id()).name()
    shape = None
    values = {}
    for value in item.each_value():
        if value.is_float() and value.tag_id != 0:
            values[database.tag_name(value.tag_id)] = value.float()
        elif value.is_polygon():
            shape = value.polygon().bbox()
        elif value.is_box():
            shape = value.box()
        elif value.is_edge_pair():
            shape = value.edge_pair().bbox()
        elif value.is_edge():
            shape = value.edge().bbox()
    if shape is None:
        sys.exit(f"a marker of {rule} in {cell} has no shape")
    trans = placement(item.cell_id())
    if trans is None:
        where = f"at ({shape.center().x:.2f}, {shape.center().y:.2f}) in {cell}, not placed under {top}"
    else:
        center = trans * shape.center()
        where = f"at ({center.x:.2f}, {center.y:.2f})"
        if cell != top:
            where += f" in {cell} (first placement)"
    tag = ratio_tags.get(rule)
    ratio = values.get(tag) if tag else None
    if ratio is None:
        verdict = "fails, no ratio in the report"
        text = "ratio -"
    else:
        text = f"ratio {ratio:.1f}"
        verdict = "stands" if limits[rule] == 200.0 and ratio <= 220.0 else "fails"
    markers.append((rule, where, text, verdict))

for rule, where, text, verdict in sorted(markers):
    print(f"{rule:16} {text:13} {where}: {verdict}")
failing = sum(1 for marker in markers if marker[3] != "stands")
print(f"{len(markers)} markers, {len(markers) - failing} stand at a ratio up to 220, {failing} fail")
sys.exit(3 if failing else 0)
EOF
status=$?
[ $status -eq 3 ] && fail "markers over the limit, see $report in the KLayout marker browser"
[ $status -eq 0 ] || fail "the report $report could not be read"
echo "antenna strict: PASS"
