# ============================================================================
# clock_gates.py : clock gates fed by their source clock, uninverted
# ============================================================================

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import tempfile
import traceback
from collections import Counter
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
CLOCK_PORTS = ("clk", "reg_clk")
WRAPPER = "pfm_clock_gate"

failures = []


def kit_path(*parts):
    kit = os.environ.get("KIT")
    if not kit:
        if not os.environ.get("PDK_ROOT"):
            raise SystemExit("neither KIT nor PDK_ROOT is set, so the kit cannot be found")
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    return os.path.join(kit, *parts)


def existing(path, what):
    if not os.path.isfile(path):
        raise SystemExit(f"{what} {path}: file not found")
    if os.path.getsize(path) == 0:
        raise SystemExit(f"{what} {path}: file is empty")
    return path


# ---------------------------------------------------------------- liberty
LIBERTY_TOKEN = re.compile(r"""
      (?P<space>\s+|/\*.*?\*/|\\\n)
    | (?P<group>\w+)\s*\((?P<names>(?:"[^"]*"|[^)"])*)\)\s*\{
    | (?P<close>\})
    | (?P<attribute>\w+)\s*:\s*(?P<value>"[^"]*"|[^;"\n]*?)\s*;
    | (?P<complex>\w+)\s*\((?:"[^"]*"|[^)"])*\)\s*;
""", re.S | re.X)


def read_liberty(path):
    """Pins, directions, functions and clock-gate attributes of every cell.
    Any text the scanner does not recognize stops the check."""
    text = open(existing(path, "Liberty"), encoding="utf-8", errors="replace").read()
    cells = {}
    stack = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise SystemExit(f"{path}:{line}: unparsed Liberty text {text[position:position + 40]!r}")
        position = match.end()
        if match.group("group"):
            kind = match.group("group")
            name = match.group("names").strip().strip('"')
            record = None
            if kind == "cell" and len(stack) == 1:
                record = cells.setdefault(name, {"attributes": {}, "pins": {}})
            elif kind == "pin" and stack and stack[-1][0] == "cell":
                record = stack[-1][1]["pins"].setdefault(name, {"attributes": {}})
            stack.append((kind, record))
        elif match.group("close"):
            if not stack:
                line = text.count("\n", 0, position) + 1
                raise SystemExit(f"{path}:{line}: unbalanced closing brace")
            stack.pop()
        elif match.group("attribute") and stack and stack[-1][1] is not None:
            stack[-1][1]["attributes"][match.group("attribute")] = match.group("value").strip('"').strip()
    if stack:
        raise SystemExit(f"{path}: ends inside group {stack[-1][0]}")
    if not cells:
        raise SystemExit(f"{path}: holds no cells")
    return cells


def pins_by_direction(cell, direction):
    return [name for name, pin in cell["pins"].items() if pin["attributes"].get("direction") == direction]


def classify(cell):
    """buffer, inverter, clock gate or other, from the Liberty function."""
    if "clock_gating_integrated_cell" in cell["attributes"]:
        return "clock gate"
    inputs, outputs = pins_by_direction(cell, "input"), pins_by_direction(cell, "output")
    if len(inputs) != 1 or len(outputs) != 1:
        return "other"
    output = cell["pins"][outputs[0]]["attributes"]
    if "three_state" in output:
        return "other"
    function = re.sub(r"[\s()]", "", output.get("function", ""))
    if function == inputs[0]:
        return "buffer"
    if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
        return "inverter"
    return "other"


def clock_pin(name, cell):
    marked = [pin for pin, record in cell["pins"].items()
              if record["attributes"].get("clock_gate_clock_pin") == "true"]
    if len(marked) != 1:
        raise SystemExit(f"Liberty cell {name} marks {len(marked)} clock pins, not one")
    return marked[0]


