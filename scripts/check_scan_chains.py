#!/usr/bin/env python3
import os
import re
import sys

import odb

CHAINS = 8
MAX_IMBALANCE_PCT = 5.0
MAX_SCAN_WIRE_PCT = 6.0
SUPPLY = ("POWER", "GROUND")

# Cells that a chain may pass between two scan flops, with their input and output pins
REPEATERS = {
    re.compile(r"^(BUF|HB\d|INV)"): ("A", "Y"),
    re.compile(r"^(DLL|DHL)"): ("D", "Q"),
    re.compile(r"^AND2"): ("A", "Y"),                  # scan-out gate, scan_en on B
}


def fail(message):
    print(f"FAIL scan_chains: {message}")
    sys.exit(1)


def is_scan_flop(master):
    return master.getName().startswith("SDF")


def repeater(master):
    for pattern, pins in REPEATERS.items():
        if pattern.match(master.getName()):
            return pins
    return None


def port_index(name, prefix):
    match = re.fullmatch(rf"{prefix}\[(\d+)\]", name)
    return int(match.group(1)) if match else None


# TRACING
# From a net, through repeaters and lockup latches, to the next scan flop's
# SI, a block's scan input or a scan-out port. Returns the elements reached
# and, for each net passed, its scan loads and whether it has other loads. A
# repeater is on the chain only if a scan element lies behind it.
def follow(net, visited=None):
    visited = set() if visited is None else visited
    visited.add(net.getName())
    reached, nets = [], []
    scan_loads, functional = [], False
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst, pin = term.getInst(), term.getMTerm().getName()
        master = inst.getMaster()
        pins = repeater(master)
        if is_scan_flop(master) and pin == "SI":
            reached.append(("flop", inst))
        elif master.isBlock() and port_index(pin, "scan_in") is not None:
            reached.append(("block", inst, port_index(pin, "scan_in")))
        elif pins and pin == pins[0] and inst.findITerm(pins[1]).getNet() is not None and \
                inst.findITerm(pins[1]).getNet().getName() not in visited:
            behind, passed = follow(inst.findITerm(pins[1]).getNet(), visited)
            if not behind:
                functional = True
                continue
            reached += behind
            nets += passed
        else:
            functional = True
            continue
        scan_loads.append(term)
    for term in net.getBTerms():
        if term.getIoType() == "OUTPUT" and port_index(term.getName(), "scan_out") is not None:
            reached.append(("port", term))
            scan_loads.append(term)
    nets.append((net, scan_loads, functional))
    return reached, nets


def trace(block, start):
    """One chain from a scan_in port: flops in order, the nets on it, the blocks passed and its end."""
    flops, nets, blocks = [], [], []
    names = set()
    net = start.getNet()
    while True:
        if net is None:
            return flops, nets, blocks, "an unconnected pin"
        reached, passed = follow(net)
        nets += passed
        if len(reached) != 1:
            where = flops[-1].getName() if flops else start.getName()
            return flops, nets, blocks, f"{len(reached)} scan inputs after {where}"
        kind, element = reached[0][0], reached[0][1]
        if kind == "port":
            return flops, nets, blocks, element.getName()
        if kind == "block":
            blocks.append(element.getName())
            net = element.findITerm(f"scan_out[{reached[0][2]}]").getNet()
            continue
        if element.getName() in names:
            return flops, nets, blocks, f"a loop at {element.getName()}"
        flops.append(element)
        names.add(element.getName())
        net = element.findITerm("QN").getNet()


# WIRE LENGTH
def term_key(term):
    return term.getName() if isinstance(term, odb.dbBTerm) else (term.getInst().getName(), term.getMTerm().getName())


