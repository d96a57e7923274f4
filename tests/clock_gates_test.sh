#!/usr/bin/env bash
# ============================================================================
# clock_gates_test.sh : clock-gate check on run 24 and broken copies
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
routed=${ROUTED_DB:-$root/build/r24/final.odb}
placed=${PLACED_DB:-$(dirname "$routed")/detail_place.odb}
netlist=${SYNTH_NETLIST:-$(dirname "$routed")/synth.v}
openroad=${OPENROAD:-openroad}
check=$root/scripts/clock_gates.py
gate=u_counters.u_flush_write_gate.u_cell

die() {
    echo "FAIL: $*" >&2
    exit 1
}

for file in "$routed" "$placed" "$netlist" "$check"; do
    [ -f "$file" ] || die "no $file"
done
command -v "$openroad" > /dev/null || die "no $openroad"
routed=$(realpath "$routed")

work=$(mktemp -d "${TMPDIR:-/tmp}/clock_gates_test.XXXXXX")
trap 'rm -rf "$work"' EXIT
cd "$work"

# ---------------------------------------------------------------- copies
# Each copy starts from a fresh read of the routed database, so that it
# differs from it only by the change named here.
cat > make_copies.py <<'EOF'
import sys

import odb

routed_path, gate_name = sys.argv[1:3]


def fresh():
    database = odb.dbDatabase.create()
    odb.read_db(database, routed_path)
    block = database.getChip().getBlock()
    gate = block.findInst(gate_name)
    assert gate is not None, f"no instance {gate_name}"
    return database, block, gate.findITerm("CLK")


def through(database, block, master, input_pin, output_pin, name):
    inst = odb.dbInst_create(block, database.findMaster(master), name)
    assert inst is not None, f"cannot place a {master}"
    net = odb.dbNet_create(block, name + "_out")
    inst.findITerm(output_pin).connect(net)
    return inst.findITerm(input_pin), net


# inverter before the gate
database, block, clock = fresh()
original = clock.getNet()
clock.disconnect()
inverter_input, inverted = through(database, block, "sg13g2_inv_2", "A", "Y", "test_clock_inverter")
inverter_input.connect(original)
clock.connect(inverted)
odb.write_db(database, "inverted.odb")

# clock pin left open
database, block, clock = fresh()
clock.disconnect()
odb.write_db(database, "open.odb")

# gate clocked from scan_en
database, block, clock = fresh()
clock.disconnect()
clock.connect(block.findBTerm("scan_en").getNet())
odb.write_db(database, "scan_clocked.odb")

# gate renamed out of its wrapper
database, block, clock = fresh()
assert clock.getInst().rename("test_renamed_gate"), "cannot rename the gate"
odb.write_db(database, "renamed.odb")

# two buffers feeding each other
database, block, clock = fresh()
clock.disconnect()
first_input, first_output = through(database, block, "sg13g2_buf_16", "A", "X", "test_loop_first")
second_input, second_output = through(database, block, "sg13g2_buf_16", "A", "X", "test_loop_second")
first_input.connect(second_output)
second_input.connect(first_output)
clock.connect(first_output)
odb.write_db(database, "looped.odb")
EOF
"$openroad" -python -exit make_copies.py "$routed" "$gate" > make_copies.log 2>&1 \
    || { tail -20 make_copies.log; die "copies could not be made"; }

# ---------------------------------------------------------------- runs
run() {
    local expected=$1 pattern=$2 log=$3
    shift 3
    local status=0
    "$openroad" -python -exit "$check" "$@" > "$log" 2>&1 || status=$?
    if [ "$expected" = pass ] && [ $status -ne 0 ]; then
        tail -20 "$log"
        die "$* failed (status $status)"
    fi
    if [ "$expected" = fail ] && [ $status -eq 0 ]; then
        tail -20 "$log"
        die "$* passed"
    fi
    grep -q -- "$pattern" "$log" || { tail -20 "$log"; die "$* did not report: $pattern"; }
    echo "ok: $expected $(basename "$1")${2:+ ${*:2}}: $(grep -m1 -- "$pattern" "$log" | sed 's/^clock_gates: //')"
}

run pass "PASS 17 clock gates, 15 on clk, 2 on reg_clk" routed.log "$routed"
run pass "PASS 17 clock gates" placed.log "$placed" --expect 17
run pass "PASS 17 clock gates" netlist.log "$netlist"
run fail "FAIL $gate: test_clock_inverter (sg13g2_inv_2) driving net test_clock_inverter_out inverts the clock" \
    inverted.log inverted.odb
run fail "FAIL the design holds 17 clock gates, 16 expected" expect.log "$routed" --expect 16
run fail "FAIL $gate: pin CLK is not connected" open.log open.odb --expect 17
run fail "FAIL $gate: the clock comes from port scan_en" scan_clocked.log scan_clocked.odb --expect 17
run fail "FAIL $gate: the clock path loops back" looped.log looped.odb --expect 17
run fail "FAIL RTL clock gate ${gate%.*} has 0 clock-gate cells" renamed.log renamed.odb
YOSYS=$work/no_yosys run fail "no_yosys not found" no_yosys.log "$routed"
echo "PASS clock_gates_test"
