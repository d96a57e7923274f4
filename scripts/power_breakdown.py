# ============================================================================
# power_breakdown.py : sign-off power by cell class and unit
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLASSES = [
    "clock buffers and inverters",
    "clock gates",
    "flops",
    "SRAM macros",
    "signal buffers and inverters",
    "combinational logic",
    "hold and delay cells",
    "fill, antenna and tie",
]


class InputError(Exception):
    pass


def existing(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"{what} {path}: missing or empty")
    return path


# ---------------------------------------------------------------- power table
def read_power(path):
    rows = {}
    with open(existing(path, "power table")) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise InputError(f"{path}: header {header} is not {HEADER}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise InputError(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed power value") from None
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


# ---------------------------------------------------------------- netlist
def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = existing(path, "netlist").read_text()
    start = text.find(";", text.find("module "))
    body = text[start + 1 : text.rfind("endmodule")]
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
    cells = {}
    pins = defaultdict(list)
    for match in instance.finditer(body):
        master, name, ports = match.groups()
        if master in ("input", "output", "wire", "assign"):
            continue
        name = plain(name)
        cells[name] = master
        for port in connection.finditer(ports):
            nets = port.group(2)
            if nets.startswith("{"):
                # A bus pin takes a concatenation, and each bit is a net.
                for net in re.findall(r"\\\S+\s|[^\s,{}]+", nets):
                    pins[name].append((port.group(1), plain(net)))
            else:
                pins[name].append((port.group(1), plain(nets)))
    if not cells:
        raise InputError(f"{path}: no cell instances")
    return cells, pins


def is_output(master, pin):
    return pin in OUTPUT_PINS or (master.startswith("RM_") and "_DOUT" in pin)


def connectivity(cells, pins):
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for name, connections in pins.items():
        master = cells[name]
        outputs = 0
        for pin, net in connections:
            if is_output(master, pin):
                drivers[net].append(name)
                outputs += 1
            else:
                loads[net].append((name, pin))
        # Dummy loads of the clock tree are buffers with an open output.
        if not outputs and not re.match(r"sg13g2_(antenna|fill|decap|buf_|inv_)", master):
            raise InputError(f"{name} ({master}) has no output pin that this script knows")
    return drivers, loads


# ---------------------------------------------------------------- clock network
def clock_network(cells, pins, loads, ports):
    tree = set()
    gates = set()
    nets = list(ports)
    seen = set(nets)
    while nets:
        net = nets.pop()
        for name, pin in loads.get(net, []):
            master = cells[name]
            if re.match(r"sg13g2_(buf|inv)_", master):
                tree.add(name)
            elif "lgcp" in master and pin == "CLK":
                gates.add(name)
            else:
                continue
            for out_pin, out_net in pins[name]:
                if is_output(master, out_pin) and out_net not in seen:
                    seen.add(out_net)
                    nets.append(out_net)
    if not tree:
        raise InputError(f"no clock buffer found below the ports {' '.join(ports)}")
    return tree, gates


# Clock tree cells by the names that the flow's stages give them
CLOCK_ROLES = [
    ("leaf buffers", r"clkbuf_leaf_"),
    ("dummy loads", r"clkload"),
    ("latency buffers", r"delaybuf_"),
    ("far sink buffers", r"clock_sink_buffer_"),
    ("macro clock buffers", r"macro_clock_buffer_"),
    ("clock delay chains", r".*_clock_delay_buffer"),
    ("trunk buffers", r"clkbuf_"),
]


def clock_role(name):
    for role, pattern in CLOCK_ROLES:
        if re.match(pattern, name):
            return role
    return "other"


