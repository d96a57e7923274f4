# ============================================================================
# frozen_geometry.py : outline, macros and pins kept by the ECO
# ============================================================================

import os
import sys
import traceback
from collections import Counter

import odb

PLACED = ("FIRM", "LOCKED", "PLACED")

differences = []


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


def counted(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def um(value):
    return f"{value / dbu:.3f}"


def point(x, y):
    return f"({um(x)}, {um(y)})"


def rect(box):
    return f"({um(box.xMin())}, {um(box.yMin())}) ({um(box.xMax())}, {um(box.yMax())})"


def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


# ---------------------------------------------------------------- outline
def compare_outline():
    for name, frozen_box, eco_box in (("die area", frozen.getDieArea(), eco.getDieArea()),
                                      ("core area", frozen.getCoreArea(), eco.getCoreArea())):
        same = corners(frozen_box) == corners(eco_box)
        if not same:
            differences.append(f"{name} {rect(frozen_box)} frozen, {rect(eco_box)} ECO")
        print(f"frozen_geometry: {name:10s} {rect(frozen_box)} frozen, {'equal' if same else 'differs'} in the ECO")


# ---------------------------------------------------------------- macros
def macros_of(block):
    return {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}


def compare_macros():
    frozen_macros, eco_macros = macros_of(frozen), macros_of(eco)
    if not frozen_macros:
        raise SystemExit("the frozen database holds no macros to compare")
    before = len(differences)
    for name, inst in sorted(frozen_macros.items()):
        other = eco_macros.get(name)
        if other is None:
            differences.append(f"macro {name} is missing from the ECO")
            continue
        if inst.getMaster().getName() != other.getMaster().getName():
            differences.append(f"macro {name} is {inst.getMaster().getName()} frozen, "
                               f"{other.getMaster().getName()} ECO")
        if inst.getOrigin() != other.getOrigin():
            differences.append(f"macro {name} origin {point(*inst.getOrigin())} frozen, "
                               f"{point(*other.getOrigin())} ECO")
        if inst.getOrient() != other.getOrient():
            differences.append(f"macro {name} orientation {inst.getOrient()} frozen, {other.getOrient()} ECO")
        status = inst.getPlacementStatus()
        if status not in PLACED:
            differences.append(f"macro {name} is {status} in the frozen database, not placed")
        if other.getPlacementStatus() != status:
            differences.append(f"macro {name} status {status} frozen, {other.getPlacementStatus()} ECO")
    for name in sorted(eco_macros.keys() - frozen_macros.keys()):
        differences.append(f"macro {name} is only in the ECO")
    found = counted(len(differences) - before, "difference")
    print(f"frozen_geometry: macros    {len(frozen_macros):5d} compared, {found}")


# ---------------------------------------------------------------- pins
def shapes_of(bterm):
    """Layer and corners of every box of every pin of the port, counted so
    that the order in which the boxes were written does not matter."""
    return Counter((box.getTechLayer().getName(),) + corners(box)
                   for pin in bterm.getBPins() for box in pin.getBoxes())


def listed(shapes):
    return "; ".join(f"{s[0]} {point(*s[1:3])} {point(*s[3:5])}" for s in sorted(shapes.elements())) or "none"


def compare_pins():
    frozen_order = [bterm.getName() for bterm in frozen.getBTerms()]
    eco_order = [bterm.getName() for bterm in eco.getBTerms()]
    if not frozen_order:
        raise SystemExit("the frozen database holds no ports to compare")
    before = len(differences)
    for name in frozen_order:
        bterm, other = frozen.findBTerm(name), eco.findBTerm(name)
        if other is None:
            differences.append(f"port {name} is missing from the ECO")
            continue
        shapes, other_shapes = shapes_of(bterm), shapes_of(other)
        if not shapes:
            differences.append(f"port {name} has no pin shape in the frozen database")
        if shapes != other_shapes:
            differences.append(f"port {name} shapes {listed(shapes - other_shapes)} frozen, "
                               f"{listed(other_shapes - shapes)} ECO")
    for name in sorted(set(eco_order) - set(frozen_order)):
        differences.append(f"port {name} is only in the ECO")
    if frozen_order != eco_order:
        position = next((k for k, (a, b) in enumerate(zip(frozen_order, eco_order)) if a != b),
                        min(len(frozen_order), len(eco_order)))
        frozen_name = frozen_order[position] if position < len(frozen_order) else "end"
        eco_name = eco_order[position] if position < len(eco_order) else "end"
        differences.append(f"port order differs at position {position}: {frozen_name} frozen, {eco_name} ECO")
    found = counted(len(differences) - before, "difference")
    print(f"frozen_geometry: ports     {len(frozen_order):5d} compared, {found}")


# ---------------------------------------------------------------- main
try:
    if len(sys.argv) != 3:
        raise SystemExit("usage: frozen_geometry.py FROZEN.odb ECO.odb")
    frozen = read_block(sys.argv[1])
    eco = read_block(sys.argv[2])
    dbu = frozen.getDbUnitsPerMicron()
    if eco.getDbUnitsPerMicron() != dbu:
        raise SystemExit("the two databases use different units, so coordinates cannot be compared")
    print(f"frozen_geometry: frozen {sys.argv[1]}")
    print(f"frozen_geometry: ECO    {sys.argv[2]}")
    compare_outline()
    compare_macros()
    compare_pins()
except SystemExit as error:
    differences.append(str(error))
except Exception:
    differences.append("check could not run:\n" + traceback.format_exc())

for difference in differences:
    print(f"frozen_geometry: FAIL {difference}")
print(f"frozen_geometry: {'FAIL' if differences else 'PASS'} ({counted(len(differences), 'difference')})")
sys.exit(1 if differences else 0)
