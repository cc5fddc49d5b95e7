# ------------------------------------------------------------------
# eco1_plan_report.py   Tables of the spares a metal-only change takes
# ------------------------------------------------------------------

# Run as: ECO_BUILD=build/eco1 openroad -python -no_init -exit scripts/eco1_plan_report.py
# Reads the patched database, the taken spares and the release's scan chains, and prints the
# registers, gates by cone and kind, and chain lengths as reStructuredText tables.

import json
import os
import pathlib
import re
import sys
from collections import Counter, defaultdict

import odb

build = pathlib.Path(os.environ["ECO_BUILD"])
base = pathlib.Path(os.environ.get("ECO_BASE", "build/flow"))
taken = json.loads((build / "metal_eco_taken.json").read_text())

database = odb.dbDatabase.create()
odb.read_db(database, str(build / "metal_eco_patched.odb"))
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def plain(name):
    return name.replace("\\", "")


instances = {plain(inst.getName()): inst for inst in block.getInsts()}


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def span(inst):
    """Largest distance from the cell to a pin's cell on the nets that it joins"""
    here = centre(inst)
    far = 0.0
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        for other in net.getITerms():
            if other.getInst() != inst:
                there = centre(other.getInst())
                far = max(far, abs(here[0] - there[0]) + abs(here[1] - there[1]))
    return far


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule, ""])


# Chains of the release
chains = {}
current = None
for line in (base / "scan_chains.txt").read_text().splitlines():
    if line.startswith("chain"):
        current = int(line.split()[1])
        chains[current] = []
    elif line.strip():
        chains[current].append(plain(line.strip()))
chain_of = {name: index for index, members in chains.items() for name in members}

rows = []
added = Counter()
for key, entry in sorted(taken["registers"].items()):
    spare = instances[entry["spare"]]
    mirror = instances[entry["scan_after"]]
    clock = block.findNet(entry["clock"]) or next(n for n in block.getNets() if plain(n.getName()) == entry["clock"])
    sinks = sum(1 for it in clock.getITerms() if it.isInputSignal())
    chain = chain_of.get(entry["scan_after"])
    added[chain] += 1
    rows.append((key, entry["spare"], f"{abs(centre(spare)[0] - centre(mirror)[0]) + abs(centre(spare)[1] - centre(mirror)[1]):.1f}",
                 f"{span(spare):.1f}", entry["clock"], sinks, entry["scan_enable"], chain,
                 entry["scan_before"].rsplit("/", 1)[0]))
print("Registers\n")
print(table(["Register", "Spare", "To mirror (um)", "Span (um)", "Clock net", "Sinks after", "Scan enable",
             "Chain", "Scan successor"], rows))

# Gates by register cone, from the mapped patch
sys.path.insert(0, str(pathlib.Path("scripts").resolve()))
from eco_map import read_netlist  # noqa: E402

_, mapped, assigns = read_netlist(build / "map" / "patch_mapped.v")
ports = json.loads((build / "map" / "patch.ports.json").read_text())
targets = json.loads((build / "map" / "patch.json").read_text())["targets"]
alias = dict(assigns)
driver = {}
for cell, name, pins in mapped:
    driver[pins["Y"]] = (name, pins)
rows = []
for port, d_net in sorted(ports["outputs"].items()):
    key = next(k for k, t in targets.items() if t["d"] == d_net)
    seen, leaves, stack = set(), set(), [port]
    while stack:
        net = stack.pop()
        while net in alias:
            net = alias[net]
        if net in driver:
            name, pins = driver[net]
            if name not in seen:
                seen.add(name)
                stack.extend(n for p, n in pins.items() if p != "Y")
        else:
            leaves.add(net)
    rows.append((key, len(seen), len(leaves)))
print("Cones\n")
print(table(["Register", "Gates", "Inputs"], rows))

gates = taken["gates"]
by_kind = Counter(entry["cell"] for entry in gates.values())
clusters = Counter(entry["spare"].split("_")[1] for entry in gates.values())
for entry in taken["registers"].values():
    clusters[entry["spare"].split("_")[1]] += 1
spans = sorted(span(instances[entry["spare"]]) for entry in gates.values())
print("Gates by kind\n")
print(table(["Kind", "Taken"], [(kind, count) for kind, count in sorted(by_kind.items())]))
print(f"{len(gates)} gates in {len(clusters)} clusters; span median {spans[len(spans) // 2]:.1f} um, "
      f"largest {spans[-1]:.1f} um\n")
print("Clusters\n")
print(table(["Cluster", "Spares taken"], sorted(clusters.items(), key=lambda item: int(item[0][1:])))) 

print("Chains\n")
rows = []
for index, members in sorted(chains.items()):
    rows.append((index, len(members), added.get(index, 0), len(members) + added.get(index, 0)))
print(table(["Chain", "Release 1.2", "Added", "Release 1.3"], rows))