def half_perimeter(net, skip=()):
    skipped = {term_key(term) for term in skip}
    boxes = [term.getBBox() for term in list(net.getITerms()) + list(net.getBTerms()) if term_key(term) not in skipped]
    if len(boxes) < 2:
        return 0
    xs = [(box.xMin() + box.xMax()) // 2 for box in boxes]
    ys = [(box.yMin() + box.yMax()) // 2 for box in boxes]
    return max(xs) - min(xs) + max(ys) - min(ys)


def net_length(net, routed):
    return net.getWire().getLength() if routed and net.getWire() is not None else half_perimeter(net)


# CHECKS
if len(sys.argv) != 2:
    fail("give exactly one database (openroad -python -exit scripts/check_scan_chains.py DB)")
path = sys.argv[1]
if not os.path.isfile(path):
    fail(f"{path} is missing")
db = odb.read_db(odb.dbDatabase.create(), path)
if db is None or db.getChip() is None:
    fail(f"{path} cannot be read")
block = db.getChip().getBlock()
name = block.getName()
dbu = block.getDbUnitsPerMicron()

# The TAP's own registers run on tck, which stands still in shift, and set up the test, so they
# stay off the chains with their scan inputs tied.
OFF_CHAIN_PREFIX = "u_tap."
scan_flops = [inst for inst in block.getInsts() if is_scan_flop(inst.getMaster())]
tap_flops = [inst for inst in scan_flops if inst.getName().startswith(OFF_CHAIN_PREFIX)]
scan_flops = [inst for inst in scan_flops if not inst.getName().startswith(OFF_CHAIN_PREFIX)]
if tap_flops:
    print(f"{block.getName()}: {len(tap_flops)} TAP flops left off the chains")
if not scan_flops:
    fail(f"{name} has no scan flops")
tied = 0
for inst in scan_flops:
    net = inst.findITerm("SI").getNet()
    drivers = [term for term in net.getITerms() if term.isOutputSignal()] if net else []
    if net is None or any(term.getInst().getMaster().getType() in ("CORE_TIELOW", "CORE_TIEHIGH") for term in drivers):
        tied += 1
if tied:
    fail(f"{name}: {tied} of {len(scan_flops)} scan flops have SI tied off or open, so the chains are not stitched")

starts = sorted((term for term in block.getBTerms() if port_index(term.getName(), "scan_in") is not None),
                key=lambda term: port_index(term.getName(), "scan_in"))
if len(starts) != CHAINS:
    fail(f"{name} has {len(starts)} scan_in ports, expected {CHAINS}")

faults = []
chains = []
on_chain = set()
for start in starts:
    flops, nets, blocks, end = trace(block, start)
    index = port_index(start.getName(), "scan_in")
    if end != f"scan_out[{index}]":
        faults.append(f"chain {index} from {start.getName()} ends at {end} after {len(flops)} flops")
    chains.append((index, flops, nets, blocks))
    on_chain.update(inst.getName() for inst in flops)

off_chain = [inst.getName() for inst in scan_flops if inst.getName() not in on_chain]
if off_chain:
    faults.append(f"{len(off_chain)} scan flops are on no chain, such as {off_chain[0]}")

# BALANCE
lengths = [len(flops) for _, flops, _, _ in chains]
mean = sum(lengths) / len(lengths)
print(f"{name}: {len(chains)} chains of {', '.join(map(str, lengths))} flops, mean {mean:.1f}")
scan_blocks = sorted(inst.getName() for inst in block.getInsts() if inst.isBlock() and inst.findITerm("scan_in[0]"))
if scan_blocks:
    print(f"{name}: {len(scan_blocks)} blocks with scan ports ({' '.join(scan_blocks)})")
for index, flops, _, blocks in chains:
    deviation = 100.0 * (len(flops) - mean) / mean if mean else 100.0
    if sorted(blocks) != scan_blocks:
        faults.append(f"chain {index} passes {len(blocks)} of the {len(scan_blocks)} blocks with scan ports")
    if abs(deviation) > MAX_IMBALANCE_PCT:
        faults.append(f"chain {index} has {len(flops)} flops, {deviation:+.1f}% from the mean, limit {MAX_IMBALANCE_PCT:g}%")

# SCAN INPUTS
# The top leaves out setup on the links into a tile's scan_in pins outside shift, which holds only
# while each scan_in reaches nothing but the scan input of its chain's first element.
for start in starts:
    _, nets = follow(start.getNet())
    shared = [net.getName() for net, _, functional in nets if functional]
    if shared:
        faults.append(f"{start.getName()} also drives functional logic on net {shared[0]}")

# SCAN WIRE
# A net that serves only the chain counts whole. On a net shared with
# functional loads only what the scan load adds to its half-perimeter counts.
signal_nets = [net for net in block.getNets() if net.getSigType() not in SUPPLY]
routed = any(net.getWire() is not None for net in signal_nets)
total = sum(net_length(net, routed) for net in signal_nets)
dedicated = 0
added = 0
seen = set()
for _, _, nets, _ in chains:
    for net, scan_loads, functional in nets:
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        if functional:
            added += half_perimeter(net) - half_perimeter(net, skip=scan_loads)
        else:
            dedicated += net_length(net, routed)
if total <= 0:
    fail(f"{name}: no signal wire length in {path}")
share = 100.0 * (dedicated + added) / total
source = "routed, shared nets from half-perimeter" if routed else "estimate from half-perimeter, not routed"
print(f"{name}: scan wire {(dedicated + added) / dbu:.0f} um of {total / dbu:.0f} um signal wire, {share:.2f}% "
      f"({dedicated / dbu:.0f} um on scan-only nets, {added / dbu:.0f} um added to shared nets; {source})")
if share > MAX_SCAN_WIRE_PCT:
    faults.append(f"scan wire is {share:.2f}% of signal wire, limit {MAX_SCAN_WIRE_PCT:g}%")

for fault in faults:
    print(f"FAIL scan_chains: {fault}")
sys.exit(1 if faults else 0)
