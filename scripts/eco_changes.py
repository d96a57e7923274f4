# ============================================================================
# eco_changes.py : instances the ECO changed against the frozen design
# ============================================================================

import argparse
import os
import sys
import traceback

import odb

FILL_CELLS = ("sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8")
EXAMPLES = 3

failures = []


def read_block(path):
    if not os.path.isfile(path):
        raise SystemExit(f"{path}: file not found")
    if os.path.getsize(path) == 0:
        raise SystemExit(f"{path}: file is empty")
    database = odb.dbDatabase.create()
    # read_db aborts the whole process on a file that is not a database,
    # which ends the check with a non-zero status and no report.
    odb.read_db(database, path)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        raise SystemExit(f"{path}: holds no design")
    return block


def cells_of(block, path):
    """Master, location and orientation of every instance except fill cells,
    by name, and the number of fill cells left out."""
    cells, fill = {}, 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master in FILL_CELLS:
            fill += 1
            continue
        cells[inst.getName()] = (master, tuple(inst.getLocation()), inst.getOrient())
    if not cells:
        raise SystemExit(f"{path}: holds no instances besides fill cells")
    return cells, fill


def examples(names):
    names = sorted(names)
    shown = ", ".join(names[:EXAMPLES])
    return f"  ({shown}{', ...' if len(names) > EXAMPLES else ''})" if names else ""


# ---------------------------------------------------------------- main
parser = argparse.ArgumentParser(prog="eco_changes.py")
parser.add_argument("frozen", metavar="FROZEN_ODB")
parser.add_argument("eco", metavar="ECO_ODB")
parser.add_argument("--max-percent", type=float, default=15.0)
arguments = parser.parse_args()

try:
    if arguments.max_percent < 0:
        raise SystemExit(f"limit {arguments.max_percent}% is negative")
    frozen_block = read_block(arguments.frozen)
    eco_block = read_block(arguments.eco)
    frozen, frozen_fill = cells_of(frozen_block, arguments.frozen)
    eco, eco_fill = cells_of(eco_block, arguments.eco)
    if frozen_block.getDbUnitsPerMicron() != eco_block.getDbUnitsPerMicron():
        raise SystemExit("the two databases use different units, so locations cannot be compared")

    # classes of change
    added = eco.keys() - frozen.keys()
    removed = frozen.keys() - eco.keys()
    kept = frozen.keys() & eco.keys()
    resized = {name for name in kept if frozen[name][0] != eco[name][0]}
    moved = {name for name in kept if frozen[name][1:] != eco[name][1:]}
    both = resized & moved
    changed = len(added) + len(removed) + len(resized | moved)
    share = 100.0 * changed / len(frozen)

    print(f"eco_changes: frozen {arguments.frozen}")
    print(f"eco_changes: ECO    {arguments.eco}")
    print(f"eco_changes: fill cells ({', '.join(FILL_CELLS)}) excluded on both sides: "
          f"{frozen_fill} frozen, {eco_fill} ECO")
    print(f"eco_changes: added    {len(added):7d}{examples(added)}")
    print(f"eco_changes: removed  {len(removed):7d}{examples(removed)}")
    print(f"eco_changes: resized  {len(resized):7d}{examples(resized)}")
    print(f"eco_changes: moved    {len(moved):7d}{examples(moved)}")
    print(f"eco_changes: resized and moved {len(both)}, counted once")
    print(f"eco_changes: changed  {changed:7d} of {len(frozen)} frozen instances, {share:.2f}% "
          f"(limit {arguments.max_percent:.2f}%)")
    if share > arguments.max_percent:
        failures.append(f"{share:.2f}% of the frozen instances changed, above {arguments.max_percent:.2f}%")
except SystemExit as error:
    failures.append(str(error))
except Exception:
    failures.append("check could not run:\n" + traceback.format_exc())

for failure in failures:
    print(f"eco_changes: FAIL {failure}")
print(f"eco_changes: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
