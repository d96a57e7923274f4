# ============================================================================
# fit_wire_rc.py : per-layer wire RC from a routed DEF and its SPEF
# ============================================================================

import collections
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SHORTEST_UM = 50.0

if len(sys.argv) != 3:
    sys.exit("usage: fit_wire_rc.py ROUTED_DEF SPEF")
def_path, spef_path = sys.argv[1:]

# ---------------------------------------------------------------- routed lengths
segment = re.compile(
    r"^(?:\+ ROUTED|NEW) (\w+) (?:\d+ )?\( (-?\d+) (-?\d+) (?:\S+ )?\)"
    r"(?: \( (\S+) (\S+) (?:\S+ )?\))?(?: (\w+))?")
lengths = collections.defaultdict(collections.Counter)
vias = collections.Counter()
dbu = None
net = None
in_nets = False
with open(def_path) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        elif line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                continue
            match = segment.match(text)
            if not match:
                continue
            layer, x1, y1, x2, y2, via = match.groups()
            if x2 is not None:
                x2 = int(x1) if x2 == "*" else int(x2)
                y2 = int(y1) if y2 == "*" else int(y2)
                lengths[net][layer] += (abs(x2 - int(x1)) + abs(y2 - int(y1))) / dbu
            if via:
                vias[net] += 1
if dbu is None or not lengths:
    sys.exit(f"fit_wire_rc: no units or no routed nets in {def_path}")

# ---------------------------------------------------------------- extracted totals
names = {}
capacitance = {}
resistance = collections.Counter()
section = None
current = None
with open(spef_path) as stream:
    for line in stream:
        if line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*D_NET"):
            fields = line.split()
            current = names.get(fields[1], fields[1]).replace("\\", "")
            capacitance[current] = float(fields[2])
            section = "net"
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith(("*CAP", "*CONN", "*END")):
            section = None
        elif section == "map":
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0]] = fields[1]
        elif section == "res":
            fields = line.split()
            if len(fields) == 4:
                resistance[current] += float(fields[3])
if not capacitance:
    sys.exit(f"fit_wire_rc: no *D_NET in {spef_path}")

# ---------------------------------------------------------------- least squares
rows = []
caps = []
resistances = []
for name, total in capacitance.items():
    routed = lengths.get(name)
    if not routed or sum(routed[layer] for layer in LAYERS) < SHORTEST_UM:
        continue
    rows.append([routed[layer] for layer in LAYERS] + [vias[name]])
    caps.append(total)
    resistances.append(resistance[name])
if len(rows) < 1000:
    sys.exit(f"fit_wire_rc: only {len(rows)} nets of {SHORTEST_UM} um or more match")

lengths_by_layer = numpy.array(rows)
cap_fit = numpy.linalg.lstsq(lengths_by_layer, numpy.array(caps), rcond=None)[0]
res_fit = numpy.linalg.lstsq(lengths_by_layer, numpy.array(resistances), rcond=None)[0]
error = numpy.median(numpy.abs(lengths_by_layer @ cap_fit - caps) / caps)

usage = lengths_by_layer[:, :len(LAYERS)].sum(axis=0)
signal_cap = (cap_fit[:len(LAYERS)] * usage).sum() / usage.sum()
signal_res = (res_fit[:len(LAYERS)] * usage).sum() / usage.sum()

print(f"# {len(rows)} nets, median capacitance error {100 * error:.1f}%")
for index, layer in enumerate(LAYERS):
    print(f"set_layer_rc -layer {layer} -resistance {res_fit[index] / 1000:.3E} "
          f"-capacitance {cap_fit[index]:.3E}")
print(f"# per via: {res_fit[-1]:.1f} ohm, {1000 * cap_fit[-1]:.3f} fF")
print(f"set_wire_rc -signal -resistance {signal_res / 1000:.3E} -capacitance {signal_cap:.3E}")
