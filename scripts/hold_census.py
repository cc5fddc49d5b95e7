#!/usr/bin/env python3
# ------------------------------------------------------------------
# hold_census.py   Hold buffer chains of a netlist, by path class
# ------------------------------------------------------------------

import argparse
import collections
import csv
import glob
import math
import os
import re
import statistics
import sys

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
DEFAULT_LEFS = [os.path.join(platform, name) for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
)]

parser = argparse.ArgumentParser(
    prog="hold_census.py",
    description="Follows every chain of hold buffers (instances named holdN) in a gate netlist "
                "back to its driver and forward to its sinks, sorts the chains by path class, "
                "and measures the scan hops between flops with the placement of a DEF. "
                "Run it as: python3 scripts/hold_census.py --netlist 6_final.v --def 6_final.def "
                "--out DIRECTORY")
parser.add_argument("--netlist", required=True, help="flat gate netlist")
parser.add_argument("--def", dest="def_path", help="placed DEF of the same netlist, for distances")
parser.add_argument("--lef", action="append", help="LEF with the cells of the netlist (repeatable); "
                    "the ASAP7 libraries and both fakeram macros by default")
parser.add_argument("--out", required=True, help="folder for chains.csv, scan_hops.csv and summary.txt")
arguments = parser.parse_args()

summary_lines = []


def say(text=""):
    print(text)
    summary_lines.append(text)


def fail(message):
    print("hold_census: FAIL %s" % message)
    sys.exit(1)


# ------------------------------------------------------------------
# Cell pins from LEF
# ------------------------------------------------------------------

directions = {}
sizes = {}
bus_widths = collections.defaultdict(dict)
lefs = arguments.lef or DEFAULT_LEFS
for path in lefs:
    if not os.path.isfile(path):
        fail("no LEF at %s" % path)
    macro = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif macro and words[0] == "SIZE" and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
                match = re.match(r"^(.*)\[(\d+)\]$", pin)
                if match:
                    base, bit = match.group(1), int(match.group(2))
                    bus_widths[macro][base] = max(bus_widths[macro].get(base, 0), bit + 1)
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
                pin = None
if not directions:
    fail("no cells in %s" % ", ".join(lefs))

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[().,;{}\[\]:]|\S")


def plain(name):
    return name[1:] if name.startswith("\\") else name


try:
    text = open(arguments.netlist).read()
except OSError as error:
    fail("cannot read %s (%s)" % (arguments.netlist, error.strerror))
text = re.sub(r"//[^\n]*", "", text)
text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

# Statements end at ';', and escaped names end at white space, so a split on ';' outside an
# escaped name is safe
statements = []
tokens = []
for token in TOKEN.findall(text):
    tokens.append(token)
    if token == ";" or token == "endmodule":
        statements.append(tokens)
        tokens = []
if any(token.strip() for token in tokens):
    fail("%s ends inside a statement: %s" % (arguments.netlist, " ".join(tokens[:8])))

cells = {}
ports = {}
connections = {}
modules = 0
ended = False


def expand_range(words):
    if len(words) >= 5 and words[0] == "[" and words[2] == ":" and words[4] == "]":
        high, low = int(words[1]), int(words[3])
        step = 1 if high >= low else -1
        return list(range(high, low - step, -step)), words[5:]
    return None, words


for statement in statements:
    head = statement[0]
    if head == "module":
        modules += 1
        if modules > 1:
            fail("%s holds more than one module; it must be flat" % arguments.netlist)
        continue
    if head == "endmodule":
        ended = True
        continue
    if head in ("input", "output", "inout"):
        bits, rest = expand_range(statement[1:])
        for token in rest:
            if token in (",", ";"):
                continue
            name = plain(token)
            for bit in bits if bits is not None else [None]:
                ports[name if bit is None else "%s[%d]" % (name, bit)] = head
        continue
    if head == "wire":
        continue
    master = head
    if master not in directions:
        fail("%s: unparsed statement, %s is no cell of the LEFs: %s" % (arguments.netlist, master, " ".join(statement[:6])))
    if len(statement) < 4 or statement[2] != "(" or statement[-2] != ")":
        fail("%s: unparsed statement: %s" % (arguments.netlist, " ".join(statement[:12])))
    instance = plain(statement[1])
    cells[instance] = master
    pins = {}
    body = statement[3:-2]
    position = 0
    while position < len(body):
        if body[position] == ",":
            position += 1
            continue
        if body[position] != "." or position + 2 >= len(body) or body[position + 2] != "(":
            fail("%s: unparsed connection in %s: %s" % (arguments.netlist, instance, " ".join(body[position:position + 6])))
        pin = body[position + 1]
        depth = 0
        end = position + 2
        while True:
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
            if end >= len(body):
                fail("%s: unbalanced connection in %s" % (arguments.netlist, instance))
        expression = body[position + 3:end]
        position = end + 1
        nets = [plain(token) for token in expression if token not in ("{", "}", ",")]
        if any(re.match(r"^\d+'", net) for net in nets):
            nets = [None if re.match(r"^\d+'", net) else net for net in nets]
        if len(nets) == 1 and pin in directions[master]:
            pins[pin] = nets[0]
        elif pin in bus_widths[master] and len(nets) == bus_widths[master][pin]:
            for index, net in enumerate(nets):
                pins["%s[%d]" % (pin, len(nets) - 1 - index)] = net
        elif nets:
            fail("%s: pin %s of %s (%s) does not match its LEF" % (arguments.netlist, pin, instance, master))
    connections[instance] = pins

