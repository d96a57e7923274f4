#!/usr/bin/env bash
# ============================================================================
# eco_checks_test.sh : ECO checks on the frozen database and broken copies
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
frozen=${FROZEN_DB:-$root/build/r24/final.odb}
netlist=${FROZEN_NETLIST:-$(dirname "$frozen")/final.v}
openroad=${OPENROAD:-openroad}

die() {
    echo "FAIL: $*" >&2
    exit 1
}

[ -f "$frozen" ] || die "no frozen database $frozen"
[ -f "$netlist" ] || die "no frozen netlist $netlist"
command -v "$openroad" > /dev/null || die "no $openroad"
frozen=$(realpath "$frozen")
netlist=$(realpath "$netlist")

work=$(mktemp -d "${TMPDIR:-/tmp}/eco_checks_test.XXXXXX")
trap 'rm -rf "$work"' EXIT
cd "$work"

# ---------------------------------------------------------------- copies
# Each copy starts from a fresh read of the frozen database, so that every
# copy differs from it by exactly the changes named here.
cat > make_copies.py <<'EOF'
import sys

import odb

frozen_path, facts_path = sys.argv[1:3]


def fresh():
    database = odb.dbDatabase.create()
    odb.read_db(database, frozen_path)
    return database, database.getChip().getBlock()


def cells(block, master):
    found = sorted((i for i in block.getInsts() if i.getMaster().getName() == master), key=lambda i: i.getName())
    assert len(found) >= 5, f"too few {master} instances"
    return found


def swap(database, inst, master):
    assert inst.swapMaster(database.findMaster(master)), f"{inst.getName()} cannot become {master}"


def point(x, y):
    return f"({x / 1000:.3f}, {y / 1000:.3f})"


def flipped(orient):
    return {"R0": "MY", "MY": "R0", "MX": "R180", "R180": "MX"}[orient]


facts = {}

# unchanged
database, block = fresh()
assert block.getDbUnitsPerMicron() == 1000, "coordinates are printed for 1000 units per micron"
insts = list(block.getInsts())
facts["fill"] = sum(1 for i in insts if i.getMaster().getName().startswith("sg13g2_fill_"))
facts["cells"] = len(insts) - facts["fill"]
odb.write_db(database, "same.odb")

# five resized, three moved (one of them resized), two added, one removed
database, block = fresh()
row = block.getRows()[0]
site_width, row_height = row.getSite().getWidth(), row.getSite().getHeight()
buffers = cells(block, "sg13g2_buf_2")
gates = cells(block, "sg13g2_nand2_1")
for inst in buffers[:5]:
    swap(database, inst, "sg13g2_buf_4")
x, y = buffers[0].getLocation()
buffers[0].setLocation(x + site_width, y)
x, y = gates[0].getLocation()
gates[0].setLocation(x, y + row_height)
gates[1].setOrient(flipped(gates[1].getOrient()))
odb.dbInst_destroy(gates[2])
core = block.getCoreArea()
for k in range(2):
    added = odb.dbInst_create(block, database.findMaster("sg13g2_buf_2"), f"eco_added_buffer_{k}")
    added.setLocation(core.xMin() + k * 4 * site_width, core.yMin())
    added.setPlacementStatus("PLACED")

# Fill cells are taken out and put back by the ECO, so ten go and four new
# ones come in, and none of them may count as a change.
fills = sorted((i for i in block.getInsts() if i.getMaster().getName() == "sg13g2_fill_1"), key=lambda i: i.getName())
for inst in fills[:10]:
    odb.dbInst_destroy(inst)
for k in range(4):
    fill = odb.dbInst_create(block, database.findMaster("sg13g2_fill_1"), f"eco_fill_{k}")
    fill.setLocation(core.xMin() + k * site_width, core.yMin() + row_height)
    fill.setPlacementStatus("PLACED")
facts["eco_fill"] = facts["fill"] - 6
odb.write_db(database, "changes.odb")

# one withdrawn cell
database, block = fresh()
inst = cells(block, "sg13g2_buf_2")[-1]
swap(database, inst, "sg13g2_buf_1")
facts["withdrawn_inst"] = inst.getName()
odb.write_db(database, "withdrawn.odb")

