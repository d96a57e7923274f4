# ============================================================================
# scan_stitch.py : eight scan chains stitched by placed location
# ============================================================================

import os
import sys

import odb
from openroad import Design, Tech

CORE_CHAINS = 7
PORT_CHAIN = 7
BAND_HEIGHT_UM = 40.0
TIE_CELLS = ("sg13g2_tiehi", "sg13g2_tielo")
CLOCK_GATES = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")

tech = Tech()
design = Design(tech)
design.readDb(os.environ["IN_DB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def driver(net):
    """The instance pin or port that drives net, as (iterm, bterm)."""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm, None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return None, bterm
    return None, None


# ---------------------------------------------------------------- clock domains
# Trace each flop's clock back through clock gates, buffers and inverters to
# the port that sources it.
def clock_root(net, depth=0):
    if net is None or depth > 64:
        return None
    iterm, bterm = driver(net)
    if bterm is not None:
        return bterm.getName()
    if iterm is None:
        return None
    inst = iterm.getInst()
    for pin in ("CLK", "A"):
        upstream = inst.findITerm(pin)
        if upstream is not None and upstream.getNet() is not None:
            return clock_root(upstream.getNet(), depth + 1)
    return None


scan_flops = [i for i in block.getInsts() if i.getMaster().findMTerm("SCD") is not None]
domain = {}
for flop in scan_flops:
    domain[flop.getName()] = clock_root(flop.findITerm("CLK").getNet())
unknown = [name for name, root in domain.items() if root not in ("clk", "reg_clk")]
if unknown:
    sys.exit(f"scan_stitch: {len(unknown)} flops not clocked from clk or reg_clk, first {unknown[:5]}")


# ---------------------------------------------------------------- synchronizer first stages
# A first stage samples a flop of the other clock or a constant (the reset
# synchronizers). A chain must not end on one, because its output would then
# leave the block unsynchronized in shift mode.
def first_stage(flop):
    net = flop.findITerm("D").getNet()
    if net is None:
        return False
    iterm, _ = driver(net)
    if iterm is None:
        return False
    source = iterm.getInst()
    if source.getMaster().getName() in TIE_CELLS:
        return True
    return source.getName() in domain and domain[source.getName()] != domain[flop.getName()]


# ---------------------------------------------------------------- order by location
# A serpentine through horizontal bands keeps each chain's links short; the
# core chains are consecutive pieces of one serpentine.
def serpentine(flops):
    band = int(BAND_HEIGHT_UM * dbu)

    def key(flop):
        x, y = flop.getLocation()
        row = y // band
        return (row, x if row % 2 == 0 else -x)
    return sorted(flops, key=key)


core_flops = serpentine([f for f in scan_flops if domain[f.getName()] == "clk"])
port_flops = serpentine([f for f in scan_flops if domain[f.getName()] == "reg_clk"])
chains = []
for k in range(CORE_CHAINS):
    low = k * len(core_flops) // CORE_CHAINS
    high = (k + 1) * len(core_flops) // CORE_CHAINS
    chains.append(core_flops[low:high])
chains.append(port_flops)

# ---------------------------------------------------------------- chain ends
# The last flop drives scan_out, whose budget counts from the mean clock
# arrival, so it must take its clock straight from the tree. A flop behind a
# clock gate arrived 0.8 ns late there (run 17).
def gated(flop):
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        iterm, _ = driver(net)
        if iterm is None:
            return False
        inst = iterm.getInst()
        if inst.getMaster().getName() in CLOCK_GATES:
            return True
        net = inst.findITerm("A").getNet() if inst.findITerm("A") is not None else None
        if net is None:
            return False
    return True


for k, chain in enumerate(chains):
    if not chain:
        sys.exit(f"scan_stitch: chain {k} is empty")
    for n in range(len(chain) - 1, -1, -1):
        if not first_stage(chain[n]) and not gated(chain[n]):
            chain.append(chain.pop(n))
            break
    else:
        sys.exit(f"scan_stitch: chain {k} has no ungated flop that is not a synchronizer first stage")


# ---------------------------------------------------------------- stitching
def output_net(flop):
    q = flop.findITerm("Q")
    if q.getNet() is None:
        net = odb.dbNet_create(block, f"{flop.getName()}_scan_q")
        q.connect(net)
    return q.getNet()


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"scan_stitch: port {name} is missing")
    if bterm.getNet() is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return bterm


report = []
for k, chain in enumerate(chains):
    scan_in = port_net(f"scan_in[{k}]")
    chain[0].findITerm("SCD").connect(scan_in.getNet())
    for previous, flop in zip(chain, chain[1:]):
        flop.findITerm("SCD").connect(output_net(previous))

    # scan_out is tied low in the RTL; the tie is dropped once nothing else uses it
    scan_out = port_net(f"scan_out[{k}]")
    tied = scan_out.getNet()
    scan_out.disconnect()
    scan_out.connect(output_net(chain[-1]))
    if not tied.getBTerms() and all(t.isOutputSignal() for t in tied.getITerms()):
        for iterm in list(tied.getITerms()):
            odb.dbInst_destroy(iterm.getInst())
        odb.dbNet_destroy(tied)

    root = domain[chain[0].getName()]
    report.append(f"chain {k}  {root:8s} {len(chain):6d} flops  first {chain[0].getName()}  last {chain[-1].getName()}")

open_inputs = [f.getName() for f in scan_flops if f.findITerm("SCD").getNet() is None]
if open_inputs:
    sys.exit(f"scan_stitch: {len(open_inputs)} scan inputs left open, first {open_inputs[:5]}")

with open(os.environ["CHAIN_REPORT"], "w") as out:
    out.write("\n".join(report) + "\n\n")
    for k, chain in enumerate(chains):
        for position, flop in enumerate(chain):
            out.write(f"{k} {position} {flop.getName()}\n")
for line in report:
    print(f"scan_stitch: {line}")

design.writeDb(os.environ["OUT_DB"])