# ---------------------------------------------------------------- expected gates
def rtl_wrappers(liberty_path):
    """Hierarchical names of the clock-gate wrapper instances in the
    elaborated RTL, read with the wrapper kept as a black box."""
    design = json.loads((ROOT / "design.json").read_text())
    top, files = design["top"], design["files"]
    macro_libs = os.environ.get("MACRO_LIBS", "").split() or \
        sorted(glob.glob(kit_path("sg13g2_sram", "lib", "*_slow_1p08V_125C.lib")))
    if not macro_libs:
        raise SystemExit("no SRAM Liberty found for the RTL's macros")
    with tempfile.TemporaryDirectory() as scratch:
        listing = os.path.join(scratch, "wrappers.txt")
        commands = [f"read_liberty -lib {library}" for library in [liberty_path] + macro_libs]
        commands.append(f"read_slang --blackboxed-module {WRAPPER} --top {top} {' '.join(files)}")
        commands.append(f"select -write {listing} t:{WRAPPER}")
        yosys = os.environ.get("YOSYS", "yosys")
        try:
            result = subprocess.run([yosys, "-q", "-p", "; ".join(commands)], cwd=ROOT,
                                    capture_output=True, text=True, timeout=300)
        except FileNotFoundError:
            raise SystemExit(f"{yosys} not found, so the RTL's clock gates cannot be counted (give --expect)")
        except subprocess.TimeoutExpired:
            raise SystemExit("yosys took over 300 s to elaborate the RTL")
        if result.returncode != 0 or not os.path.isfile(listing):
            tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-10:])
            raise SystemExit(f"yosys could not elaborate the RTL:\n{tail}")
        names = [line.strip().split("/", 1)[-1] for line in open(listing) if line.strip()]
    if not names:
        raise SystemExit(f"the RTL holds no {WRAPPER} instance")
    return sorted(names)


# ---------------------------------------------------------------- design
def read_database(path):
    database = odb.dbDatabase.create()
    # read_db aborts the whole process on a file that is not a database,
    # which ends the check with a non-zero status and no report.
    odb.read_db(database, existing(path, "database"))
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        raise SystemExit(f"{path}: holds no design")
    return block