# one macro 0.48 um east
database, block = fresh()
macro = sorted((i for i in block.getInsts() if i.getMaster().isBlock()), key=lambda i: i.getName())[0]
status = macro.getPlacementStatus()
macro.setPlacementStatus("PLACED")
x, y = macro.getOrigin()
macro.setOrigin(x + round(0.48 * block.getDbUnitsPerMicron()), y)
macro.setPlacementStatus(status)
facts["macro"] = macro.getName()
facts["macro_origin"] = point(*macro.getOrigin())
odb.write_db(database, "macro.odb")

# one pin box one site along its edge
database, block = fresh()
die_area = block.getDieArea()
bterm = next(b for b in block.getBTerms() if b.getSigType() == "SIGNAL")
pin = bterm.getBPins()[0]
box = pin.getBoxes()[0]
layer, status = box.getTechLayer(), pin.getPlacementStatus()
x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
along_x = y1 == die_area.yMin() or y2 == die_area.yMax()
dx, dy = (site_width, 0) if along_x else (0, site_width)
odb.dbBPin_destroy(pin)
pin = odb.dbBPin_create(bterm)
pin.setPlacementStatus(status)
odb.dbBox_create(pin, layer, x1 + dx, y1 + dy, x2 + dx, y2 + dy)
facts["port"] = bterm.getName()
facts["port_box"] = f"{layer.getName()} {point(x1 + dx, y1 + dy)} {point(x2 + dx, y2 + dy)}"
odb.write_db(database, "pin.odb")

# a design without instances
database = odb.dbDatabase.create()
tech = odb.dbTech.create(database, "tech")
chip = odb.dbChip.create(database, tech)
odb.dbBlock.create(chip, "empty").setDieArea(odb.Rect(0, 0, 1000, 1000))
odb.write_db(database, "no_instances.odb")

with open(facts_path, "w") as handle:
    for key, value in facts.items():
        handle.write(f"{key}='{value}'\n")
EOF

"$openroad" -threads 1 -python -exit make_copies.py "$frozen" facts.sh > make_copies.log 2>&1 \
    || die "copies not written: $(tail -5 make_copies.log)"
# shellcheck disable=SC1091
source facts.sh
: > empty.odb
echo "ok: copies written from $frozen ($cells instances, $fill fill cells)"

# ---------------------------------------------------------------- helpers
# Runs a check, holds its status to the expected one and keeps its report in
# NAME.log. A failure must come from the check's own report, not a crash.
run_check() {
    local name=$1 expect=$2 script=$3
    shift 3
    local status=0
    "$openroad" -threads 1 -python -exit "$root/scripts/$script" "$@" > "$name.log" 2>&1 || status=$?
    local verdict=${script%.py}
    if [ "$expect" = pass ]; then
        [ "$status" -eq 0 ] || die "$name: $script failed: $(grep "^$verdict:" "$name.log" | tail -5)"
        grep -q "^$verdict: PASS" "$name.log" || die "$name: $script gave no PASS line"
    else
        [ "$status" -ne 0 ] || die "$name: $script passed"
        grep -q "^$verdict: FAIL" "$name.log" || die "$name: $script ended without its report: $(tail -3 "$name.log")"
    fi
}

expect_line() {
    local name=$1 pattern=$2
    grep -Eq "$pattern" "$name.log" \
        || die "$name: no line '$pattern' in: $(grep -E '^(eco_changes|withdrawn_cells|frozen_geometry):' "$name.log")"
}

# literal text inside an extended regular expression
quoted() {
    sed 's/[][\\.*^$(){}+?|]/\\&/g' <<< "$1"
}

counts_are() {
    local name=$1 added=$2 removed=$3 resized=$4 moved=$5 both=$6 changed=$7 share=$8
    expect_line "$name" "^eco_changes: added +$added( |$)"
    expect_line "$name" "^eco_changes: removed +$removed( |$)"
    expect_line "$name" "^eco_changes: resized +$resized( |$)"
    expect_line "$name" "^eco_changes: moved +$moved( |$)"
    expect_line "$name" "^eco_changes: resized and moved $both, counted once$"
    expect_line "$name" "^eco_changes: changed +$changed of $cells frozen instances, $share%"
}

