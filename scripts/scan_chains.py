# ============================================================================
# scan_chains.py : chain report traced from a stitched database
# ============================================================================

import os
import sys

from openroad import Design, Tech

CHAINS = 8
PASS_THROUGH = ("sg13g2_buf_", "sg13g2_dlygate")

if len(sys.argv) != 3:
    sys.exit("usage: scan_chains.py DATABASE CHAIN_REPORT")

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def scan_loads(net):
    """Scan inputs that net reaches through buffers and hold delay cells."""
    loads, pending = [], [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith(PASS_THROUGH):
                pending.append(inst.findITerm("X").getNet())
            elif iterm.getMTerm().getName() == "SCD":
                loads.append(inst)
    return loads


def clock_root(net):
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        upstream = source.findITerm("CLK") or source.findITerm("A")
        net = upstream.getNet() if upstream else None
    return None


# ---------------------------------------------------------------- trace
report, listing, seen = [], [], set()
for k in range(CHAINS):
    scan_in = block.findBTerm(f"scan_in[{k}]")
    if scan_in is None or scan_in.getNet() is None:
        sys.exit(f"scan_chains: scan_in[{k}] is missing or open")
    net, chain = scan_in.getNet(), []
    while True:
        loads = scan_loads(net)
        if not loads:
            break
        if len(loads) != 1:
            sys.exit(f"scan_chains: chain {k} forks after {len(chain)} flops")
        flop = loads[0]
        if flop.getName() in seen:
            sys.exit(f"scan_chains: chain {k} reaches {flop.getName()} twice")
        seen.add(flop.getName())
        chain.append(flop)
        net = flop.findITerm("Q").getNet()
    if not chain:
        sys.exit(f"scan_chains: chain {k} is empty")

    roots = {clock_root(f.findITerm("CLK").getNet()) for f in chain}
    if len(roots) != 1 or None in roots:
        sys.exit(f"scan_chains: chain {k} is clocked by {sorted(map(str, roots))}")
    report.append(f"chain {k}  {roots.pop():8s} {len(chain):6d} flops  "
                  f"first {chain[0].getName()}  last {chain[-1].getName()}")
    listing += [f"{k} {position} {flop.getName()}" for position, flop in enumerate(chain)]

flops = [i.getName() for i in block.getInsts() if i.getMaster().findMTerm("SCD") is not None]
missing = sorted(set(flops) - seen)
if missing:
    sys.exit(f"scan_chains: {len(missing)} scan flops are on no chain, first {missing[:3]}")

with open(sys.argv[2], "w") as out:
    out.write("\n".join(report) + "\n\n" + "\n".join(listing) + "\n")
for line in report:
    print(f"scan_chains: {line}")
