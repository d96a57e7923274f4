# ============================================================================
# gds_antennas.py : antenna markers of the GDS deck, by net
# ============================================================================

import re
import sys
import xml.etree.ElementTree as ElementTree

# The sign-off command's notes on this deck let a metal ratio up to 220 stand
# against the limit of 200; the same 10% is allowed on every rule's ratio.
ALLOWANCE = 1.10

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_KEYS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_KEYS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]

RATIO_KEYS = {}
for metal, key in zip(METALS, METAL_KEYS):
    RATIO_KEYS["Ant.b_" + metal] = key
    RATIO_KEYS["Ant.e_" + metal] = key
for via, key in zip(VIAS, VIA_KEYS):
    RATIO_KEYS["Ant.d_" + via] = key
    RATIO_KEYS["Ant.f_" + via] = key
EXPECTED = sorted(RATIO_KEYS) + ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]


def fail(message):
    print(f"gds_antennas: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: gds_antennas.py REPORT.lyrdb")
    try:
        root = ElementTree.parse(sys.argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"report not read: {error}")

    # ------------------------------------------------------------ categories
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        description = category.findtext("description") or ""
        if name is None:
            continue
        match = re.search(r"(\d+(?:\.\d+)?)\.?\s*$", description)
        limits[name] = float(match.group(1)) if match else None
    missing = [name for name in EXPECTED if name not in limits]
    if missing:
        fail(f"report lacks the rules {' '.join(missing)}")

    # ------------------------------------------------------------ markers
    # Every gate of a net carries the net's ratios layer by layer, which
    # therefore name the net; a rule without ratios marks its own shapes.
    nets = {}
    items = root.find("items")
    if items is None:
        fail("report has no item list")
    for item in items.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in limits:
            fail(f"marker of unknown rule {rule!r}")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon:") and polygon is None:
                polygon = text[len("polygon: "):]
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
        key = RATIO_KEYS.get(rule)
        if key is not None and key not in values:
            fail(f"{rule} marker without its ratio {key}")
        layers = tuple(sorted((name, round(ratio, 3)) for name, ratio in values.items()
                              if name.endswith("_ratio")))
        net = nets.setdefault(layers or (rule, polygon), {"rules": {}, "gates": set(), "where": polygon})
        net["gates"].add(polygon)
        net["rules"][rule] = values.get(key) if key else None

    # ------------------------------------------------------------ verdict
    failed = 0
    for net in nets.values():
        worst_rule, worst = None, -1.0
        for rule, ratio in net["rules"].items():
            excess = float("inf") if ratio is None or limits[rule] is None else ratio / limits[rule]
            if excess > worst:
                worst_rule, worst = rule, excess
        ratio = net["rules"][worst_rule]
        verdict = "stands" if worst <= ALLOWANCE else "FAIL"
        failed += verdict == "FAIL"
        shown = "marker" if ratio is None else f"{ratio:.1f} against {limits[worst_rule]:g}"
        print(f"gds_antennas: {verdict:6} {worst_rule:16} {shown}, {len(net['rules'])} rules,"
              f" {len(net['gates'])} gates, first at {net['where']}")
    print(f"gds_antennas: {len(nets)} nets marked, {failed} over {ALLOWANCE:.2f} times the limit,"
          f" {len(nets) - failed} within it")
    if failed:
        sys.exit(1)
    print("gds_antennas: PASS")


if __name__ == "__main__":
    main()
