#!/usr/bin/env bash
# ============================================================================
# interval_checks_test.sh : interval level's own checks on broken copies
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
start=${START_DB:-$root/build/pfm/eco/final.odb}
interval=${INTERVAL_DB:-$root/build/pfm/interval/final.odb}
netlist=${INTERVAL_NETLIST:-$(dirname "$interval")/final.v}
chains=${INTERVAL_CHAIN_REPORT:-$(dirname "$interval")/reports/scan_chains.rpt}
openroad=${OPENROAD:-openroad}
make=${MAKE:-make}

die() {
    echo "FAIL: $*" >&2
    exit 1
}

for file in "$start" "$interval" "$netlist" "$chains"; do
    [ -s "$file" ] || die "no $file"
done
command -v "$openroad" > /dev/null || die "no $openroad"
command -v "$make" > /dev/null || die "no $make"
start=$(realpath "$start")
interval=$(realpath "$interval")
netlist=$(realpath "$netlist")
chains=$(realpath "$chains")

work=$(mktemp -d "${TMPDIR:-/tmp}/interval_checks_test.XXXXXX")
trap 'rm -rf "$work"' EXIT
cd "$work"

# ---------------------------------------------------------------- copies
# Each copy starts from a fresh read of the interval database, so that it
# differs from it only by the change named here.
cat > make_copies.py <<'EOF'
import sys

import odb

start_path, interval_path, facts_path = sys.argv[1:4]
FILL_CELLS = ("sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8")
PASS_THROUGH = ("sg13g2_buf_", "sg13g2_dlygate")


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def fresh():
    return read(interval_path)


def point(x, y):
    return f"({x / 1000:.3f}, {y / 1000:.3f})"


def driver(net):
    found = [term for term in net.getITerms() if term.isOutputSignal()]
    assert len(found) == 1, f"net {net.getName()} has {len(found)} drivers"
    return found[0].getInst()


facts = {}
_, start_block = read(start_path)
start_names = {i.getName() for i in start_block.getInsts() if i.getMaster().getName() not in FILL_CELLS}

# 16% of the start's instances one site east, above the 15% rule
database, block = fresh()
assert block.getDbUnitsPerMicron() == 1000, "coordinates are printed for 1000 units per micron"
site_width = block.getRows()[0].getSite().getWidth()
movable = sorted((i for i in block.getInsts()
                  if i.getName() in start_names and i.getPlacementStatus() == "PLACED"), key=lambda i: i.getName())
count = -(-16 * len(start_names) // 100)
assert len(movable) >= count, f"only {len(movable)} placed instances to move, {count} needed"
for inst in movable[:count]:
    x, y = inst.getLocation()
    inst.setLocation(x + site_width, y)
facts["moved"] = count
odb.write_db(database, "changes.odb")

# one withdrawn cell
database, block = fresh()
buffers = sorted((i for i in block.getInsts() if i.getMaster().getName() == "sg13g2_buf_2"), key=lambda i: i.getName())
inst = buffers[-1]
assert inst.swapMaster(database.findMaster("sg13g2_buf_1")), f"{inst.getName()} cannot become sg13g2_buf_1"
facts["withdrawn_inst"] = inst.getName()
odb.write_db(database, "withdrawn.odb")

# one macro 0.48 um east
database, block = fresh()
macro = sorted((i for i in block.getInsts() if i.getMaster().isBlock()), key=lambda i: i.getName())[0]
status = macro.getPlacementStatus()
macro.setPlacementStatus("PLACED")
x, y = macro.getOrigin()
macro.setOrigin(x + 480, y)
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
odb.write_db(database, "pin.odb")

# die one site wider and core one site narrower, both on the east edge
database, block = fresh()
die_area, core = block.getDieArea(), block.getCoreArea()
block.setDieArea(odb.Rect(die_area.xMin(), die_area.yMin(), die_area.xMax() + site_width, die_area.yMax()))
block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax() - site_width, core.yMax()))
facts["die_east"] = f"{(die_area.xMax() + site_width) / 1000:.3f}"
facts["core_east"] = f"{(core.xMax() - site_width) / 1000:.3f}"
odb.write_db(database, "outline.odb")