def read_netlist(path):
    import openroad

    # The block lives only as long as the tool objects that read it.
    global tech, design
    tech = openroad.Tech()
    lefs = [kit_path("sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
            kit_path("sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += os.environ.get("MACRO_LEFS", "").split() or sorted(glob.glob(kit_path("sg13g2_sram", "lef", "*.lef")))
    for lef in lefs:
        tech.readLef(existing(lef, "LEF"))
    design = openroad.Design(tech)
    design.readVerilog(existing(path, "netlist"))
    top = json.loads((ROOT / "design.json").read_text())["top"]
    design.link(top)
    block = design.getBlock()
    if block is None:
        raise SystemExit(f"{path}: module {top} could not be linked")
    return block


def plain(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------- trace
def drivers_of(net):
    cells = [term for term in net.getITerms() if term.getIoType() in ("OUTPUT", "INOUT")]
    ports = [term for term in net.getBTerms() if term.getIoType() in ("INPUT", "INOUT")]
    return cells, ports


def trace(gate, pin, cells):
    """Source port and buffer count of the clock at one gate's clock pin.
    Raises ValueError with the reason when the path is not plain buffers."""
    term = gate.findITerm(pin)
    if term is None:
        raise ValueError(f"has no pin {pin}")
    net = term.getNet()
    if net is None:
        raise ValueError(f"pin {pin} is not connected")
    seen = set()
    buffers = 0
    while True:
        if net.getName() in seen:
            raise ValueError(f"the clock path loops back to net {plain(net.getName())}")
        seen.add(net.getName())
        driver_cells, driver_ports = drivers_of(net)
        where = f"net {plain(net.getName())}"
        if len(driver_cells) + len(driver_ports) != 1:
            raise ValueError(f"{where} has {len(driver_cells) + len(driver_ports)} drivers, not one")

        # top-level port
        if driver_ports:
            port = driver_ports[0].getName()
            if port not in CLOCK_PORTS:
                raise ValueError(f"the clock comes from port {port}, not {' or '.join(CLOCK_PORTS)}")
            return port, buffers

        # cell on the path
        driver = driver_cells[0].getInst()
        master = driver.getMaster().getName()
        who = f"{plain(driver.getName())} ({master}) driving {where}"
        cell = cells.get(master)
        if cell is None:
            raise ValueError(f"{who} is not a Liberty cell")
        kind = classify(cell)
        if kind == "inverter":
            raise ValueError(f"{who} inverts the clock")
        if kind != "buffer":
            raise ValueError(f"{who} is not a non-inverting buffer")
        source = driver.findITerm(pins_by_direction(cell, "input")[0])
        if source is None or source.getNet() is None:
            raise ValueError(f"{who} has no net on its input")
        net = source.getNet()
        buffers += 1


# ---------------------------------------------------------------- main
parser = argparse.ArgumentParser(prog="clock_gates.py")
parser.add_argument("design", metavar="DB.odb|NETLIST.v")
parser.add_argument("--expect", type=int, help="clock gates expected, in place of the RTL's count")
parser.add_argument("--liberty", help="standard-cell Liberty (default: CELL_LIB, else the kit's slow corner)")
arguments = parser.parse_args()

try:
    liberty_path = arguments.liberty or os.environ.get("CELL_LIB") or \
        kit_path("sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
    cells = read_liberty(liberty_path)
    gate_masters = {name: clock_pin(name, cell) for name, cell in cells.items()
                    if classify(cell) == "clock gate"}
    if not gate_masters:
        raise SystemExit(f"{liberty_path}: no cell is marked as a clock gate")

    # design
    if arguments.design.endswith(".v"):
        block = read_netlist(arguments.design)
    else:
        block = read_database(arguments.design)
    print(f"clock_gates: design    {arguments.design}")
    gates = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() in gate_masters),
                   key=lambda inst: plain(inst.getName()))
    masters = Counter(gate.getMaster().getName() for gate in gates)
    print(f"clock_gates: masters   {', '.join(f'{n} {m}' for m, n in sorted(masters.items())) or 'none'}")

    # expected count
    if arguments.expect is not None:
        expected = arguments.expect
        print(f"clock_gates: expected  {expected} (given)")
    else:
        wrappers = rtl_wrappers(liberty_path)
        expected = len(wrappers)
        print(f"clock_gates: expected  {expected} ({WRAPPER} instances in the RTL)")
        names = [plain(gate.getName()) for gate in gates]
        for wrapper in wrappers:
            inside = [name for name in names if name.startswith(wrapper + ".")]
            if len(inside) != 1:
                failures.append(f"RTL clock gate {wrapper} has {len(inside)} clock-gate cells in the design, not one")
    if len(gates) != expected:
        failures.append(f"the design holds {len(gates)} clock gates, {expected} expected")

    # every gate
    sources = Counter()
    for gate in gates:
        name = plain(gate.getName())
        try:
            port, buffers = trace(gate, gate_masters[gate.getMaster().getName()], cells)
        except ValueError as reason:
            failures.append(f"{name}: {reason}")
            print(f"clock_gates: gate      {name:50s} FAIL")
            continue
        sources[port] += 1
        print(f"clock_gates: gate      {name:50s} {port:8s} {buffers:3d} buffers")
except SystemExit as error:
    failures.append(str(error))
except Exception:
    failures.append("check could not run:\n" + traceback.format_exc())

for failure in failures:
    print(f"clock_gates: FAIL {failure}")
if failures:
    print(f"clock_gates: FAIL ({len(failures)} failure{'' if len(failures) == 1 else 's'})")
    sys.exit(1)
print(f"clock_gates: PASS {len(gates)} clock gates, "
      f"{', '.join(f'{n} on {p}' for p, n in sorted(sources.items()))}, buffers only")
sys.exit(0)
