# ============================================================================
# macros.py : SRAM placement, keep-outs and blockages
# ============================================================================

import os
import sys

import odb
from openroad import Design, Tech

HUNT = "RM_IHPSG13_2P_512x32_c2_bm_bist"
CONTEXT = "RM_IHPSG13_2P_256x32_c2_bm_bist"
COUNTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ---------------------------------------------------------------- spacing, um
# Every macro lies unrotated, so its pin edge is horizontal and a pair that
# faces across a channel sends both buses along it on Metal3 and Metal5, the
# east-west layers, which also run free over the macros beside the channel.
# Metal3 (half left by the router's adjustment) and Metal5 (0.85 left) on a
# 0.42 um pitch give about 3.2 tracks per um of channel. The pairs carry 238
# (hunt), 168 (context) and 280 (counter) signals, so they need 74, 53 and
# 88 um. The tied BIST inputs take their tie cells from the channel rows, and
# the counter pair's 412 of them overflowed Metal4 at its pin edges in a 90 um
# channel.
HUNT_CHANNEL = 80.0
CONTEXT_CHANNEL = 60.0
COUNTER_CHANNEL = 100.0
BACK_GAP = 10.0
KEEPOUT_PIN_SIDE = 10.0
KEEPOUT_OTHER = 5.0

# The global router's cells are GCELL um square from the die's origin. A pin
# edge just inside a cell boundary leaves the pins in a cell that the macro
# almost fills, whose edges then have no capacity (run 16: three overflowing
# Metal4 edges at the counter and hunt pin edges). Each pin edge therefore
# lies PIN_EDGE_CLEARANCE um outside a boundary, so the pins' cell lies
# almost wholly in the channel. global_route.tcl stops if its grid differs.
GCELL = float(os.environ["GCELL_UM"])
PIN_EDGE_CLEARANCE = 1.0

# Orientations as DEF defines them, applied to an outward edge normal.
ORIENT_MAP = {
    "R0": lambda x, y: (x, y),
    "MX": lambda x, y: (x, -y),
    "R90": lambda x, y: (-y, x),
    "R270": lambda x, y: (y, -x),
    "MY": lambda x, y: (-x, y),
    "R180": lambda x, y: (-x, -y),
    "MXR90": lambda x, y: (y, x),
    "MYR90": lambda x, y: (-y, -x),
}
DIRECTIONS = {"north": (0, 1), "south": (0, -1), "east": (1, 0), "west": (-1, 0)}