# a flop added without scan, as an ECO flop left out of the chains
database, block = fresh()
core = block.getCoreArea()
flop = odb.dbInst_create(block, database.findMaster("sg13g2_dfrbp_1"), "test_unscanned_flop")
flop.setLocation(core.xMin(), core.yMin())
flop.setPlacementStatus("PLACED")
odb.write_db(database, "unscanned.odb")

# a clock gate with its clock pin open
database, block = fresh()
gate = sorted((i for i in block.getInsts() if "lgcp" in i.getMaster().getName()), key=lambda i: i.getName())[0]
gate.findITerm("CLK").disconnect()
facts["gate"] = gate.getName()
odb.write_db(database, "gate_open.odb")

# the flop that drives irq with its data input open
database, block = fresh()
inst = driver(block.findBTerm("irq").getNet())
while inst.getMaster().getName().startswith(PASS_THROUGH):
    inst = driver(next(t for t in inst.getITerms() if t.isInputSignal()).getNet())
assert inst.getMaster().findMTerm("D") is not None, f"irq is driven by {inst.getMaster().getName()}, not a flop"
inst.findITerm("D").disconnect()
facts["irq_flop"] = inst.getName()
odb.write_db(database, "irq_open.odb")

with open(facts_path, "w") as handle:
    for key, value in facts.items():
        handle.write(f"{key}='{value}'\n")
EOF

"$openroad" -threads 1 -python -exit make_copies.py "$start" "$interval" facts.sh > make_copies.log 2>&1 \
    || die "copies not written: $(tail -5 make_copies.log)"
# shellcheck disable=SC1091
source facts.sh

# The chain report two flops short on chain 0, as the pfm_eco report would
# read against a chain that the ECO has lengthened.
python3 - "$chains" short_chains.rpt <<'EOF' || die "short chain report not written"
import re
import sys

lines = open(sys.argv[1]).read().splitlines()
summary = re.compile(r"^chain 0 +\S+ +(\d+) flops ")
length = next(int(m.group(1)) for m in map(summary.match, lines) if m)
names = {int(line.split()[1]): line.split()[2] for line in lines if re.match(r"^0 \d+ \S+$", line)}
kept = []
for line in lines:
    if re.match(rf"^0 ({length - 2}|{length - 1}) \S+$", line):
        continue
    if summary.match(line):
        line = re.sub(r" \d+ flops ", f" {length - 2} flops ", line, count=1)
        line = line[:line.index(" last ")] + f" last {names[length - 3]}"
    kept.append(line)
open(sys.argv[2], "w").write("\n".join(kept) + "\n")
EOF

sed '0,/^ *sg13g2_buf_2 /s//  sg13g2_buf_1 /' "$netlist" > "$work/withdrawn.v"
cmp -s "$netlist" "$work/withdrawn.v" && die "no sg13g2_buf_2 instance in $netlist"
echo "ok: copies written from $interval"

# ---------------------------------------------------------------- helpers
# Runs a script check from the project's root, as make does, holds its
# status to the expected one and keeps its report in NAME.log. A failure
# must come from the check's own report.
run_check() {
    local name=$1 expect=$2 script=$3
    shift 3
    local status=0
    (cd "$root" && "$openroad" -threads 1 -python -exit "scripts/$script" "$@") > "$name.log" 2>&1 || status=$?
    judge "$name" "$expect" "${script%.py}" "$status"
}

# The same for a check that make runs on a database.
run_make() {
    local name=$1 expect=$2 target=$3
    shift 3
    local status=0
    "$make" -C "$root" --no-print-directory "$target" CHECKS="$work/$name" "$@" > "$name.log" 2>&1 || status=$?
    judge "$name" "$expect" "$target" "$status"
}

judge() {
    local name=$1 expect=$2 verdict=$3 status=$4
    if [ "$expect" = pass ]; then
        [ "$status" -eq 0 ] || die "$name: $verdict failed: $(grep "^$verdict:" "$name.log" | tail -5)"
        grep -q "^$verdict: PASS" "$name.log" || die "$name: $verdict gave no PASS line"
    else
        [ "$status" -ne 0 ] || die "$name: $verdict passed"
        grep -q "^$verdict: FAIL" "$name.log" || die "$name: $verdict ended without its report: $(tail -3 "$name.log")"
    fi
}