withdrawn_are() {
    local name=$1 buffer=$2 inverter=$3 delay=$4
    expect_line "$name" "^withdrawn_cells: +sg13g2_buf_1 +$buffer( |$)"
    expect_line "$name" "^withdrawn_cells: +sg13g2_inv_1 +$inverter( |$)"
    expect_line "$name" "^withdrawn_cells: +sg13g2_dlygate4sd1_1 +$delay( |$)"
}

# ---------------------------------------------------------------- unchanged copy
run_check same_changes pass eco_changes.py "$frozen" same.odb
counts_are same_changes 0 0 0 0 0 0 0.00
expect_line same_changes "^eco_changes: fill cells .* excluded on both sides: $fill frozen, $fill ECO$"
echo "ok: unchanged copy: no change among $cells instances, fill cells excluded"

run_check same_withdrawn pass withdrawn_cells.py same.odb "$netlist"
withdrawn_are same_withdrawn 0 0 0
expect_line same_withdrawn "^withdrawn_cells: .*final.v \(netlist, $cells instances\)$"
echo "ok: unchanged copy and its netlist: no withdrawn cell, every netlist statement classified"

run_check same_geometry pass frozen_geometry.py "$frozen" same.odb
expect_line same_geometry "^frozen_geometry: macros +9 compared, 0 differences$"
echo "ok: unchanged copy: outline, macros and ports equal"

# ---------------------------------------------------------------- instance changes
run_check changes pass eco_changes.py "$frozen" changes.odb
counts_are changes 2 1 5 3 1 10 0.03
expect_line changes "^eco_changes: fill cells .* excluded on both sides: $fill frozen, $eco_fill ECO$"
echo "ok: changes: 2 added, 1 removed, 5 resized, 3 moved, 1 of them resized, 10 changed"

run_check over_limit fail eco_changes.py --max-percent 0.01 "$frozen" changes.odb
expect_line over_limit "^eco_changes: FAIL 0.03% of the frozen instances changed, above 0.01%$"
echo "ok: changes over a 0.01% limit fail"

run_check no_instances fail eco_changes.py "$frozen" no_instances.odb
expect_line no_instances "^eco_changes: FAIL no_instances.odb: holds no instances besides fill cells$"
run_check empty_database fail eco_changes.py "$frozen" empty.odb
expect_line empty_database "^eco_changes: FAIL empty.odb: file is empty$"
echo "ok: a database without instances and an empty file fail"

# ---------------------------------------------------------------- withdrawn cells
run_check withdrawn fail withdrawn_cells.py withdrawn.odb
withdrawn_are withdrawn 1 0 0
expect_line withdrawn "sg13g2_buf_1 +1  \($(quoted "$withdrawn_inst")\)$"
echo "ok: withdrawn: $withdrawn_inst as sg13g2_buf_1 fails"

cat > inverter.v <<'EOF'
module tiny (a, y);
 input a;
 output y;
 wire n;
 sg13g2_inv_1 u_first (.A(a), .Y(n));
 sg13g2_inv_2 u_second (.A(n), .Y(y));
endmodule
EOF
run_check inverter fail withdrawn_cells.py inverter.v
withdrawn_are inverter 0 1 0
echo "ok: netlist with an sg13g2_inv_1 instance fails"

sed 's/^ wire n;$/ wire n;\n initial n = 1'"'"'b0;/' inverter.v | sed 's/sg13g2_inv_1/sg13g2_inv_2/' > unclassified.v
run_check unclassified fail withdrawn_cells.py unclassified.v
expect_line unclassified "^withdrawn_cells: FAIL unclassified.v:5: unclassified statement: initial n = 1'b0$"
echo "ok: netlist with an unclassified statement fails"

# ---------------------------------------------------------------- frozen geometry
run_check macro fail frozen_geometry.py "$frozen" macro.odb
expect_line macro "^frozen_geometry: FAIL macro $(quoted "$macro") origin \(.*\) frozen, $(quoted "$macro_origin") ECO$"
expect_line macro "^frozen_geometry: macros +9 compared, 1 difference$"
echo "ok: macro $macro 0.48 um east fails"

run_check pin fail frozen_geometry.py "$frozen" pin.odb
expect_line pin "^frozen_geometry: FAIL port $(quoted "$port") shapes .* frozen, $(quoted "$port_box") ECO$"
expect_line pin "^frozen_geometry: ports +[0-9]+ compared, 1 difference$"
echo "ok: port $port box shifted fails"

echo "eco_checks_test: PASS"
