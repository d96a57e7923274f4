# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================

import re
import sys
import traceback

import odb
from openroad import Design, Tech

# ---------------------------------------------------------------- targets
UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.4
ASPECT_TOLERANCE = 0.005
KEEPOUT_MIN_UM = 5.0
KEEPOUT_PIN_SIDE_MIN_UM = 10.0
CHANNEL_TOLERANCE_UM = 4.0
# Each macro of a pair may move away from its channel by up to one global
# routing cell, to clear the cell boundaries at its pin edge.
GCELL_UM = 7.2
CHANNEL_MOUTH_UM = 50.0
WITHDRAWN_CELLS = ("sg13g2_buf_1", "sg13g2_inv_1", "sg13g2_dlygate4sd1_1")
WITHDRAWN_SHARE_MAX = 0.08
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SCAN_CHAINS = 8
CORE_CHAINS = range(0, 7)
PORT_CHAINS = (7,)

HUNT = "RM_IHPSG13_2P_512x32_c2_bm_bist"
CONTEXT = "RM_IHPSG13_2P_256x32_c2_bm_bist"
COUNTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
# Every macro lies unrotated with its pins north or south. Pairs face each
# other across a channel of the given height, and the rest face the band.
MACRO_PLAN = {
    HUNT: {"count": 4, "orients": {"R0", "MX"}, "pairs": 2, "channel": 80.0, "soft": True},
    CONTEXT: {"count": 3, "orients": {"R0", "MX"}, "pairs": 1, "channel": 60.0, "soft": True},
    COUNTER: {"count": 2, "orients": {"R0", "MX"}, "pairs": 1, "channel": 100.0, "soft": False},
}
PIN_SIDES = [
    (r"dm_.*", "west"),
    (r"pd_.*", "east"),
    (r"rp_.*|sec_strobe|irq|reg_clk|reg_rst_n", "south"),
    (r"clk|rst_n|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\]", "north"),
]
FLOW_SETTINGS = "flow/common.tcl"
SCAN_TWIN_OF = ("sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
# Hold repair after the tree puts delay cells on the scan paths too, so a
# chain on the routed database is traced through them.
PASS_THROUGH = {"sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16",
                "sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"}

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


# ---------------------------------------------------------------- outline and utilization
def check_outline():
    die, core = block.getDieArea(), block.getCoreArea()
    die_aspect = die.dx() / die.dy()
    core_aspect = core.dx() / core.dy()
    check(abs(die_aspect / ASPECT - 1) <= ASPECT_TOLERANCE, f"die aspect {die_aspect:.4f}, not {ASPECT}")
    check(abs(core_aspect / ASPECT - 1) <= ASPECT_TOLERANCE, f"core aspect {core_aspect:.4f}, not {ASPECT}")
    margin_x = (core.xMin() - die.xMin(), die.xMax() - core.xMax())
    margin_y = (core.yMin() - die.yMin(), die.yMax() - core.yMax())
    check(margin_x[0] == margin_x[1] and margin_y[0] == margin_y[1], "core is not centred in the die")
    check(abs(margin_x[0] / margin_y[0] / ASPECT - 1) <= 0.01,
          f"x margin {um(margin_x[0]):.2f} um is not {ASPECT} times the y margin {um(margin_y[0]):.2f} um")

    cell_area = sum(i.getMaster().getArea() for i in block.getInsts()
                    if not i.getMaster().isBlock() and not i.getMaster().isFiller())
    macro_area = sum(i.getMaster().getArea() for i in block.getInsts() if i.getMaster().isBlock())
    utilization = (cell_area + macro_area) / core.area()

    # The target holds for the netlist that sized the core. Once repair has
    # added buffers, utilization may only have grown from it.
    repaired = any(i.getMaster().getName() in PASS_THROUGH for i in block.getInsts())
    if repaired:
        check(utilization >= UTILIZATION - UTILIZATION_TOLERANCE,
              f"utilization {100 * utilization:.2f}% after repair, below the {100 * UTILIZATION:.0f}% start")
    else:
        check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
              f"utilization {100 * utilization:.2f}%, target {100 * UTILIZATION:.0f}%")
    print(f"check_floorplan: die {um(die.dx()):.2f} x {um(die.dy()):.2f} um, core {um(core.dx()):.2f} x "
          f"{um(core.dy()):.2f} um, utilization {100 * utilization:.2f}%")


