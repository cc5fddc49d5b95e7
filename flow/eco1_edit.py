# ------------------------------------------------------------------
# eco1_edit.py   Netlist edit of the metal-only change on spares
# ------------------------------------------------------------------

# Run as: openroad -python -no_init -exit flow/eco1_edit.py (settings in the environment)
#   ECO_BUILD    folder of the stage, with start.odb and the mapped patch
#   ECO_PLAN     committed plan (eco/eco1_plan.json): mirrors, and the spares and nets taken
#   ECO_WRITE_PLAN=1 writes the choices into the plan instead of checking them

import json
import os
import pathlib
import re
import sys

import odb

sys.path.insert(0, str(pathlib.Path("scripts").resolve()))
from eco_map import read_netlist, register_key  # noqa: E402

build = pathlib.Path(os.environ["ECO_BUILD"])
plan_path = pathlib.Path(os.environ["ECO_PLAN"])
write_plan = os.environ.get("ECO_WRITE_PLAN") == "1"
stage = build / "metal_eco"

plan = json.loads(plan_path.read_text())
patch = json.loads((build / "map" / "patch.json").read_text())
ports = json.loads((build / "map" / "patch.ports.json").read_text())
_, mapped_cells, mapped_assigns = read_netlist(build / "map" / "patch_mapped.v")