tech = Tech()
design = Design(tech)
design.readDb(os.environ["IN_DB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def to_dbu(value):
    return int(round(value * dbu))


# ---------------------------------------------------------------- pin edges
def pin_edge(master):
    """Edge of the master (as a normal) that holds all its signal pins."""
    edges = set()
    width, height = master.getWidth(), master.getHeight()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.yMin() == 0:
                    edges.add((0, -1))
                elif box.yMax() == height:
                    edges.add((0, 1))
                elif box.xMin() == 0:
                    edges.add((-1, 0))
                elif box.xMax() == width:
                    edges.add((1, 0))
                else:
                    edges.add(None)
    if len(edges) != 1 or None in edges:
        sys.exit(f"macros: {master.getName()} has signal pins off a single edge: {edges}")
    return edges.pop()


def orientation_facing(master, direction):
    normal = pin_edge(master)
    for orient, transform in ORIENT_MAP.items():
        if transform(*normal) == DIRECTIONS[direction]:
            return orient
    sys.exit(f"macros: no orientation turns {master.getName()} to the {direction}")


# ---------------------------------------------------------------- instances
def instances_of(master_name, count):
    found = sorted((i for i in block.getInsts() if i.getMaster().getName() == master_name),
                   key=lambda i: i.getName())
    if len(found) != count:
        sys.exit(f"macros: expected {count} instances of {master_name}, found {len(found)}")
    return found


placed = []
rows = list(block.getRows())


def place(inst, direction, x, y):
    """Place inst with its pins toward direction and its lower-left corner at
    (x, y), snapped down to the site and row grid."""
    site = rows[0].getSite()
    x = core.xMin() + (to_dbu(x) - core.xMin()) // site.getWidth() * site.getWidth()
    y = core.yMin() + (to_dbu(y) - core.yMin()) // site.getHeight() * site.getHeight()
    y = clear_gcell_boundary(y, inst.getMaster().getHeight(), direction)
    inst.setOrient(orientation_facing(inst.getMaster(), direction))
    inst.setLocation(x, y)
    inst.setLocation(x, y + track_offset(inst))
    inst.setPlacementStatus("FIRM")
    placed.append((inst, direction))
    return inst.getBBox()


# The pins are small Metal2 squares on one edge. With their centres on a
# Metal3 track, every pin is reached by a via straight from its track; half a
# pitch off, three macros had no pin on the routing grid (DRT-0418) and were
# reached only by jogs from the nearest track.
def track_offset(inst):
    """Move in y, within half a track pitch, that puts the pin centres on a
    Metal3 track."""
    grid = block.findTrackGrid(block.getDataBase().getTech().findLayer("Metal3"))
    origin, _, pitch = grid.getGridPatternY(0)
    centres = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        centres.add((box.yMin() + box.yMax()) // 2)
    if len(centres) != 1:
        sys.exit(f"macros: {inst.getName()} has pin centres at {len(centres)} heights")
    residue = (centres.pop() - origin) % pitch
    move = -residue if residue <= pitch // 2 else pitch - residue
    box = inst.getBBox()
    if box.yMin() + move < core.yMin() or box.yMax() + move > core.yMax():
        move = move + pitch if move < 0 else move - pitch
    return move


def clear_gcell_boundary(y, height, direction):
    """Move y by less than one global-routing cell so that the pin edge lies
    PIN_EDGE_CLEARANCE outside a cell boundary, staying in the core. The
    move is away from the channel that the pins face where the core allows,
    so that no channel comes out narrower than planned (run 17)."""
    gcell = to_dbu(GCELL)
    clearance = to_dbu(PIN_EDGE_CLEARANCE)
    edge = y + height if direction == "north" else y
    target = clearance if direction == "north" else gcell - clearance
    shift = (target - edge) % gcell
    candidates = (shift - gcell, shift) if direction == "north" else (shift, shift - gcell)
    for move in candidates:
        moved = y + move
        moved -= moved % 5  # manufacturing grid, 0.005 um
        if core.yMin() <= moved and moved + height <= core.yMax():
            return moved
    sys.exit(f"macros: no position near y {y / dbu} clears a routing cell boundary")


def footprint(master_name, direction):
    master = block.getDataBase().findMaster(master_name)
    width, height = master.getWidth(), master.getHeight()
    normal = DIRECTIONS[direction]
    return (height, width) if normal[1] == 0 else (width, height)


# ---------------------------------------------------------------- hunt block
# Two facing pairs stacked at the north-west, each across one channel that
# opens east into the band, so no bus crosses a macro. The backs of the pairs
# meet in the middle, and the input word enters below the block.
hunt = instances_of(HUNT, 4)
hunt_width, hunt_height = footprint(HUNT, "south")
channels = []
top = core.yMax() / dbu
for upper, lower in ((hunt[0], hunt[1]), (hunt[2], hunt[3])):
    upper_box = place(upper, "south", core.xMin() / dbu, top - hunt_height / dbu)
    lower_box = place(lower, "north", core.xMin() / dbu, upper_box.yMin() / dbu - HUNT_CHANNEL - hunt_height / dbu)
    channels.append((lower_box.xMin(), lower_box.yMax(), lower_box.xMax(), upper_box.yMin()))
    top = lower_box.yMin() / dbu - BACK_GAP

# ---------------------------------------------------------------- context block
# A facing pair at the east across a channel that opens west, and bank 0
# below it with its pins down toward the band. The block is centred on the
# middle of the hunt block, so the merge and tracker logic between them sees
# both macro groups at about the same distance.
context = instances_of(CONTEXT, 3)
context_width, context_height = footprint(CONTEXT, "south")
context_x = (core.xMax() - context_width) / dbu
hunt_middle = (channels[0][3] + channels[1][1]) / 2 / dbu
block_height = 3 * context_height / dbu + CONTEXT_CHANNEL + BACK_GAP
upper_box = place(context[1], "south", context_x, hunt_middle + block_height / 2 - context_height / dbu)
lower_box = place(context[2], "north", context_x, upper_box.yMin() / dbu - CONTEXT_CHANNEL - context_height / dbu)
channels.append((lower_box.xMin(), lower_box.yMax(), lower_box.xMax(), upper_box.yMin()))
place(context[0], "south", context_x, lower_box.yMin() / dbu - BACK_GAP - context_height / dbu)

# ---------------------------------------------------------------- counter pair
# A facing pair at the south-east: set 0 mirrored with pins up, set 1 upright
# with pins down, across a channel that opens west into the band.
counters = instances_of(COUNTER, 2)
counter_width, counter_height = footprint(COUNTER, "north")
counter_x = (core.xMax() - counter_width) / dbu
lower_box = place(counters[0], "north", counter_x, core.yMin() / dbu)
upper_box = place(counters[1], "south", counter_x, lower_box.yMax() / dbu + COUNTER_CHANNEL)
# The counter channel keeps no soft blockage: the flops that capture both
# sets' read data and the flush sum belong beside the pins they serve, and
# kept out of it they stood up to 400 um from the far pins (run 19).

# ---------------------------------------------------------------- keep-outs
# Hard placement blockages around each macro, wider on the pin edge for pin
# access, clipped to the core.
for inst, direction in placed:
    box = inst.getBBox()
    grow = {side: to_dbu(KEEPOUT_OTHER) for side in DIRECTIONS}
    grow[direction] = to_dbu(KEEPOUT_PIN_SIDE)
    blockage = odb.dbBlockage_create(
        block,
        max(core.xMin(), box.xMin() - grow["west"]),
        max(core.yMin(), box.yMin() - grow["south"]),
        min(core.xMax(), box.xMax() + grow["east"]),
        min(core.yMax(), box.yMax() + grow["north"]))

# A soft blockage over each channel keeps global placement out of it, and
# ties and repair buffers may still go there. Without them the placer filled
# the channels and global routing overflowed at their mouths.
for x1, y1, x2, y2 in channels:
    odb.dbBlockage_create(block, x1, y1, x2, y2).setSoft()

# ---------------------------------------------------------------- report
for inst, direction in placed:
    box = inst.getBBox()
    print(f"macros: {inst.getName():32s} {inst.getMaster().getName():34s} {inst.getOrient():5s} "
          f"pins {direction:5s} at ({box.xMin() / dbu:8.2f}, {box.yMin() / dbu:8.2f}) "
          f"to ({box.xMax() / dbu:8.2f}, {box.yMax() / dbu:8.2f})")

design.writeDb(os.environ["OUT_DB"])