# ---------------------------------------------------------------- macros
def pin_side(inst):
    """Side of the placed macro on which all its signal pins lie."""
    box = inst.getBBox()
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        shape = iterm.getBBox()
        touching = [side for side, distance in (
            ("south", shape.yMin() - box.yMin()), ("north", box.yMax() - shape.yMax()),
            ("west", shape.xMin() - box.xMin()), ("east", box.xMax() - shape.xMax())) if distance == 0]
        sides.add(touching[0] if len(touching) == 1 else None)
    return sides.pop() if len(sides) == 1 else None


def overlap(a, b):
    """Area shared by two boxes."""
    dx = min(a.xMax(), b.xMax()) - max(a.xMin(), b.xMin())
    dy = min(a.yMax(), b.yMax()) - max(a.yMin(), b.yMin())
    return dx * dy if dx > 0 and dy > 0 else 0


def grown(box, side_margins):
    return (box.xMin() - side_margins["west"], box.yMin() - side_margins["south"],
            box.xMax() + side_margins["east"], box.yMax() + side_margins["north"])


def covered(rect, blockages):
    """True if hard blockages cover the edges of rect, sampled every 4 um."""
    x1, y1, x2, y2 = rect
    step = dbu
    boxes = [b.getBBox() for b in blockages]
    for x in range(x1 + step // 2, x2, step * 4):
        for y in (y1 + step // 2, y2 - step // 2):
            if not any(b.xMin() <= x <= b.xMax() and b.yMin() <= y <= b.yMax() for b in boxes):
                return False
    for y in range(y1 + step // 2, y2, step * 4):
        for x in (x1 + step // 2, x2 - step // 2):
            if not any(b.xMin() <= x <= b.xMax() and b.yMin() <= y <= b.yMax() for b in boxes):
                return False
    return True


def facing(inst, macros):
    """Macro across the channel in front of the pin edge of inst, and the
    channel height. A macro further than two channel mouths faces the band."""
    box = inst.getBBox()
    side = pin_side(inst)
    ahead = []
    for other in macros:
        other_box = other.getBBox()
        if other is inst or other_box.xMax() <= box.xMin() or other_box.xMin() >= box.xMax():
            continue
        distance = other_box.yMin() - box.yMax() if side == "north" else box.yMin() - other_box.yMax()
        if distance >= 0:
            ahead.append((distance, other))
    if not ahead:
        return None, None
    distance, other = min(ahead, key=lambda item: item[0])
    if distance > to_dbu(2 * CHANNEL_MOUTH_UM):
        return None, None
    other_box = other.getBBox()
    facing_back = pin_side(other) == {"north": "south", "south": "north"}[side]
    same_span = other_box.xMin() == box.xMin() and other_box.xMax() == box.xMax()
    check(facing_back and same_span, f"pins of {inst.getName()} face {other.getName()} "
          f"{um(distance):.2f} um away, which is not its facing partner")
    return other, distance


def check_channel(lower, upper, soft):
    """The channel between a facing pair opens into the band at one end and,
    where soft is a list of blockages, is kept free of global placement by them.
    The counter channel holds the flops beside its pins and has none."""
    core = block.getCoreArea()
    low, high = lower.getBBox().yMax(), upper.getBBox().yMin()
    x1, x2 = lower.getBBox().xMin(), lower.getBBox().xMax()
    mouth = to_dbu(CHANNEL_MOUTH_UM)
    macros = [i.getBBox() for i in block.getInsts() if i.getMaster().isBlock()]
    ends = [(x1 - mouth, x1), (x2, x2 + mouth)]
    open_ends = [(a, b) for a, b in ends if core.xMin() <= a and b <= core.xMax()
                 and not any(overlap(m, odb.Rect(a, low, b, high)) for m in macros)]
    check(open_ends, f"channel between {lower.getName()} and {upper.getName()} opens into no band")
    if soft is None:
        return
    step = 4 * dbu
    for x in range(x1 + step // 2, x2, step):
        for y in range(low + step // 2, high, step):
            if not any(b.xMin() <= x <= b.xMax() and b.yMin() <= y <= b.yMax() for b in soft):
                check(False, f"channel between {lower.getName()} and {upper.getName()} is not under a soft blockage")
                return


def check_macros():
    core = block.getCoreArea()
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    hard = [b for b in block.getBlockages() if not b.isSoft()]
    soft = [b.getBBox() for b in block.getBlockages() if b.isSoft()]
    by_master = {}
    for inst in macros:
        by_master.setdefault(inst.getMaster().getName(), []).append(inst)

    for master, plan in MACRO_PLAN.items():
        insts = by_master.get(master, [])
        check(len(insts) == plan["count"], f"{len(insts)} instances of {master}, plan has {plan['count']}")
        orients = {i.getOrient() for i in insts}
        check(orients <= plan["orients"], f"{master} orientations {sorted(orients)}, plan {sorted(plan['orients'])}")
        pairs = 0
        for inst in insts:
            side = pin_side(inst)
            if not check(side in ("north", "south"), f"{inst.getName()} pins face {side}, plan north or south"):
                continue
            partner, channel = facing(inst, macros)
            if partner is None:
                continue
            if side == "north":
                pairs += 1
                low = plan["channel"] - CHANNEL_TOLERANCE_UM
                high = plan["channel"] + CHANNEL_TOLERANCE_UM + 2 * GCELL_UM
                check(low <= um(channel) <= high,
                      f"channel above {inst.getName()} is {um(channel):.2f} um, plan {plan['channel']:.0f} um "
                      f"({low:.1f} to {high:.1f})")
                check_channel(inst, partner, soft if plan["soft"] else None)
        check(pairs == plan["pairs"], f"{master} stands in {pairs} facing pairs, plan {plan['pairs']}")

    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is not fixed")
        check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin()
              and box.yMax() <= core.yMax(), f"{name} lies outside the core")
        for other in macros:
            if other is not inst and other.getName() > name:
                check(overlap(box, other.getBBox()) == 0, f"{name} overlaps {other.getName()}")

        # keep-out: hard blockage around the macro, clipped to the core
        margins = {s: int(KEEPOUT_MIN_UM * dbu) for s in ("north", "south", "east", "west")}
        side = pin_side(inst)
        if side:
            margins[side] = int(KEEPOUT_PIN_SIDE_MIN_UM * dbu)
        x1, y1, x2, y2 = grown(box, margins)
        ring = (max(x1, core.xMin()), max(y1, core.yMin()), min(x2, core.xMax()), min(y2, core.yMax()))
        check(covered(ring, hard), f"{name} keep-out is not covered by a hard placement blockage")

    # no cell in a keep-out, once placement is legal; global placement may still overlap
    keepouts = [b.getBBox() for b in hard]
    inside = [inst.getName() for inst in block.getInsts()
              if not inst.getMaster().isBlock() and inst.isPlaced()
              and any(overlap(inst.getBBox(), keepout) > 0 for keepout in keepouts)]
    if legal_placement():
        check(not inside, f"{len(inside)} cells lie in macro keep-outs, first {inside[:3]}")
    else:
        print(f"check_floorplan: placement not legalized, {len(inside)} cells still overlap keep-outs")


def legal_placement():
    """True when every cell stands on a row at a site of it."""
    rows = list(block.getRows())
    origins = {row.getOrigin()[1]: row for row in rows}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        x, y = inst.getLocation()
        row = origins.get(y)
        if row is None or (x - row.getOrigin()[0]) % row.getSite().getWidth() != 0:
            return False
    return True


# ---------------------------------------------------------------- release B cells
def check_withdrawn():
    """Cells that the kit's release B withdraws must stay a small share of
    the placed instances, so that their swap leaves the ECO room to repair."""
    instances = [i for i in block.getInsts() if not i.getMaster().isFiller()]
    counts = {name: 0 for name in WITHDRAWN_CELLS}
    for inst in instances:
        name = inst.getMaster().getName()
        if name in counts:
            counts[name] += 1
    total = sum(counts.values())
    share = total / len(instances)
    print(f"check_floorplan: release B withdraws {total} of {len(instances)} instances "
          f"({100 * share:.2f}%): " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    check(share <= WITHDRAWN_SHARE_MAX, f"withdrawn cells are {100 * share:.2f}% of the instances, "
          f"above {100 * WITHDRAWN_SHARE_MAX:.0f}%")


# ---------------------------------------------------------------- pins
def check_pins():
    die = block.getDieArea()
    core = block.getCoreArea()
    hunt = [i.getBBox() for i in block.getInsts() if i.getMaster().getName() == HUNT]
    hunt_on_south_edge = any(b.yMin() == core.yMin() for b in hunt)
    south_west = max(b.xMax() for b in hunt) if hunt and hunt_on_south_edge else core.xMin()
    counters = [i.getBBox() for i in block.getInsts() if i.getMaster().getName() == COUNTER]
    contexts = [i.getBBox() for i in block.getInsts() if i.getMaster().getName() == CONTEXT]
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side = next((s for pattern, s in PIN_SIDES if re.fullmatch(pattern, name)), None)
        if not check(side is not None, f"port {name} has no planned side"):
            continue
        pins = list(bterm.getBPins())
        if not check(pins and all(p.getPlacementStatus() in ("FIRM", "LOCKED", "PLACED") for p in pins),
                     f"port {name} is not placed"):
            continue
        for pin in pins:
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                check(layer in SIGNAL_LAYERS, f"port {name} on {layer}")
                on = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                      "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
                check(on[side], f"port {name} is not on the {side} edge")
                if side == "east" and counters and contexts:
                    check(max(c.yMax() for c in counters) < box.yMin() and box.yMax() < min(c.yMin() for c in contexts),
                          f"port {name} is not between the counter pair and the context row")
                if side == "south" and counters:
                    check(south_west < box.xMin() and box.xMax() < min(c.xMin() for c in counters),
                          f"port {name} is not between the hunt block and the counters")


# ---------------------------------------------------------------- scan chains
def driver_inst(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def loads_through_buffers(net):
    """Instance pins that net reaches, looking through buffers."""
    loads, pending, seen = [], [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName() in PASS_THROUGH:
                pending.append(inst.findITerm("X").getNet())
            else:
                loads.append(iterm)
    return loads


def through_buffers(net):
    """Follow buffers back from net to the net that feeds them."""
    for _ in range(64):
        source = driver_inst(net)
        if source is None or source.getMaster().getName() not in PASS_THROUGH:
            return net
        net = source.findITerm("A").getNet()
    return net


def clock_root(net):
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver_inst(net)
        if source is None:
            return None
        upstream = source.findITerm("CLK") or source.findITerm("A")
        net = upstream.getNet() if upstream else None
    return None


def check_scan():
    flops = [i for i in block.getInsts() if i.getMaster().findMTerm("SCD") is not None]
    stitched = [f for f in flops if f.findITerm("SCD").getNet() is not None]
    plain = [i.getName() for i in block.getInsts() if i.getMaster().getName().startswith("sg13g2_df")]
    check(not plain, f"{len(plain)} flops without scan, first {plain[:3]}")
    if not stitched:
        print("check_floorplan: no scan chain stitched yet")
        return
    check(len(stitched) == len(flops), f"{len(flops) - len(stitched)} scan flops are not in a chain")

    scan_enable = block.findBTerm("scan_en").getNet()
    for flop in flops:
        net = flop.findITerm("SCE").getNet()
        if not check(net is not None and through_buffers(net) == scan_enable,
                     f"{flop.getName()} scan enable is not driven from scan_en"):
            break

    domain = {f.getName(): clock_root(f.findITerm("CLK").getNet()) for f in flops}
    seen = set()
    for k in range(SCAN_CHAINS):
        scan_in = block.findBTerm(f"scan_in[{k}]")
        scan_out = block.findBTerm(f"scan_out[{k}]")
        if not check(scan_in and scan_out and scan_in.getNet() and scan_out.getNet(),
                     f"scan ports of chain {k} missing or open"):
            continue
        net, chain = scan_in.getNet(), []
        while True:
            loads = [t.getInst() for t in loads_through_buffers(net)
                     if t.getMTerm().getName() == "SCD" and t.getInst().getMaster().findMTerm("SCD")]
            if not loads:
                break
            if not check(len(loads) == 1, f"chain {k} forks after {len(chain)} flops"):
                break
            flop = loads[0]
            if not check(flop.getName() not in seen, f"chain {k} reaches {flop.getName()} twice"):
                break
            seen.add(flop.getName())
            chain.append(flop)
            net = flop.findITerm("Q").getNet()
        if not check(chain, f"chain {k} is empty"):
            continue
        check(through_buffers(scan_out.getNet()) == chain[-1].findITerm("Q").getNet(),
              f"chain {k} does not end on scan_out[{k}]")
        roots = {domain[f.getName()] for f in chain}
        expected = "clk" if k in CORE_CHAINS else "reg_clk"
        check(roots == {expected}, f"chain {k} clocked by {sorted(map(str, roots))}, plan {expected}")

        last = chain[-1]
        d_net = last.findITerm("D").getNet()
        source = driver_inst(through_buffers(d_net)) if d_net else None
        synchronizer = source is not None and (
            source.getMaster().getName() in ("sg13g2_tiehi", "sg13g2_tielo")
            or (source.getName() in domain and domain[source.getName()] != domain[last.getName()]))
        check(not synchronizer, f"chain {k} ends on synchronizer first stage {last.getName()}")
        print(f"check_floorplan: chain {k} {expected:8s} {len(chain):6d} flops")
    check(len(seen) == len(flops), f"{len(flops) - len(seen)} scan flops are on no chain")


# ---------------------------------------------------------------- routing layers
def check_layers():
    with open(FLOW_SETTINGS) as handle:
        text = handle.read()
    match = re.search(r"^\s*set\s+signal_layers\s+(\w+)-(\w+)", text, re.M)
    if check(match, f"{FLOW_SETTINGS} sets no signal_layers"):
        low, high = match.groups()
        check(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS, f"signal layers {low}-{high} leave Metal1..Metal5")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        via = box.getTechVia() or box.getBlockVia()
                        layer = via.getTopLayer() if via else None
                    else:
                        layer = box.getTechLayer()
                    check(layer is None or layer.getName() != "TopMetal2", f"{net.getName()} has a TopMetal2 shape")
            continue
        wire = net.getWire()
        if wire is None:
            continue
        layers = set()
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        operation = decoder.next()
        while operation != odb.dbWireDecoder.END_DECODE:
            if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                layers.add(decoder.getLayer().getName())
            operation = decoder.next()
        check(layers <= set(SIGNAL_LAYERS), f"net {net.getName()} routed on {sorted(layers)}")


# ---------------------------------------------------------------- main
try:
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_floorplan.py DATABASE.odb")
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    if block is None:
        raise SystemExit(f"{sys.argv[1]} holds no design")
    dbu = block.getDbUnitsPerMicron()
    check_outline()
    check_macros()
    check_pins()
    check_withdrawn()
    check_scan()
    check_layers()
except SystemExit as error:
    failures.append(str(error))
except Exception:
    failures.append("check could not run:\n" + traceback.format_exc())

for failure in failures:
    print(f"check_floorplan: FAIL {failure}")
print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
sys.exit(1 if failures else 0)