if modules != 1 or not ended:
    fail("%s holds no complete module" % arguments.netlist)
if not cells:
    fail("%s holds no cell instances" % arguments.netlist)

# Drivers and loads of every net
driver = {}
loads = collections.defaultdict(list)
for port, direction in ports.items():
    if direction == "input":
        driver[port] = ("port", port)
    else:
        loads[port].append(("port", port))
for instance, pins in connections.items():
    master = cells[instance]
    for pin, net in pins.items():
        if net is None:
            continue
        direction = directions[master].get(pin)
        if direction == "OUTPUT":
            if net in driver:
                fail("net %s has two drivers, %s and %s" % (net, driver[net], (instance, pin)))
            driver[net] = (instance, pin)
        elif direction == "INPUT":
            loads[net].append((instance, pin))

# ------------------------------------------------------------------
# Cell kinds
# ------------------------------------------------------------------

HOLD = re.compile(r"(^|/)hold\d+$")


def is_hold(instance):
    return instance != "port" and HOLD.search(instance) is not None


def kind_of(instance):
    if instance == "port":
        return "port"
    master = cells[instance]
    if master.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
        return "flop"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith("fakeram"):
        return "sram"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith("INV"):
        return "inverter"
    if master.startswith("TIE"):
        return "tie"
    return "logic"


def output_net(instance):
    for pin, net in connections[instance].items():
        if directions[cells[instance]].get(pin) == "OUTPUT":
            return net
    return None


def input_net(instance):
    for pin, net in connections[instance].items():
        if directions[cells[instance]].get(pin) == "INPUT":
            return net
    return None


def trace_back(net):
    steps = 0
    while True:
        if net not in driver:
            return ("undriven", net, steps)
        instance, pin = driver[net]
        if instance != "port" and kind_of(instance) in ("buffer", "inverter"):
            net = input_net(instance)
            steps += 1
            continue
        return (instance, pin, steps)


def trace_forward(net, seen=None):
    if seen is None:
        seen = set()
    result = []
    for instance, pin in loads.get(net, []):
        if instance != "port" and kind_of(instance) in ("buffer", "inverter"):
            if instance in seen:
                continue
            seen.add(instance)
            result.extend(trace_forward(output_net(instance), seen))
        else:
            result.append((instance, pin))
    return result


def sink_class(instance, pin):
    if instance == "port":
        return "output port"
    kind = kind_of(instance)
    if kind == "flop":
        return {"SI": "flop SI", "D": "flop D", "SE": "flop SE"}.get(pin, "flop " + pin)
    if kind == "gate":
        return "clock gate " + pin
    if kind == "sram":
        return "SRAM input"
    return "logic"


CONE_LIMIT = 5000
cone_cache = {}


def cone_endpoints(instance):
    if instance in cone_cache:
        return cone_cache[instance]
    found = set()
    seen = {instance}
    pending = [instance]
    while pending and len(seen) < CONE_LIMIT:
        cell = pending.pop()
        for pin, net in connections[cell].items():
            if directions[cells[cell]].get(pin) != "OUTPUT":
                continue
            for load, load_pin in loads.get(net, []):
                kind = sink_class(load, load_pin)
                if kind != "logic":
                    found.add(kind)
                elif load not in seen:
                    seen.add(load)
                    pending.append(load)
    if pending:
        found.add("cone over %d cells" % CONE_LIMIT)
    cone_cache[instance] = found
    return found