expect_line() {
    local name=$1 pattern=$2
    grep -Eq "$pattern" "$name.log" || die "$name: no line '$pattern' in: $(grep -E ': (FAIL|PASS)' "$name.log")"
}

# literal text inside an extended regular expression
quoted() {
    sed 's/[][\\.*^$(){}+?|]/\\&/g' <<< "$1"
}

# ---------------------------------------------------------------- the ECO as built
run_check changes_built pass eco_changes.py "$start" "$interval" --max-percent 15
run_check withdrawn_built pass withdrawn_cells.py "$interval" "$netlist"
run_check geometry_built pass frozen_geometry.py "$start" "$interval"
run_check floorplan_built pass check_floorplan.py "$interval"
run_check gates_built pass clock_gates.py "$interval"
run_make shift_built pass scan_shift SHIFT_DB="$interval" SHIFT_REPORT="$chains"
run_make four_state_built pass four_state FOUR_STATE_DB="$interval"
echo "ok: the interval database passes every own check"

# ---------------------------------------------------------------- changed share
run_check over_limit fail eco_changes.py "$start" "$work/changes.odb" --max-percent 15
expect_line over_limit "^eco_changes: FAIL [0-9.]+% of the frozen instances changed, above 15.00%$"
echo "ok: $moved instances moved, over 15% of the pfm_eco instances, fail"

# ---------------------------------------------------------------- withdrawn cells
run_check withdrawn fail withdrawn_cells.py "$work/withdrawn.odb" "$netlist"
expect_line withdrawn "sg13g2_buf_1 +1  \($(quoted "$withdrawn_inst")\)$"
run_check withdrawn_netlist fail withdrawn_cells.py "$interval" "$work/withdrawn.v"
expect_line withdrawn_netlist "^withdrawn_cells: +sg13g2_buf_1 +1( |$)"
echo "ok: $withdrawn_inst as sg13g2_buf_1 fails, in the database and in the netlist"

# ---------------------------------------------------------------- macros, pins and outline
run_check macro fail frozen_geometry.py "$start" "$work/macro.odb"
expect_line macro "^frozen_geometry: FAIL macro $(quoted "$macro") origin \(.*\) frozen, $(quoted "$macro_origin") ECO$"
run_check pin fail frozen_geometry.py "$start" "$work/pin.odb"
expect_line pin "^frozen_geometry: FAIL port $(quoted "$port") shapes .* frozen, .* ECO$"
run_check outline fail frozen_geometry.py "$start" "$work/outline.odb"
expect_line outline "^frozen_geometry: FAIL die area \(.*\) frozen, \(0.000, 0.000\) \($(quoted "$die_east"), .*\) ECO$"
expect_line outline "^frozen_geometry: FAIL core area \(.*\) frozen, \(.*\) \($(quoted "$core_east"), .*\) ECO$"
echo "ok: macro $macro 0.48 um east, port $port one site along, die and core one site off: each fails"

# ---------------------------------------------------------------- floorplan and clock gates
run_check unscanned fail check_floorplan.py "$work/unscanned.odb"
expect_line unscanned "^check_floorplan: FAIL 1 flops without scan, first \['test_unscanned_flop'\]$"
run_check gate_open fail clock_gates.py "$work/gate_open.odb"
expect_line gate_open "^clock_gates: gate +$(quoted "${gate//\\/}") +FAIL$"
echo "ok: a flop without scan and clock gate $gate with its clock open fail"

# ---------------------------------------------------------------- scan shift and four-state
run_make shift_short fail scan_shift SHIFT_DB="$interval" SHIFT_REPORT="$work/short_chains.rpt"
expect_line shift_short "^scan_shift: FAIL chain 0 length [0-9]+, [0-9]+ of [0-9]+ bits wrong$"
run_make four_state_irq fail four_state FOUR_STATE_DB="$work/irq_open.odb"
expect_line four_state_irq "^four_state: FAIL at .* irq = .* has X or Z$"
echo "ok: a chain report two flops short and $irq_flop with its data open fail"

echo "interval_checks_test: PASS"