database = odb.dbDatabase.create()
odb.read_db(database, str(build / "start.odb"))
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def fail(message):
    print(f"eco1_edit: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


nets = {plain(net.getName()): net for net in block.getNets()}
instances = {plain(inst.getName()): inst for inst in block.getInsts()}
registers = {}
for name, inst in instances.items():
    if inst.getMaster().getName().startswith("SDFH") and not name.startswith("spare_"):
        registers[register_key(name)] = inst


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def pin(inst, name):
    iterm = inst.findITerm(name)
    if iterm is None:
        fail(f"{inst.getName()} has no pin {name}")
    return iterm


def net_of(name):
    net = nets.get(plain(name))
    if net is None:
        fail(f"net {name} of the patch is not in the start database")
    return net


# ------------------------------------------------------------------
# Spares by kind, unused ones only
# ------------------------------------------------------------------

SPARE = re.compile(r"^spare_(c\d+)_([a-z0-9]+)$")
spares = {}
for name, inst in instances.items():
    match = SPARE.match(name)
    if not match or match.group(2) in ("tiehi", "tielo"):
        continue
    cluster = match.group(1)
    ties = {f"spare_{cluster}_lo", f"spare_{cluster}_hi"}
    inputs_tied = all(plain(it.getNet().getName()) in ties for it in inst.getITerms()
                      if it.getNet() is not None and it.isInputSignal())
    outputs_open = all(it.getNet() is None for it in inst.getITerms() if it.isOutputSignal())
    if inputs_tied and outputs_open:
        spares.setdefault(inst.getMaster().getName(), []).append(inst)
print("eco1_edit: unused spares " + ", ".join(f"{len(v)} {k}" for k, v in sorted(spares.items())))

# Stronger spares of the same function stand in for the kinds that ABC maps to
STAND_IN = {"INVx1_ASAP7_75t_R": ["INVx1_ASAP7_75t_R", "INVx2_ASAP7_75t_R"],
            "BUFx2_ASAP7_75t_R": ["BUFx2_ASAP7_75t_R", "BUFx3_ASAP7_75t_R"]}
taken = set()


def nearest_spare(master, point):
    best = None
    for kind in STAND_IN.get(master, [master]):
        for inst in spares.get(kind, []):
            if inst.getName() in taken:
                continue
            reach = distance(centre(inst), point)
            if best is None or reach < best[0]:
                best = (reach, inst)
    if best is None:
        fail(f"no unused spare of {master} is left")
    taken.add(best[1].getName())
    return best[1]


# Spares that the cones file names (patch.json "pinned") are taken first, and must be unused and
# of the gate's kind
pinned = patch.get("pinned", {})


def named_spare(master, name):
    for kind in STAND_IN.get(master, [master]):
        for inst in spares.get(kind, []):
            if plain(inst.getName()) == name:
                if inst.getName() in taken:
                    fail(f"spare {name} is named twice")
                taken.add(inst.getName())
                return inst
    fail(f"spare {name} is not an unused {master}")


# ------------------------------------------------------------------
# Patch netlist: gates, leaves and targets
# ------------------------------------------------------------------

alias = {left: right for left, right in mapped_assigns}


def resolve(name):
    while name in alias:
        name = alias[name]
    return name


gates = {}
driver_of = {}
for cell, name, pins in mapped_cells:
    gates[name] = {"cell": cell, "pins": pins}
    for pin_name, net in pins.items():
        if pin_name == "Y":
            driver_of[net] = name

targets = patch["targets"]
target_of_port = {port: net for port, net in ports["outputs"].items()}
d_of_key = {key: target["d"] for key, target in targets.items()}
port_of_d = {net: port for port, net in target_of_port.items()}

# ------------------------------------------------------------------
# New registers on spare flops
# ------------------------------------------------------------------

mirrors = plan["mirrors"]
flops = {}
# Flops that the cones file names are taken before the rest choose theirs
for key, target in sorted(targets.items(), key=lambda item: (item[0] not in pinned, item[0])):
    if not target["added"]:
        continue
    mirror_key = mirrors.get(key)
    if mirror_key is None or mirror_key not in registers:
        fail(f"no mirror register for {key} in the plan or the database")
    mirror = registers[mirror_key]
    if key in pinned:
        flop = named_spare("SDFHx1_ASAP7_75t_L", pinned[key])
    else:
        flop = nearest_spare("SDFHx1_ASAP7_75t_L", centre(mirror))
    flops[key] = {"spare": flop, "mirror": mirror}

# Each register's point for placing the gates
register_point = {key: centre(entry["spare"]) for key, entry in flops.items()}
for key, target in targets.items():
    if not target["added"]:
        register_point[key] = centre(registers[key])


def leaf_point(port):
    source = ports["inputs"][port]
    if source.startswith("register:"):
        return register_point[register_key(source.split(":", 1)[1])]
    net = net_of(source.split(":", 1)[1])
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return centre(iterm.getInst())
    return None


# ------------------------------------------------------------------
# Gates on spares, placed at the centre of what they join
# ------------------------------------------------------------------

position = {}
neighbours = {name: [] for name in gates}
fixed = {name: [] for name in gates}
loads_of = {}
for name, gate in gates.items():
    for pin_name, net in gate["pins"].items():
        if pin_name != "Y":
            loads_of.setdefault(resolve(net), []).append(name)
for name, gate in gates.items():
    for pin_name, net in gate["pins"].items():
        net = resolve(net)
        if pin_name == "Y":
            neighbours[name].extend(loads_of.get(net, []))
        elif net in driver_of:
            neighbours[name].append(driver_of[net])
        elif net.startswith("leaf_"):
            point = leaf_point(net)
            if point:
                fixed[name].append(point)
for port in target_of_port:
    net = resolve(port)
    key = next(k for k, d in d_of_key.items() if d == target_of_port[port])
    if net in driver_of:
        fixed[driver_of[net]].append(register_point[register_key(key)])

spare_of_gate = {}
for name in sorted(set(pinned) & set(gates)):
    spare_of_gate[name] = named_spare(gates[name]["cell"], pinned[name])
for name in gates:
    points = fixed[name] or [register_point[next(iter(register_point))]]
    position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    if name in spare_of_gate:
        position[name] = centre(spare_of_gate[name])
for sweep in range(8):
    for name in gates:
        if name in spare_of_gate:
            continue
        points = fixed[name] + [position[n] for n in neighbours[name]]
        position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

for name in sorted(gates, key=lambda n: -len(fixed[n])):
    if name not in spare_of_gate:
        spare_of_gate[name] = nearest_spare(gates[name]["cell"], position[name])

# The first choice takes each gate's nearest spare in turn, so a kind that runs out nearby sends
# later gates far away. Passes of moves then lower the summed half-perimeter of the patch's nets
# (each net: its driver's place, old or new, and its loads among the gates and the registers'
# spares): a gate moves to an unused spare of its kind where that sum falls, until no move helps.
net_pins = {}
for name, gate in gates.items():
    for pin_name, net in gate["pins"].items():
        net_pins.setdefault(resolve(net), []).append(name)
for port in target_of_port:
    net_pins.setdefault(resolve(port), [])
fixed_points = {}
for net in net_pins:
    points = []
    if net.startswith("leaf_"):
        point = leaf_point(net)
        if point:
            points.append(point)
    for port, d_name in target_of_port.items():
        if resolve(port) == net:
            key = next(k for k, d in d_of_key.items() if d == d_name)
            points.append(register_point[register_key(key)])
    fixed_points[net] = points
nets_of_gate = {name: sorted({resolve(net) for net in gate["pins"].values()}) for name, gate in gates.items()}


def half_perimeter(net):
    points = fixed_points[net] + [centre(spare_of_gate[name]) for name in net_pins[net]]
    if len(points) < 2:
        return 0.0
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def gate_cost(name):
    return sum(half_perimeter(net) for net in nets_of_gate[name])


before = sum(half_perimeter(net) for net in net_pins)
for sweep in range(10):
    moved = 0
    for name in sorted(gates):
        if name in pinned:
            continue
        current_spare = spare_of_gate[name]
        best = (gate_cost(name), current_spare)
        for kind in STAND_IN.get(gates[name]["cell"], [gates[name]["cell"]]):
            for inst in spares.get(kind, []):
                if inst.getName() in taken:
                    continue
                spare_of_gate[name] = inst
                cost = gate_cost(name)
                if cost < best[0] - 1e-6:
                    best = (cost, inst)
        spare_of_gate[name] = best[1]
        if best[1] is not current_spare:
            taken.discard(current_spare.getName())
            taken.add(best[1].getName())
            moved += 1
    if moved == 0:
        break
after = sum(half_perimeter(net) for net in net_pins)
print(f"eco1_edit: patch nets' half-perimeter {before:.1f} um from the nearest spares, {after:.1f} um after {sweep + 1} passes")
for name in pinned:
    if name not in gates and name not in targets:
        fail(f"{name} of the pinned spares is neither a gate of the mapped patch nor a register")

# ------------------------------------------------------------------
# Plan: the spares, clocks, scan enables and chain places taken
# ------------------------------------------------------------------


def chain_successor(mirror, strict=True):
    """The pin that the flop's scan output reaches first: SI of the next flop, or a buffer"""
    qn = pin(mirror, "QN").getNet()
    found = []
    for iterm in qn.getITerms():
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        name = iterm.getMTerm().getName()
        if name == "SI" or (master.startswith(("BUF", "HB")) and not plain(inst.getName()).startswith("spare_")
                            and any(it.getMTerm().getName() == "SI" for it in scan_reach(inst))):
            found.append(iterm)
    for bterm in qn.getBTerms():
        found.append(bterm)
    if len(found) != 1:
        if not strict:
            return None
        fail(f"{mirror.getName()} has {len(found)} scan successors")
    return found[0]


def scan_reach(inst, depth=6):
    out = [it for it in inst.getITerms() if it.isOutputSignal()]
    if not out or out[0].getNet() is None or depth == 0:
        return []
    reached = []
    for iterm in out[0].getNet().getITerms():
        if iterm.isInputSignal():
            master = iterm.getInst().getMaster().getName()
            if iterm.getMTerm().getName() == "SI":
                reached.append(iterm)
            elif master.startswith(("BUF", "HB")):
                reached.extend(scan_reach(iterm.getInst(), depth - 1))
    return reached


def term_name(term):
    if isinstance(term, odb.dbBTerm):
        return "port " + term.getName()
    return f"{plain(term.getInst().getName())}/{term.getMTerm().getName()}"


# Chains of the release. A new register follows a flop of its own clock leaf, so that the shift
# path between them has no skew, on the shortest chain that such a flop is on, then where it adds
# the least wire. The chains then stay within one flop of each other where the leaves allow.
chain_of = {}
chain_length = {}
current = None
for line in pathlib.Path(os.environ["ECO_CHAINS"]).read_text().splitlines():
    if line.startswith("chain"):
        current = int(line.split()[1])
        chain_length[current] = int(line.split()[3])
    elif line.strip():
        chain_of[plain(line.strip())] = current

used_predecessors = set()


def chain_place(entry):
    spare, mirror = entry["spare"], entry["mirror"]
    leaf = pin(mirror, "CLK").getNet()
    best = None
    for iterm in leaf.getITerms():
        inst = iterm.getInst()
        name = plain(inst.getName())
        if iterm.getMTerm().getName() != "CLK" or name not in chain_of or name in used_predecessors:
            continue
        qn = pin(inst, "QN").getNet()
        if qn is None or any(True for _ in qn.getBTerms()):
            continue
        successor = chain_successor(inst, strict=False)
        if successor is None or isinstance(successor, odb.dbBTerm):
            continue
        after = centre(successor.getInst())
        added = distance(centre(inst), centre(spare)) + distance(centre(spare), after) - distance(centre(inst), after)
        score = (chain_length[chain_of[name]], added)
        if best is None or score < best[0]:
            best = (score, inst, successor)
    if best is None:
        fail(f"no flop of clock leaf {leaf.getName()} can lead the new register")
    _, predecessor, successor = best
    used_predecessors.add(plain(predecessor.getName()))
    chain_length[chain_of[plain(predecessor.getName())]] += 1
    return predecessor, successor


choices = {"registers": {}, "gates": {}}
for key, entry in sorted(flops.items()):
    mirror = entry["mirror"]
    predecessor, successor = chain_place(entry)
    entry["predecessor"] = predecessor
    entry["successor"] = successor
    choices["registers"][key] = {
        "spare": plain(entry["spare"].getName()),
        "clock": plain(pin(mirror, "CLK").getNet().getName()),
        "scan_enable": plain(pin(mirror, "SE").getNet().getName()),
        "scan_after": plain(predecessor.getName()),
        "chain": chain_of[plain(predecessor.getName())],
        "scan_before": term_name(successor),
    }
for name, spare in sorted(spare_of_gate.items()):
    choices["gates"][name] = {"cell": gates[name]["cell"], "spare": plain(spare.getName())}

if write_plan:
    plan["taken"] = choices
    plan_path.write_text(json.dumps(plan, indent=2, sort_keys=True) + "\n")
    print(f"eco1_edit: plan written to {plan_path}")
elif plan.get("taken") != choices:
    for group in ("registers", "gates"):
        for key in sorted(set(choices[group]) | set(plan.get("taken", {}).get(group, {}))):
            planned = plan.get("taken", {}).get(group, {}).get(key)
            if planned != choices[group].get(key):
                print(f"eco1_edit: {key}: plan {planned}, now {choices[group].get(key)}")
    fail("the spares, clocks, scan enables or chain places differ from the plan")

# ------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------

changed = set()


def touch(net):
    if net is not None:
        changed.add(net.getName())


def free(inst):
    """A spare's inputs leave its cluster's tie nets"""
    inst.setDoNotTouch(False)
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and iterm.isInputSignal():
            touch(net)
            flag = net.isDoNotTouch()
            net.setDoNotTouch(False)
            iterm.disconnect()
            net.setDoNotTouch(flag)


def connect(iterm, net):
    """dont_touch is lifted only while a pin changes"""
    old = iterm.getNet()
    flags = [(n, n.isDoNotTouch()) for n in (old, net) if n is not None]
    for n, _ in flags:
        n.setDoNotTouch(False)
    if old is not None:
        touch(old)
        iterm.disconnect()
    iterm.connect(net)
    touch(net)
    for n, flag in flags:
        n.setDoNotTouch(flag)


created = {}


def patch_net(name):
    """The database net of a patch net: an old net, a new register's output or a new net"""
    name = resolve(name)
    if name.startswith("leaf_"):
        source = ports["inputs"][name]
        if source.startswith("register:"):
            key = register_key(source.split(":", 1)[1])
            return output_net[key]
        return net_of(source.split(":", 1)[1])
    if name in ("1'h0", "1'h1", "1'b0", "1'b1"):
        fail("a constant input in the mapped patch")
    if name not in created:
        created[name] = odb.dbNet_create(block, f"eco1_{name.strip('_')}")
        touch(created[name])
    return created[name]


# Register outputs first, so that gates can join them
output_net = {}
for key, entry in sorted(flops.items()):
    spare = entry["spare"]
    free(spare)
    # QN carries the register's complement
    qn = odb.dbNet_create(block, "eco1_" + re.sub(r"[^A-Za-z0-9_]", "_", key) + "_n")
    pin(spare, "QN").connect(qn)
    touch(qn)
    output_net[key] = qn

for name, gate in sorted(gates.items()):
    spare = spare_of_gate[name]
    free(spare)
    for pin_name, net in gate["pins"].items():
        connect(pin(spare, pin_name), patch_net(net))

for port, d_name in target_of_port.items():
    key = next(k for k, d in d_of_key.items() if d == d_name)
    d_net = patch_net(port)
    if targets[key]["added"]:
        spare = flops[register_key(key)]["spare"]
        connect(pin(spare, "D"), d_net)
    else:
        connect(pin(registers[register_key(key)], "D"), d_net)

# Clock, scan enable and the chain: predecessor -> new register -> the predecessor's old successor
for key, entry in sorted(flops.items()):
    spare, mirror, successor = entry["spare"], entry["mirror"], entry["successor"]
    connect(pin(spare, "CLK"), pin(mirror, "CLK").getNet())
    connect(pin(spare, "SE"), pin(mirror, "SE").getNet())
    connect(pin(spare, "SI"), pin(entry["predecessor"], "QN").getNet())
    if isinstance(successor, odb.dbBTerm):
        fail(f"{key}: the mirror ends its chain")
    connect(successor, output_net[key])

for name in sorted(changed):
    net = block.findNet(name)
    if net is not None and net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())

lengths = ", ".join(f"{index}: {length}" for index, length in sorted(chain_length.items()))
print(f"eco1_edit: chain lengths after the change {lengths}")
print(f"eco1_edit: {len(flops)} spare flops, {len(spare_of_gate)} spare gates, "
      f"{len(created) + len(output_net)} new nets, {len(changed)} nets to route")
(build / "metal_eco_nets.txt").write_text("\n".join(sorted(changed)) + "\n")
(build / "metal_eco_taken.json").write_text(json.dumps(choices, indent=2, sort_keys=True) + "\n")
odb.write_db(database, str(build / "metal_eco_patched.odb"))
