# ============================================================================
# compare_builds.py : stage-by-stage comparison of two builds
# ============================================================================
"""Usage: openroad -python -exit scripts/compare_builds.py BUILD_A BUILD_B [STAGE ...]

For each stage database present in both folders, reports whether the files
are identical and, where not, how many instances differ in master, place or
orientation and how many nets differ in their wiring. Exits non-zero when a
stage is missing from either folder or the two builds differ."""

import hashlib
import os
import sys

import odb
from openroad import Design, Tech

STAGES = ["floorplan", "macros", "pins", "scan", "pdn", "global_place", "detail_place", "cts",
          "global_route", "detail_route", "timing_eco", "eco_antennas", "eco_repair", "final"]


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def wire_text(net):
    wire = net.getWire()
    if wire is None:
        return ""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    parts = []
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            parts.append(f"{op}:{decoder.getPoint()}")
        elif op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer()
            parts.append(f"{op}:{layer.getName() if layer else ''}")
        else:
            parts.append(str(op))
    return " ".join(parts)


def snapshot(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    instances = {}
    for inst in block.getInsts():
        instances[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
    nets = {}
    for net in block.getNets():
        nets[net.getName()] = hashlib.sha256(wire_text(net).encode()).hexdigest()
    return instances, nets


def compare(stage, path_a, path_b):
    if digest(path_a) == digest(path_b):
        print(f"{stage:14s} identical files")
        return True
    inst_a, nets_a = snapshot(path_a)
    inst_b, nets_b = snapshot(path_b)
    only_a = len(set(inst_a) - set(inst_b))
    only_b = len(set(inst_b) - set(inst_a))
    common = set(inst_a) & set(inst_b)
    masters = sum(1 for name in common if inst_a[name][0] != inst_b[name][0])
    places = sum(1 for name in common if inst_a[name][1:] != inst_b[name][1:])
    wires = sum(1 for name in set(nets_a) & set(nets_b) if nets_a[name] != nets_b[name])
    same = not (only_a or only_b or masters or places or wires or set(nets_a) ^ set(nets_b))
    print(f"{stage:14s} {'same content, other bytes' if same else 'DIFFERENT'}: "
          f"{len(inst_a)} / {len(inst_b)} instances, {only_a} / {only_b} only in one, "
          f"{masters} other masters, {places} other places, {wires} nets with other wires")
    return same


build_a, build_b = sys.argv[1], sys.argv[2]
stages = sys.argv[3:] or STAGES
failed = False
for stage in stages:
    path_a = os.path.join(build_a, f"{stage}.odb")
    path_b = os.path.join(build_b, f"{stage}.odb")
    if not (os.path.exists(path_a) and os.path.exists(path_b)):
        print(f"{stage:14s} MISSING in {build_a if not os.path.exists(path_a) else build_b}")
        failed = True
        continue
    if not compare(stage, path_a, path_b):
        failed = True
sys.exit(1 if failed else 0)