clock_cache = {}


def clock_source(net):
    start = net
    while net is not None and net not in clock_cache:
        source = driver.get(net)
        if source is None:
            break
        instance, pin = source
        if instance == "port":
            clock_cache[start] = "port " + pin
            return clock_cache[start]
        if kind_of(instance) == "gate":
            clock_cache[start] = instance
            return instance
        if kind_of(instance) not in ("buffer", "inverter"):
            break
        net = input_net(instance)
    if net in clock_cache:
        clock_cache[start] = clock_cache[net]
        return clock_cache[start]
    clock_cache[start] = "unknown"
    return "unknown"


# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

holds = [instance for instance in cells if is_hold(instance)]
if not holds:
    fail("%s holds no hold buffers (no instance named holdN)" % arguments.netlist)
hold_masters = collections.Counter(cells[instance] for instance in holds)

roots = []
for instance in holds:
    source = driver.get(input_net(instance))
    if source is None or not is_hold(source[0]):
        roots.append(instance)

chains = []
for root in roots:
    members = []
    pending = [root]
    sinks = []
    while pending:
        buffer = pending.pop()
        members.append(buffer)
        for instance, pin in loads.get(output_net(buffer), []):
            if is_hold(instance):
                pending.append(instance)
            elif instance != "port" and kind_of(instance) in ("buffer", "inverter"):
                sinks.extend(trace_forward(output_net(instance)))
            else:
                sinks.append((instance, pin))
    source_instance, source_pin, source_steps = trace_back(input_net(root))
    direct = driver.get(input_net(root), ("undriven", ""))
    chains.append({
        "root": root,
        "members": members,
        "sinks": sinks,
        "driver": (source_instance, source_pin),
        "driver_steps": source_steps,
        "direct_driver": direct,
    })
if sum(len(chain["members"]) for chain in chains) != len(holds):
    fail("%d hold buffers are in no chain (a loop of hold buffers)" % (len(holds) - sum(len(chain["members"]) for chain in chains)))


def port_group(name):
    return re.sub(r"\[\d+\]$", "", name)


def endpoints_of(chain):
    direct = set()
    through_logic = set()
    for instance, pin in chain["sinks"]:
        kind = sink_class(instance, pin)
        if kind == "logic":
            through_logic |= cone_endpoints(instance)
        else:
            direct.add(kind)
    return direct, through_logic


def classify(chain):
    source_instance, source_pin = chain["driver"]
    direct, through_logic = endpoints_of(chain)
    kinds = direct | through_logic
    route = "direct" if not through_logic else ("through logic" if not direct else "direct and through logic")
    if not kinds:
        return "other (no endpoint)"
    if source_instance == "port":
        return "input port %s to %s" % (port_group(source_pin), " + ".join(sorted(kinds)))
    if "output port" in kinds:
        return "flop to output port" if kinds == {"output port"} else "mixed, with output port"
    if kinds == {"flop SI"} and not through_logic:
        return "scan path" if kind_of(source_instance) == "flop" else "scan path from %s" % kind_of(source_instance)
    if kinds == {"flop D"}:
        return "functional to flop D, %s" % route
    if kinds == {"SRAM input"}:
        return "SRAM input, %s" % route
    if kinds <= {"clock gate ENA"}:
        return "clock-gate enable, %s" % route
    if "flop SI" in direct:
        return "scan and functional on one net: " + " + ".join(sorted(kinds))
    return "mixed functional: " + " + ".join(sorted(kinds))


for chain in chains:
    chain["class"] = classify(chain)

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

centres = {}
if arguments.def_path:
    units = None
    inside = False
    pending = ""
    placed = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    try:
        definition = open(arguments.def_path)
    except OSError as error:
        fail("cannot read %s (%s)" % (arguments.def_path, error.strerror))
    with definition:
        for line in definition:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                pending += " " + line.strip()
                if not pending.rstrip().endswith(";"):
                    continue
                entry = pending.strip()
                pending = ""
                match = placed.match(entry)
                if not match:
                    continue
                name = match.group(1).replace("\\", "")
                width, height = sizes.get(match.group(2), (0.0, 0.0))
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                centres[name] = (int(match.group(3)) / units + width / 2, int(match.group(4)) / units + height / 2)
    if units is None or not centres:
        fail("%s holds no placed components" % arguments.def_path)


def centre(instance):
    return centres.get(instance.replace("\\", ""))