def cell_class(name, master, tree, gates):
    if name in tree:
        return "clock buffers and inverters"
    if name in gates or "lgcp" in master:
        return "clock gates"
    if master.startswith("RM_"):
        return "SRAM macros"
    if re.match(r"sg13g2_s?df|sg13g2_dl[lh]", master):
        return "flops"
    if master.startswith("sg13g2_dlygate") or re.match(r"hold\d+$", name):
        return "hold and delay cells"
    if re.match(r"sg13g2_(fill|decap|antenna|tie)", master):
        return "fill, antenna and tie"
    if re.match(r"sg13g2_(buf|inv)_", master):
        return "signal buffers and inverters"
    return "combinational logic"


# ---------------------------------------------------------------- units
def output_wires(rtl):
    """Top-level wire name to the unit instance whose output drives it."""
    directions = {}
    for source in Path(rtl).glob("*.sv"):
        text = source.read_text()
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\);", text, re.S):
            for line in module.group(2).splitlines():
                declared = re.match(r"\s*(input|output)\b(?:\s+(?:logic|wire|context_t|\w+::\w+))?\s*"
                                    r"((?:\[[^\]]*\]\s*)*)([\w\s,]+)", line)
                if declared:
                    for port in declared.group(3).split(","):
                        if port.strip():
                            directions[(module.group(1), port.strip())] = declared.group(1)
    top = existing(Path(rtl) / "pfm_top.sv", "top level RTL").read_text()
    wires = {}
    for instance in re.finditer(r"^\s*(pfm_\w+)\s+(?:#\(.*?\)\s*)?(u_\w+)\s*\((.*?)\);", top, re.S | re.M):
        module, unit, ports = instance.groups()
        for port, wire in re.findall(r"\.(\w+)\s*\(\s*(\w+)", ports):
            if directions.get((module, port)) == "output":
                wires[wire] = unit
    if not wires:
        raise InputError(f"{rtl}: no unit outputs found in pfm_top.sv")
    return wires


def unit_of_name(name, wires):
    head = re.split(r"[.\[$]", name, maxsplit=1)[0]
    if head.startswith("u_") and "." in name:
        return re.sub(r"\d+$", "*", head), "name"
    if head in wires and re.search(r"\$_", name):
        return wires[head], "unit output"
    return None, None


def attribute(cells, pins, drivers, loads, wires, tree):
    units = {}
    how = {}
    for name in cells:
        if name in tree:
            units[name], how[name] = "(clock tree)", "clock network"
            continue
        unit, rule = unit_of_name(name, wires)
        if unit:
            units[name], how[name] = unit, rule

    # Unnamed cells take the unit that most of their loads belong to, and
    # the rest that of their drivers, each repeated until nothing changes.
    for rule in ("loads", "drivers"):
        changed = True
        while changed:
            changed = False
            for name, master in cells.items():
                if name in units:
                    continue
                votes = Counter()
                for pin, net in pins[name]:
                    if is_output(master, pin) == (rule == "loads"):
                        neighbours = [load for load, _ in loads.get(net, [])] if rule == "loads" else drivers.get(net, [])
                        votes.update(units[other] for other in neighbours
                                     if other in units and units[other] != "(clock tree)")
                if votes:
                    units[name], how[name] = votes.most_common(1)[0][0], rule
                    changed = True
    return units, how


# ---------------------------------------------------------------- report
def milliwatts(value):
    return round(value * 1e3, 4) + 0.0


def table(title, rows, total, key_width):
    print(title)
    print(f"{'':{key_width}} {'count':>7} {'internal':>9} {'switching':>10} {'leakage':>8} {'total':>8} {'share':>7}")
    for key, (count, internal, switching, leakage, power) in rows:
        print(f"{key:{key_width}} {count:7d} {milliwatts(internal):9.3f} {milliwatts(switching):10.3f} "
              f"{milliwatts(leakage):8.4f} {milliwatts(power):8.3f} {100 * power / total:6.1f}%")
    print()


