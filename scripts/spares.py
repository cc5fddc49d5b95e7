# ------------------------------------------------------------------
# spares.py   Report and check of the spare-cell clusters
# ------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

import numpy
import odb

KINDS = {
    "inv1":  "INVx1_ASAP7_75t_R",
    "inv2":  "INVx2_ASAP7_75t_R",
    "buf2":  "BUFx2_ASAP7_75t_R",
    "buf3":  "BUFx3_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2":  "NOR2x1_ASAP7_75t_R",
    "and2":  "AND2x2_ASAP7_75t_R",
    "or2":   "OR2x2_ASAP7_75t_R",
    "xor2":  "XOR2x2_ASAP7_75t_R",
    "xnor2": "XNOR2x2_ASAP7_75t_R",
    "aoi21": "AOI21x1_ASAP7_75t_R",
    "oai21": "OAI21x1_ASAP7_75t_R",
    "ao22":  "AO22x1_ASAP7_75t_R",
    "flop0": "SDFHx1_ASAP7_75t_L",
    "flop1": "SDFHx1_ASAP7_75t_L",
    "tiehi": "TIEHIx1_ASAP7_75t_R",
    "tielo": "TIELOx1_ASAP7_75t_R",
}
FLOPS = ("flop0", "flop1")
# A taken flop with one of these still tied is unclocked or out of scan
FLOP_TIES_TAKEN = ("CLK", "SE", "SI")
TIES = {"tielo": "lo", "tiehi": "hi"}
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
SPARE_NAME = re.compile(r"spare_c(\d{2,})_(\w+)$")
TIE_NET_NAME = re.compile(r"spare_c(\d{2,})_(lo|hi)$")

parser = argparse.ArgumentParser(
    prog="spares.py",
    description="Reports the spare-cell clusters of a placed database, the spares that an ECO has "
                "taken and the reach of those left, and checks them against the spare plan. Run it as: "
                "openroad -python -no_init -exit scripts/spares.py --db 6_final.odb --clusters 88 --bound 25")
parser.add_argument("--db", required=True, help="placed database")
parser.add_argument("--clusters", type=int, default=88, help="clusters in the plan")
parser.add_argument("--bound", type=float, default=25.0,
                    help="largest Manhattan distance in um from a logic cell to its nearest cluster centre")
arguments = parser.parse_args()


# openroad -python prints a traceback for SystemExit, so a failure leaves through os._exit
def fail(message):
    print("spares: FAIL %s" % message)
    sys.stdout.flush()
    os._exit(1)


def drives(iterm):
    net = iterm.getNet()
    return net is not None and (len(net.getITerms()) > 1 or len(net.getBTerms()) > 0)


if not os.path.isfile(arguments.db):
    fail("no database %s" % arguments.db)
database = odb.dbDatabase.create()
if odb.read_db(database, arguments.db) is None or database.getChip() is None:
    fail("cannot read %s" % arguments.db)
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

# ------------------------------------------------------------------
# Spares and logic cells
# ------------------------------------------------------------------

clusters = collections.defaultdict(dict)
logic = []
for inst in block.getInsts():
    name = inst.getName()
    master = inst.getMaster()
    if name.startswith("spare_"):
        match = SPARE_NAME.match(name)
        if match is None:
            fail("cannot parse the spare name %s" % name)
        if match.group(2) not in KINDS:
            fail("%s is of an unknown spare kind %s" % (name, match.group(2)))
        clusters[match.group(1)][match.group(2)] = inst
    elif not master.isBlock() and not master.getName().startswith(PHYSICAL_ONLY):
        logic.append(inst)
if not clusters:
    fail("no spare clusters in %s" % arguments.db)
if not logic:
    fail("no logic cells in %s" % arguments.db)

misses = []
if len(clusters) != arguments.clusters:
    misses.append("%d clusters, the plan has %d" % (len(clusters), arguments.clusters))

# ------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------