def distance(first, second):
    a, b = centre(first), centre(second)
    if a is None or b is None:
        return None
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def clock_net(instance):
    return connections[instance].get("CLK")


RELATIONS = [
    "same leaf net",
    "other leaf, both ungated",
    "other leaf, same clock gate",
    "other leaf, copies of one clock gate",
    "other leaf, two clock gates",
    "ungated to gated",
    "gated to ungated",
]


def clock_relation(launch_flop, capture_flop):
    launch, capture = clock_net(launch_flop), clock_net(capture_flop)
    launch_root, capture_root = clock_source(launch), clock_source(capture)
    launch_gated = not launch_root.startswith("port ")
    capture_gated = not capture_root.startswith("port ")
    if launch == capture:
        return RELATIONS[0]
    if launch_gated != capture_gated:
        return RELATIONS[5] if capture_gated else RELATIONS[6]
    if launch_root == capture_root:
        return RELATIONS[2] if launch_gated else RELATIONS[1]
    if re.sub(r"_split\d+$", "", launch_root) == re.sub(r"_split\d+$", "", capture_root):
        return RELATIONS[3]
    return RELATIONS[4]


# ------------------------------------------------------------------
# Scan hops
# ------------------------------------------------------------------

# Every flop SI traced back to the flop that shifts into it, with the hold buffers on the way
hops = []
for instance, master in cells.items():
    if kind_of(instance) != "flop" or "SI" not in connections[instance]:
        continue
    net = connections[instance]["SI"]
    buffers = 0
    steps = 0
    while net in driver and driver[net][0] != "port" and kind_of(driver[net][0]) in ("buffer", "inverter"):
        source = driver[net][0]
        if is_hold(source):
            buffers += 1
        steps += 1
        net = input_net(source)
    source = driver.get(net)
    if source is None or source[0] == "port" or kind_of(source[0]) != "flop":
        continue
    launch, capture = clock_net(source[0]), clock_net(instance)
    launch_root, capture_root = clock_source(launch), clock_source(capture)
    hops.append({
        "relation": clock_relation(source[0], instance),
        "driver_root": launch_root,
        "receiver_root": capture_root,
        "driver": source[0],
        "receiver": instance,
        "hold_buffers": buffers,
        "other_buffers": steps - buffers,
        "distance": distance(source[0], instance),
        "driver_clock": launch,
        "receiver_clock": capture,
    })

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

os.makedirs(arguments.out, exist_ok=True)
with open(os.path.join(arguments.out, "chains.csv"), "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["root", "buffers", "class", "driver", "driver_pin", "driver_cell", "buffers_before",
                     "sinks", "sink_pins", "endpoints_through_logic", "first_sink", "distance_um", "driver_clock",
                     "sink_clock", "clock_relation"])
    for chain in chains:
        source_instance, source_pin = chain["driver"]
        sink_pins = collections.Counter(sink_class(*sink) for sink in chain["sinks"])
        first = chain["sinks"][0] if chain["sinks"] else ("", "")
        row_distance = launch = capture = relation = ""
        if chain["class"] == "scan path":
            row_distance = distance(source_instance, first[0])
            row_distance = "" if row_distance is None else "%.2f" % row_distance
            launch, capture = clock_net(source_instance), clock_net(first[0])
            relation = clock_relation(source_instance, first[0])
        writer.writerow([chain["root"], len(chain["members"]), chain["class"], source_instance, source_pin,
                         cells.get(source_instance, "port"), chain["driver_steps"], len(chain["sinks"]),
                         ";".join("%s:%d" % item for item in sorted(sink_pins.items())),
                         ";".join(sorted(endpoints_of(chain)[1])),
                         "%s/%s" % first, row_distance, launch, capture, relation])

with open(os.path.join(arguments.out, "scan_hops.csv"), "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["driver", "receiver", "hold_buffers", "other_buffers", "distance_um", "driver_clock",
                     "receiver_clock", "driver_clock_source", "receiver_clock_source", "relation"])
    for hop in hops:
        writer.writerow([hop["driver"], hop["receiver"], hop["hold_buffers"], hop["other_buffers"],
                         "" if hop["distance"] is None else "%.2f" % hop["distance"],
                         hop["driver_clock"], hop["receiver_clock"], hop["driver_root"], hop["receiver_root"],
                         hop["relation"]])

flops = sum(1 for instance in cells if kind_of(instance) == "flop")
say("hold_census: %s" % arguments.netlist)
say("cells %d, flops %d, hold buffers %d (%s), chains %d, flops per hold buffer %.2f"
    % (len(cells), flops, len(holds), ", ".join("%s %d" % item for item in hold_masters.most_common()),
       len(chains), flops / len(holds)))