def sums(groups):
    result = []
    for key, members in groups.items():
        result.append((key, (len(members), *[sum(member[index] for member in members) for index in range(4)])))
    return sorted(result, key=lambda item: -item[1][4])


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off level by cell class and unit, in mW.")
    parser.add_argument("instances", help="sign-off power/instances.tsv")
    parser.add_argument("--netlist", help="the level's flat netlist (default: layout/final.v beside power/)")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder holding pfm_top.sv")
    parser.add_argument("--clock-ports", default="clk reg_clk")
    parser.add_argument("--top", type=int, default=15, help="largest consumers listed")
    arguments = parser.parse_args()

    instances = Path(arguments.instances)
    netlist = Path(arguments.netlist) if arguments.netlist else instances.parent.parent / "layout" / "final.v"
    power = read_power(instances)
    cells, pins = read_netlist(netlist)
    drivers, loads = connectivity(cells, pins)
    tree, gates = clock_network(cells, pins, loads, arguments.clock_ports.split())
    wires = output_wires(arguments.rtl)
    units, how = attribute(cells, pins, drivers, loads, wires, tree)

    # Fill cells are left out of the netlist, so only they may be missing.
    for name, (master, *_) in power.items():
        if name not in cells and not re.match(r"sg13g2_(fill|decap)", master):
            raise InputError(f"{name} ({master}) is in the power table but not in {netlist}")

    total = sum(values[4] for values in power.values())
    by_class = defaultdict(list)
    by_unit = defaultdict(list)
    by_rule = defaultdict(list)
    matrix = defaultdict(float)
    for name, (master, *values) in power.items():
        kind = cell_class(name, master, tree, gates)
        unit = units.get(name, "(physical)" if name not in cells else "(unattributed)")
        by_class[kind].append(values)
        by_unit[unit].append(values)
        by_rule[how.get(name, "physical" if name not in cells else "unattributed")].append(values)
        matrix[(unit, kind)] += values[3]

    print(f"{instances}: {len(power)} instances, {milliwatts(total):.3f} mW")
    print()
    table("Power by cell class (mW)", sums(by_class), total, 30)
    table("Power by unit (mW)", sums(by_unit), total, 18)
    left = by_unit.get("(unattributed)", [])
    print(f"Left unattributed: {len(left)} instances, {milliwatts(sum(values[3] for values in left)):.3f} mW "
          f"({100 * sum(values[3] for values in left) / total:.2f}%)")
    print()
    table("Attribution of instances to units (mW)", sums(by_rule), total, 18)

    roles = defaultdict(list)
    masters = defaultdict(Counter)
    for name in tree:
        roles[clock_role(name)].append(power[name][1:])
        masters[clock_role(name)][power[name][0].replace("sg13g2_", "")] += 1
    table("Clock buffers and inverters by role (mW)", sums(roles), total, 20)
    for role, _ in sums(roles):
        print(f"{role:20} " + ", ".join(f"{count} {master}" for master, count in sorted(masters[role].items())))
    print()

    print("Power by unit and cell class (mW)")
    short = ["clk buf", "gate", "flop", "SRAM", "sig buf", "logic", "hold", "fill"]
    print(f"{'':18}" + "".join(f"{label:>9}" for label in short))
    for unit, _ in sums(by_unit):
        print(f"{unit:18}" + "".join(f"{milliwatts(matrix[(unit, kind)]):9.3f}" for kind in CLASSES))
    print()

    # The macros and the clock tree lead any list, so the signal cells get one of their own.
    ranked = sorted(power.items(), key=lambda item: -item[1][4])
    signal = [item for item in ranked
              if cell_class(item[0], item[1][0], tree, gates) not in ("SRAM macros", "clock buffers and inverters")]
    for title, chosen in (("Largest consumers (mW)", ranked), ("Largest signal cells and flops (mW)", signal)):
        print(title)
        for name, (master, internal, switching, leakage, power_w) in chosen[: arguments.top]:
            print(f"{name:44} {master:34} {units.get(name, '(unattributed)'):16} {milliwatts(power_w):8.3f}")
        print()


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