print("%-10s %8s %8s %s %4s %4s" % ("cluster", "x um", "y um", " ".join(KINDS), "lo", "hi"))
numbers = sorted(clusters, key=int)
centres = []
spare_cells = 0
spare_area = 0.0
taken = []
for number in numbers:
    cells = clusters[number]
    cluster = "spare_c" + number
    own_nets = {cluster + "_lo": "lo", cluster + "_hi": "hi"}
    ties = collections.Counter()
    boxes = []

    for kind in KINDS:
        if kind not in cells:
            misses.append("%s lacks its %s" % (cluster, kind))

    for kind, inst in cells.items():
        name = inst.getName()
        master = inst.getMaster()
        spare_cells += 1
        spare_area += master.getWidth() * master.getHeight() / micron / micron
        if master.getName() != KINDS[kind]:
            misses.append("%s has master %s, the plan has %s" % (name, master.getName(), KINDS[kind]))
        if inst.isPlaced():
            boxes.append(inst.getBBox())
        else:
            misses.append("%s is not placed" % name)
        if inst.getPlacementStatus() != "LOCKED":
            misses.append("%s is %s, not LOCKED" % (name, inst.getPlacementStatus()))

        # A spare whose output drives a pin is taken and counts as a logic cell. Its inputs must
        # all be connected, and a taken flop must have its clock and scan pins off the tie nets.
        if kind not in TIES and any(drives(iterm) for iterm in inst.getITerms() if iterm.isOutputSignal()):
            taken.append((name, kind))
            logic.append(inst)
            for iterm in inst.getITerms():
                pin = iterm.getMTerm().getName()
                net = iterm.getNet()
                net_name = net.getName() if net is not None else None
                if iterm.getSigType() in ("POWER", "GROUND"):
                    if net is None:
                        misses.append("%s supply pin %s is unconnected" % (name, pin))
                elif iterm.isOutputSignal():
                    continue
                elif net is None:
                    misses.append("taken spare %s input %s is unconnected" % (name, pin))
                elif net_name in own_nets and kind in FLOPS and pin in FLOP_TIES_TAKEN:
                    misses.append("taken spare flop %s keeps %s on its tie net %s" % (name, pin, net_name))
                elif net_name in own_nets:
                    ties[own_nets[net_name]] += 1
            continue

        if kind in FLOPS and inst.isDoNotTouch():
            misses.append("%s is a spare flop with dont_touch set" % name)
        if kind not in FLOPS and not inst.isDoNotTouch():
            misses.append("%s lacks dont_touch" % name)

        # Pins by role
        for iterm in inst.getITerms():
            pin = iterm.getMTerm().getName()
            net = iterm.getNet()
            net_name = net.getName() if net is not None else None
            if iterm.getSigType() in ("POWER", "GROUND"):
                if net is None:
                    misses.append("%s supply pin %s is unconnected" % (name, pin))
            elif kind in TIES:
                if net_name != cluster + "_" + TIES[kind]:
                    misses.append("%s output %s is on net %s, not on %s_%s"
                                  % (name, pin, net_name, cluster, TIES[kind]))
            elif iterm.isOutputSignal():
                if net is not None and pin == "QN":
                    misses.append("%s is in a scan chain or drives logic: QN is on net %s" % (name, net_name))
                elif net is not None:
                    misses.append("%s drives net %s from %s" % (name, net_name, pin))
            elif net_name in own_nets:
                ties[own_nets[net_name]] += 1
            elif net is None:
                misses.append("%s input %s is unconnected" % (name, pin))
            elif pin == "CLK":
                misses.append("%s is a clock-tree sink: CLK is on net %s" % (name, net_name))
            elif pin in ("SI", "SE"):
                misses.append("%s is in a scan chain: %s is on net %s" % (name, pin, net_name))
            else:
                misses.append("%s input %s reads net %s, not a tie net of its cluster" % (name, pin, net_name))

    # Centre of the bounding box of the placed cells
    if boxes:
        x = (min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2 / micron
        y = (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2 / micron
        centres.append((cluster, x, y))
        place = "%8.2f %8.2f" % (x, y)
    else:
        place = "%8s %8s" % ("-", "-")
    taken_here = {kind for name, kind in taken if name.startswith(cluster + "_")}
    marks = " ".join(("t" if kind in taken_here else "1" if kind in cells else "-").rjust(len(kind)) for kind in KINDS)
    print("%-10s %s %s %4d %4d" % (cluster, place, marks, ties["lo"], ties["hi"]))

# ------------------------------------------------------------------
# Tie nets
# ------------------------------------------------------------------

# A net named after a taken spare, which drives it, is that spare's new output
taken_names = {name for name, _ in taken}

for net in block.getNets():
    net_name = net.getName()
    if not net_name.startswith("spare_"):
        continue
    match = TIE_NET_NAME.match(net_name)
    if match is None and any(iterm.isOutputSignal() and iterm.getInst().getName() in taken_names
                             for iterm in net.getITerms()):
        continue
    if match is None:
        misses.append("net %s is not a tie net of the plan" % net_name)
        continue
    if not net.isDoNotTouch():
        misses.append("tie net %s lacks dont_touch" % net_name)
    for iterm in net.getITerms():
        owner = SPARE_NAME.match(iterm.getInst().getName())
        if owner is None or owner.group(1) != match.group(1):
            misses.append("tie net %s reaches %s/%s, not a spare of its cluster"
                          % (net_name, iterm.getInst().getName(), iterm.getMTerm().getName()))
    for bterm in net.getBTerms():
        misses.append("tie net %s reaches port %s" % (net_name, bterm.getName()))

print("spares: %d cells in %d clusters, %.2f um2" % (spare_cells, len(clusters), spare_area))

# ------------------------------------------------------------------
# Spares taken
# ------------------------------------------------------------------

for name, kind in sorted(taken):
    print("spares: taken %-22s %-6s %s" % (name, kind, KINDS[kind]))
by_kind = collections.Counter(kind for _, kind in taken)
print("spares: %d spares taken%s" % (len(taken), "".join(", %s %d" % (kind, by_kind[kind]) for kind in KINDS
                                                          if by_kind[kind])))

# ------------------------------------------------------------------
# Distance to the nearest cluster
# ------------------------------------------------------------------

unplaced = [inst.getName() for inst in logic if not inst.isPlaced()]
if unplaced:
    fail("%d logic cells are not placed, %s among them" % (len(unplaced), unplaced[0]))
if not centres:
    fail("no placed cluster to measure distances from")

boxes = [inst.getBBox() for inst in logic]
points = numpy.array([((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2) for box in boxes]) / micron
targets = numpy.array([(x, y) for _, x, y in centres])

table = numpy.abs(points[:, None, 0] - targets[None, :, 0]) + numpy.abs(points[:, None, 1] - targets[None, :, 1])
nearest = table.argmin(axis=1)
distance = table.min(axis=1)
worst = int(distance.argmax())

print("spares: largest distance %.2f um (bound %.2f um) from %s at (%.2f, %.2f) um to %s, %d logic cells"
      % (distance[worst], arguments.bound, logic[worst].getName(), points[worst][0], points[worst][1],
         centres[nearest[worst]][0], len(logic)))
if distance[worst] > arguments.bound:
    misses.append("logic cell %s lies %.2f um from the nearest cluster %s, above the bound of %.2f um"
                  % (logic[worst].getName(), distance[worst], centres[nearest[worst]][0], arguments.bound))

# A fix takes a given cell, so the distance to the nearest spare of a few kinds is reported too
for kind in ("inv1", "nand2", "ao22", "flop0"):
    cells = [clusters[number][kind] for number in numbers if kind in clusters[number]]
    spots = numpy.array([((c.getBBox().xMin() + c.getBBox().xMax()) / 2,
                          (c.getBBox().yMin() + c.getBBox().yMax()) / 2) for c in cells]) / micron
    reach = (numpy.abs(points[:, None, 0] - spots[None, :, 0]) + numpy.abs(points[:, None, 1] - spots[None, :, 1])).min(axis=1)
    far = int(reach.argmax())
    print("spares: largest distance to a spare %-5s %.2f um, from %s" % (kind, reach[far], logic[far].getName()))
    if reach[far] > arguments.bound:
        misses.append("logic cell %s lies %.2f um from the nearest spare %s, above the bound of %.2f um"
                      % (logic[far].getName(), reach[far], kind, arguments.bound))

# ------------------------------------------------------------------
# Reach of the spares left
# ------------------------------------------------------------------

# The figures above are those of the placement, taken spares included, and fail as before. An ECO
# takes spares where it needs them, so a kind whose spares left reach less far is reported, not
# failed: the plan chooses the spares taken so as to keep the bound where it can.
beyond = []
print("spares: reach of the spares left, by kind (bound %.2f um)" % arguments.bound)
print("spares: %-6s %5s %6s %9s  %s" % ("kind", "left", "taken", "reach um", "from"))
for kind in KINDS:
    cells = [clusters[number][kind] for number in numbers
             if kind in clusters[number] and clusters[number][kind].getName() not in taken_names]
    if not cells:
        print("spares: %-6s %5d %6d %9s  -" % (kind, 0, by_kind[kind], "none"))
        beyond.append("no spare %s is left" % kind)
        continue
    spots = numpy.array([((c.getBBox().xMin() + c.getBBox().xMax()) / 2,
                          (c.getBBox().yMin() + c.getBBox().yMax()) / 2) for c in cells]) / micron
    reach = (numpy.abs(points[:, None, 0] - spots[None, :, 0]) + numpy.abs(points[:, None, 1] - spots[None, :, 1])).min(axis=1)
    far = int(reach.argmax())
    print("spares: %-6s %5d %6d %9.2f  %s" % (kind, len(cells), by_kind[kind], reach[far], logic[far].getName()))
    if reach[far] > arguments.bound:
        beyond.append("the spares %s left reach %.2f um, from %s at (%.2f, %.2f) um"
                      % (kind, reach[far], logic[far].getName(), points[far][0], points[far][1]))
for line in beyond:
    print("spares: BEYOND BOUND %s, above %.2f um" % (line, arguments.bound))
if not beyond:
    print("spares: the spares left of every kind lie within %.2f um of every logic cell" % arguments.bound)

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

for miss in misses:
    print("spares: MISS %s" % miss)
if misses:
    fail("%d misses in %d clusters" % (len(misses), len(clusters)))
print("spares: PASS %d clusters of %d cells, largest distance %.2f um, %d spares taken, %d kinds left beyond the bound"
      % (len(clusters), len(KINDS), distance[worst], len(taken), len(beyond)))
sys.stdout.flush()
os._exit(0)