lengths = collections.Counter(len(chain["members"]) for chain in chains)
say("chain length (buffers): " + ", ".join("%d: %d" % item for item in sorted(lengths.items())))
say()
say("| class | chains | buffers | sinks |")
say("|---|---|---|---|")
by_class = collections.defaultdict(list)
for chain in chains:
    by_class[chain["class"]].append(chain)
for name, members in sorted(by_class.items(), key=lambda item: -sum(len(c["members"]) for c in item[1])):
    say("| %s | %d | %d | %d |" % (name, len(members), sum(len(c["members"]) for c in members),
                                   sum(len(c["sinks"]) for c in members)))
say()


def spread(values):
    values = sorted(value for value in values if value is not None)
    if not values:
        return "no placement"
    return "median %.1f, p90 %.1f, max %.1f um" % (statistics.median(values), values[int(0.9 * (len(values) - 1))], values[-1])


def leaf_kind(net):
    if net is None:
        return "none"
    return "clknet_leaf" if net.startswith("clknet_leaf") else ("clknet" if net.startswith("clknet") else "gated or other")


if hops:
    say("scan hops (flop to flop SI): %d, with a hold buffer %d (%.1f%%)"
        % (len(hops), sum(1 for hop in hops if hop["hold_buffers"]), 100.0 * sum(1 for hop in hops if hop["hold_buffers"]) / len(hops)))
    say()
    say("| hops | count | with hold buffers | hold buffers | distance |")
    say("|---|---|---|---|---|")
    groups = [(relation, lambda hop, relation=relation: hop["relation"] == relation) for relation in RELATIONS]
    groups += [("all", lambda hop: True)]
    for label, test in groups:
        chosen = [hop for hop in hops if test(hop)]
        buffered = [hop for hop in chosen if hop["hold_buffers"]]
        say("| %s | %d | %d (%.1f%%) | %d | %s |" % (
            label, len(chosen), len(buffered), 100.0 * len(buffered) / max(1, len(chosen)),
            sum(hop["hold_buffers"] for hop in chosen), spread(hop["distance"] for hop in chosen)))
    say()
    say("| hops | distance of buffered hops | distance of unbuffered hops |")
    say("|---|---|---|")
    for label, test in groups:
        chosen = [hop for hop in hops if test(hop)]
        say("| %s | %s | %s |" % (label, spread(hop["distance"] for hop in chosen if hop["hold_buffers"]),
                                  spread(hop["distance"] for hop in chosen if not hop["hold_buffers"])))
    say()
    say("share of hops with a hold buffer, by distance between the flops:")
    edges = [0, 2, 5, 10, 20, 40, 80, 1e9]
    for low, high in zip(edges, edges[1:]):
        for label, test in groups[:-1]:
            chosen = [hop for hop in hops if test(hop) and hop["distance"] is not None and low <= hop["distance"] < high]
            if chosen:
                buffered = sum(1 for hop in chosen if hop["hold_buffers"])
                say("    %5g-%-5g um  %-20s %6d hops  %5.1f%% buffered  %.2f buffers a hop"
                    % (low, high if high < 1e9 else math.inf, label, len(chosen), 100.0 * buffered / len(chosen),
                       sum(hop["hold_buffers"] for hop in chosen) / len(chosen)))
    kinds = collections.Counter((leaf_kind(hop["driver_clock"]), leaf_kind(hop["receiver_clock"])) for hop in hops)
    say("clock nets of the hop ends (driver, receiver): " + ", ".join("%s/%s %d" % (a, b, n) for (a, b), n in kinds.most_common()))

scan_chains = by_class.get("scan path", [])
if scan_chains:
    say()
    say("scan-path chains by the clock nets of driving and receiving flop, with their distance:")
    relation_count = collections.Counter(clock_relation(chain["driver"][0], chain["sinks"][0][0]) for chain in scan_chains)
    for relation, count in relation_count.most_common():
        chosen = [chain for chain in scan_chains if clock_relation(chain["driver"][0], chain["sinks"][0][0]) == relation]
        say("    %-40s %5d chains  %5d buffers  %s" % (relation, count, sum(len(c["members"]) for c in chosen),
                                                       spread(distance(c["driver"][0], c["sinks"][0][0]) for c in chosen)))

with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
    handle.write("\n".join(summary_lines) + "\n")
