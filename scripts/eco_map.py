#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_map.py   Functional patch between two gate netlists
# ------------------------------------------------------------------

"""Find the registers that a resynthesis added or changed, and the logic
that their next state needs beyond the nets of the old netlist.

Both netlists are simulated bit-parallel with the same random values on
matching registers, ports and macro outputs. A net of the new netlist whose
signature equals an old net's (or its complement) is taken from the old
netlist; the rest of each changed register's cone is the patch. Signatures
are drawn with strongly biased words too, so that wide AND and OR terms are
exercised, and a net that stays nearly constant is never matched.
"""

import argparse
import gzip
import hashlib
import json
import pathlib
import re
import sys
from collections import defaultdict

import numpy as np

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
REGISTER = re.compile(r"^(DFF|SDF)")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")


# ------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------

def child_groups(text, start, end):
    """Direct child groups of a Liberty group body, as (header, body start, body end)"""
    groups = []
    depth = 0
    header_start = start
    for brace in re.finditer(r"[{};]", text[start:end]):
        position = start + brace.start()
        if brace.group() == "{":
            if depth == 0:
                header = text[header_start:position].strip()
                body_start = position + 1
            depth += 1
        elif brace.group() == "}":
            depth -= 1
            if depth == 0:
                groups.append((header, body_start, position))
                header_start = position + 1
        elif depth == 0:
            header_start = position + 1
    return groups


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        library = child_groups(text, 0, len(text))[0]
        for header, start, end in child_groups(text, library[1], library[2]):
            cell = re.match(r"cell\s*\(\s*\"?([A-Za-z0-9_]+)", header)
            if not cell:
                continue
            outputs = {}
            inputs = []
            for pin_header, pin_start, pin_end in child_groups(text, start, end):
                pin = re.match(r"pin\s*\(\s*\"?([A-Za-z0-9_]+)", pin_header)
                if not pin:
                    continue
                own = text[pin_start:pin_end]
                for _, inner_start, inner_end in child_groups(text, pin_start, pin_end):
                    own = own.replace(text[inner_start:inner_end], "")
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", own)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own)
                    outputs[pin.group(1)] = function.group(1) if function else None
            buses = {}
            for bus_header, bus_start, bus_end in child_groups(text, start, end):
                bus = re.match(r"bus\s*\(\s*\"?([A-Za-z0-9_]+)", bus_header)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", text[bus_start:bus_end])
                if bus and direction and direction.group(1) == "output":
                    buses[bus.group(1)] = True
            cells[cell.group(1)] = {"outputs": outputs, "inputs": inputs, "buses": buses}
    return cells


def python_expression(function):
    expression = function.replace("!", "~").replace("*", " & ").replace("+", " | ").strip()
    return expression


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

IDENTIFIER = r"(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)"


def clean(name):
    return re.sub(r"\s+", "", name).replace("\\", "")


def register_key(name):
    return SUFFIX.sub("", clean(name)).replace("/", ".")


def split_bits(text, widths):
    """Bits of a connection, most significant first"""
    text = text.strip()
    if text.startswith("{"):
        bits = []
        for part in re.findall(r"\\\S+\s*(?:\[\d+\])?|[^,{}\s]+(?:\s*\[\d+\])?", text[1:-1]):
            bits.extend(split_bits(part, widths))
        return bits
    name = clean(text)
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    module = text[text.index("module "):]
    ports = {}
    widths = {}
    for kind, body in re.findall(r"^\s*(input|output|wire)\s+(.*?);", module, re.M):
        width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", body.strip())
        if width:
            high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
            for name in names.split(","):
                widths[clean(name)] = (high, low)
                if kind != "wire":
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{clean(name)}[{bit}]"] = kind
        elif kind != "wire":
            for name in body.split(","):
                ports[clean(name)] = kind
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+" + IDENTIFIER + r"\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(module):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)\s*(?:,|$)", body.strip(), re.S):
            if not net:
                continue
            bits = split_bits(net, widths)
            if len(bits) == 1 and not net.strip().startswith("{") and clean(net) not in widths:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        instances.append((cell, clean(name), pins))
    assigns = [(clean(left), clean(right)) for left, right in
               re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", module, re.M)]
    return ports, instances, assigns


# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

BIASES = [0.5, 0.5, 0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97, 0.01, 0.99]


def source_value(key, words, seed):
    digest = hashlib.sha256(f"{seed}:{key}".encode()).digest()
    generator = np.random.default_rng(int.from_bytes(digest[:8], "little"))
    value = np.zeros(words, dtype=np.uint64)
    for word in range(words):
        if word < words // 2:
            bias = BIASES[word % len(BIASES)]
        else:
            bias = generator.choice([0.02, 0.98, 0.5])
        bits = generator.random(64) < bias
        value[word] = np.packbits(bits[::-1]).view(">u8")[0]
    return value


class Design:
    def __init__(self, path, cells, words, seed, hold):
        self.ports, self.instances, assigns = read_netlist(path)
        self.words = words
        self.seed = seed
        self.value = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        self.alias = {}
        for left, right in assigns:
            self.alias[left] = right
        ones = np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF))
        zeros = np.zeros(words, dtype=np.uint64)
        self.value["1'h0"] = zeros
        self.value["1'h1"] = ones
        self.value["1'b0"] = zeros
        self.value["1'b1"] = ones
        for port, kind in self.ports.items():
            if kind == "input":
                held = hold.get(port)
                self.value[port] = (ones if held else zeros) if held is not None else source_value("port:" + port, words, seed)
        combinational = []
        for cell, name, pins in self.instances:
            library = cells.get(cell)
            if library is None:
                raise SystemExit(f"cell {cell} of {name} has no Liberty view")
            outputs = library["outputs"]
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if SEQUENTIAL.match(cell):
                key = register_key(name)
                if REGISTER.match(cell):
                    self.registers[key] = (cell, name, pins)
                    state = source_value("reg:" + key, words, seed)
                    for pin, net in pins.items():
                        if pin == "QN":
                            self.value[net] = ~state
                        elif pin == "Q":
                            self.value[net] = state
                else:
                    for pin, net in pins.items():
                        if pin in outputs or pin.split("[")[0] in library.get("buses", {}):
                            self.value[net] = source_value(f"out:{key}.{pin}", words, seed)
                            self.driver[net] = (name, pin)
            else:
                combinational.append((cell, name, pins))
        self.evaluate(combinational, cells)

    def net(self, name):
        while name in self.alias and name not in self.value:
            name = self.alias[name]
        return name

    def evaluate(self, combinational, cells):
        waiting = {}
        ready = []
        users = defaultdict(list)
        driven = set()
        for cell, name, pins in combinational:
            driven.update(pins[pin] for pin in cells[cell]["outputs"] if pin in pins)
        for cell, name, pins in combinational:
            for pin in cells[cell]["inputs"]:
                net = self.net(pins[pin]) if pin in pins else None
                if net and net not in self.value and net not in driven:
                    self.value[net] = source_value("net:" + net, self.words, self.seed)
        for index, (cell, name, pins) in enumerate(combinational):
            inputs = [self.net(pins[pin]) for pin in cells[cell]["inputs"] if pin in pins]
            missing = {net for net in inputs if net not in self.value}
            waiting[index] = missing
            for net in missing:
                users[net].append(index)
            if not missing:
                ready.append(index)
        compiled = {}
        done = 0
        while ready:
            index = ready.pop()
            cell, name, pins = combinational[index]
            library = cells[cell]
            scope = {pin: self.value[self.net(pins[pin])] for pin in library["inputs"] if pin in pins}
            for pin, function in library["outputs"].items():
                if pin not in pins:
                    continue
                if function is None:
                    raise SystemExit(f"output {cell}/{pin} has no function")
                code = compiled.get((cell, pin))
                if code is None:
                    code = compiled[(cell, pin)] = compile(python_expression(function), cell, "eval")
                if function.strip() in ("0", "1"):
                    result = np.full(self.words, np.uint64(0xFFFFFFFFFFFFFFFF if function.strip() == "1" else 0))
                else:
                    result = eval(code, {}, scope)
                net = pins[pin]
                self.value[net] = result
                for user in users.pop(net, []):
                    waiting[user].discard(net)
                    if not waiting[user]:
                        ready.append(user)
            done += 1
        if done != len(combinational):
            stuck = [combinational[i][1] for i, missing in waiting.items() if missing][:5]
            raise SystemExit(f"{len(combinational) - done} gates not evaluated (a loop or an undriven net), e.g. {stuck}")

    def signature(self, net):
        return self.value[self.net(net)].tobytes()


def balanced(value, least):
    ones = sum(bin(int(word)).count("1") for word in value)
    return least <= ones <= len(value) * 64 - least


# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--words", type=int, default=96)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--least", type=int, default=24)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"])
    parser.add_argument("--cones", help="Python file of hand-written cones over nets found by function")
    parser.add_argument("--taps", help="slack (ps) and driver place of each old net (scripts/eco_taps.tcl); "
                        "with it, a leaf is taken from the old net of its function that has the most room")
    parser.add_argument("--plan", help="plan with the mirror register of each added register, for the "
                        "place that the taps are judged from")
    parser.add_argument("--tap-slack", type=float, default=100.0,
                        help="slack in ps above which the nearest of the equal nets is taken")
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    hold = {item.split("=")[0]: int(item.split("=")[1]) for item in arguments.hold}

    cells = read_liberty(arguments.liberty)
    old = Design(arguments.old, cells, arguments.words, arguments.seed, hold)
    new = Design(arguments.new, cells, arguments.words, arguments.seed, hold)
    print(f"old: {len(old.instances)} cells, {len(old.registers)} registers")
    print(f"new: {len(new.instances)} cells, {len(new.registers)} registers")

    # Old nets by signature, with polarity. Without --taps the first net of a signature is taken;
    # with it, the choice of TapChooser.
    known = {}
    equals = defaultdict(list)
    for net, value in old.value.items():
        if net.startswith("1'") or not balanced(value, arguments.least):
            continue
        known.setdefault(value.tobytes(), (net, False))
        known.setdefault((~value).tobytes(), (net, True))
        equals[value.tobytes()].append((net, False))
        equals[(~value).tobytes()].append((net, True))
    chooser = TapChooser(arguments, old, known, equals)

    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))
    changed = []
    for key in sorted(set(new.registers) & set(old.registers)):
        new_d = new.registers[key][2].get("D")
        old_d = old.registers[key][2].get("D")
        if new.signature(new_d) != old.signature(old_d):
            changed.append(key)
    print(f"registers added: {len(added)}, changed: {len(changed)}, removed: {len(removed)}")
    for key in added:
        print(f"  added    {key}")
    for key in changed:
        print(f"  changed  {key}")
    for key in removed:
        if not key.startswith("spare_"):
            print(f"  removed  {key}")

    # Outputs must agree except through the targets
    gate_of = {}
    for cell, name, pins in new.instances:
        gate_of[name] = (cell, pins)
    new_register_nets = {}
    for key in added:
        cell, name, pins = new.registers[key]
        new_register_nets[new.net(pins["QN"])] = key

    leaves = {}
    patch = {}
    current = {"key": None}

    def visit(net):
        net = new.net(net)
        if net in leaves or net in patch:
            return
        if net in new_register_nets:
            leaves[net] = {"register": new_register_nets[net]}
            return
        value = new.value[net]
        if net.startswith("1'"):
            leaves[net] = {"constant": int(net[-1])}
            return
        match = chooser.choose(value.tobytes(), current["key"])
        if match and balanced(value, arguments.least):
            leaves[net] = {"old": match[0], "inverted": match[1]}
            return
        if net not in new.driver:
            raise SystemExit(f"net {net} of the new netlist has no driver and no match")
        name, pin = new.driver[net]
        cell, pins = gate_of[name]
        if SEQUENTIAL.match(cell):
            raise SystemExit(f"cone reaches {cell} {name}, which the old netlist lacks")
        patch[net] = {"cell": cell, "instance": name, "output": pin,
                      "inputs": {p: new.net(n) for p, n in pins.items() if p in cells[cell]["inputs"]}}
        for input_net in patch[net]["inputs"].values():
            visit(input_net)

    cones = load_cones(arguments.cones) if arguments.cones else None
    targets = {}
    tails = {}
    for key in added + changed:
        cell, name, pins = new.registers[key]
        d_net = new.net(pins["D"])
        current["key"] = key
        if cones and key in cones.CONES:
            leaves.update(written_cone(key, cones, new.signature(d_net), old, chooser, arguments, cells, tails))
        else:
            visit(d_net)
        targets[key] = {"d": d_net, "added": key in added, "clock": new.net(pins["CLK"]),
                        "new_cell": cell, "new_instance": name,
                        "old_instance": old.registers[key][1] if key in old.registers else None}

    for key in targets:
        if cones and key in cones.CONES:
            targets[key]["expression"] = " ".join(cones.CONES[key].split())
    functions = {}
    for entry in patch.values():
        functions[entry["cell"]] = cells[entry["cell"]]["outputs"][entry["output"]]
    result = {"targets": targets, "leaves": leaves, "patch": patch, "functions": functions,
              "removed": removed, "tails": tails,
              "pinned": dict(getattr(cones, "SPARES", {})) if cones else {},
              "taps": chooser.report}
    (out / "patch.json").write_text(json.dumps(result, indent=1, sort_keys=True))
    print(f"patch: {len(patch)} gates, {len(leaves)} leaves "
          f"({sum(1 for l in leaves.values() if 'old' in l)} old nets, "
          f"{sum(1 for l in leaves.values() if 'register' in l)} new registers, "
          f"{sum(1 for l in leaves.values() if 'constant' in l)} constants)")
    kinds = defaultdict(int)
    for entry in patch.values():
        kinds[entry["cell"]] += 1
    for cell, count in sorted(kinds.items()):
        print(f"  {count:4d} {cell}")
    write_patch_module(out / "patch.v", result, new)
    return 0


# ------------------------------------------------------------------
# Choice among old nets of one function
# ------------------------------------------------------------------

class TapChooser:
    """Which of the old nets that share a function a leaf is taken from.

    A new pin on a net adds its load to the net's old paths. With --taps, the first net found
    is kept while its slack at SS is at least --tap-slack; otherwise the nets with that much
    slack are preferred, and of those the one whose driver lies nearest the register that the
    cone feeds (its mirror's place for an added register); with none such, the net with the
    most slack. Without --taps the first net found is taken."""

    def __init__(self, arguments, old, known, equals):
        self.known, self.equals, self.old = known, equals, old
        self.limit = arguments.tap_slack
        self.taps = {}
        self.report = {}
        self.mirrors = {}
        self.points = {}
        if arguments.taps:
            for line in pathlib.Path(arguments.taps).read_text().splitlines():
                fields = line.split("\t")
                if len(fields) != 4:
                    raise SystemExit(f"unparsed line of {arguments.taps}: {line!r}")
                self.taps[clean(fields[0])] = (float(fields[1]), float(fields[2]), float(fields[3]))
            if not self.taps:
                raise SystemExit(f"{arguments.taps} lists no net")
        if arguments.plan:
            self.mirrors = json.loads(pathlib.Path(arguments.plan).read_text())["mirrors"]

    def point(self, key):
        if key in self.points:
            return self.points[key]
        place = None
        register = self.old.registers.get(self.mirrors.get(key, key))
        if register is not None:
            tap = self.taps.get(self.old.net(register[2]["QN"]))
            if tap is not None:
                place = (tap[1], tap[2])
        self.points[key] = place
        return place

    def choose(self, signature, key, polarity=None):
        candidates = [c for c in self.equals.get(signature, []) if polarity is None or c[1] == polarity]
        if not candidates:
            return None
        if not self.taps:
            first = self.known.get(signature)
            return first if first in candidates else candidates[0]
        rated = [(c, self.taps[c[0]]) for c in candidates if c[0] in self.taps]
        if not rated:
            return candidates[0]
        point = self.point(key)
        roomy = [r for r in rated if r[1][0] >= self.limit]
        first = self.known.get(signature)
        if first in candidates and first[0] in self.taps and self.taps[first[0]][0] >= self.limit:
            # The first net found keeps the leaf while it has room (the patch of run 028 routed)
            best = (first, self.taps[first[0]])
        elif roomy and point is not None:
            best = min(roomy, key=lambda r: (abs(r[1][1] - point[0]) + abs(r[1][2] - point[1]), r[0][0]))
        else:
            best = max(rated, key=lambda r: (r[1][0], r[0][0]))
        reach = (abs(best[1][1] - point[0]) + abs(best[1][2] - point[1])) if point is not None else None
        self.report[best[0][0]] = {"for": key, "slack_ps": best[1][0], "candidates": len(candidates),
                                   "reach_um": None if reach is None else round(reach, 1)}
        return best[0]


# ------------------------------------------------------------------
# Hand-written cones
# ------------------------------------------------------------------

NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")


def load_cones(path):
    import importlib.util
    spec = importlib.util.spec_from_file_location("cones", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def written_cone(key, cones, target_signature, old, chooser, arguments, cells, tails):
    """Leaves of a written cone, after its function is checked against the new netlist.

    A cone may also come with a tail (TAILS in the cones file): its last gates given as cells of
    the spare kinds, fed by early functions that the mapping is left to build. The tail's gates
    pass the mapping unchanged, so that the late nets enter at the gates that the file names."""
    def register(name):
        return source_value("reg:" + name, arguments.words, arguments.seed)

    references = cones.references(register)
    expression = cones.CONES[key]
    tail = getattr(cones, "TAILS", {}).get(key)

    def value_of(name):
        if name in references:
            return references[name]
        if name in cones.BITS:
            bit = cones.BITS[name]
            if bit not in old.registers:
                raise SystemExit(f"{key}: register {bit} is not in the old netlist")
            return register(bit)
        raise SystemExit(f"{key}: unknown name {name} in the written cone")

    # The written function itself
    plain = {name: value_of(name) for name in set(NAME.findall(expression))}
    if eval(" ".join(expression.split()), {}, plain).tobytes() != target_signature:
        raise SystemExit(f"{key}: the written cone differs from the new netlist's next state")

    # The leaves that the patch joins: of the tail's early functions and pins, or of the function
    if tail:
        # A step of the tail is a cell (instance, cell, pins) or an assignment ("=", name,
        # expression) that the mapping builds; either may use the steps before it
        defined = set(tail["early"]) | {gate[0] if gate[0] != "=" else gate[1] for gate in tail["gates"]}
        names, on_pins = set(), set()
        for early in tail["early"].values():
            names |= set(NAME.findall(early))
        for first, second, third in tail["gates"]:
            if first == "=":
                names |= set(NAME.findall(third)) - defined
                continue
            for source in third.values():
                if source not in defined:
                    names.add(source)
                    on_pins.add(source)
    else:
        names, on_pins = set(plain), set()
    scope = {}
    leaves = {}
    for name in sorted(names):
        value = value_of(name)
        polarity = False if name in on_pins else None
        match = chooser.choose(value.tobytes(), key, polarity) if balanced(value, arguments.least) else None
        if not match and name in cones.BITS and polarity is None:
            match = (old.net(old.registers[cones.BITS[name]][2]["QN"]), True)
        if not match:
            raise SystemExit(f"{key}: no net of the old netlist has the function of {name}"
                             + (" in true polarity" if polarity is False else ""))
        leaves["ref:" + name] = {"old": match[0], "inverted": match[1]}
        scope[name] = value

    if tail:
        for name, early in tail["early"].items():
            scope[name] = eval(" ".join(early.split()), {}, scope)
        for name, cell, pins in tail["gates"]:
            if name == "=":
                scope[cell] = eval(" ".join(pins.split()), {}, scope)
                continue
            function = cells[cell]["outputs"]["Y"]
            scope[name] = eval(python_expression(function), {}, {pin: scope[source] for pin, source in pins.items()})
        if scope[tail["out"]].tobytes() != target_signature:
            raise SystemExit(f"{key}: the tail differs from the new netlist's next state")
        tails[key] = {"early": tail["early"], "gates": [list(gate) for gate in tail["gates"]], "out": tail["out"]}
        print(f"written cone of {key}: {len(leaves)} leaves, tail of {len(tail['gates'])} gates, "
              f"equal to the new netlist on {arguments.words * 64} patterns")
    else:
        print(f"written cone of {key}: {len(leaves)} leaves, equal to the new netlist on "
              f"{arguments.words * 64} patterns")
    return leaves


# ------------------------------------------------------------------
# Patch as a module of its own, for mapping onto the spare kinds
# ------------------------------------------------------------------

def verilog_name(net):
    return "\\" + net + " "


def write_patch_module(path, result, new):
    patch, leaves, targets = result["patch"], result["leaves"], result["targets"]
    def source(leaf, net):
        if "old" in leaf:
            return "old:" + leaf["old"]
        return "register:" + leaf["register"]

    inputs = sorted({source(leaf, net) for net, leaf in leaves.items() if "constant" not in leaf})
    outputs = sorted({target["d"] for target in targets.values()})
    lines = ["module eco_patch (" + ", ".join(f"leaf_{i}" for i in range(len(inputs)))
             + (", " if inputs and outputs else "") + ", ".join(f"target_{i}" for i in range(len(outputs))) + ");"]
    lines += [f"  input leaf_{i};" for i in range(len(inputs))]
    lines += [f"  output target_{i};" for i in range(len(outputs))]
    local = {}
    port = {name: f"leaf_{i}" for i, name in enumerate(inputs)}
    for net, leaf in leaves.items():
        if "constant" in leaf:
            local[net] = f"1'b{leaf['constant']}"
        else:
            local[net] = ("~" if leaf.get("inverted") else "") + port[source(leaf, net)]
    for i, net in enumerate(sorted(patch)):
        local.setdefault(net, f"node_{i}")
        lines.append(f"  wire {local[net]};")
    for net, entry in sorted(patch.items()):
        function = result["functions"][entry["cell"]]
        expression = re.sub(r"[A-Za-z_][A-Za-z0-9_]*",
                            lambda m: local[entry["inputs"][m.group(0)]], function)
        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        lines.append(f"  assign {local[net]} = {expression};")
    written = {target["d"]: target["expression"] for target in targets.values() if "expression" in target}
    tail_of = {targets[key]["d"]: tail for key, tail in result.get("tails", {}).items()}
    for i, net in enumerate(outputs):
        if net in tail_of:
            tail = tail_of[net]
            signal = {}
            for name, early in tail["early"].items():
                signal[name] = f"early_{name}"
                lines.append(f"  wire early_{name};")
                lines.append(f"  assign early_{name} = " + NAME.sub(
                    lambda m: signal.get(m.group(0)) or local["ref:" + m.group(0)], " ".join(early.split())) + ";")
            for name, cell, pins in tail["gates"]:
                if name == "=":
                    signal[cell] = f"early_{cell}"
                    lines.append(f"  wire early_{cell};")
                else:
                    signal[name] = f"tail_{name}"
                    lines.append(f"  wire tail_{name};")
            for name, cell, pins in tail["gates"]:
                if name == "=":
                    lines.append(f"  assign early_{cell} = " + NAME.sub(
                        lambda m: signal.get(m.group(0)) or local["ref:" + m.group(0)], " ".join(pins.split())) + ";")
                    continue
                joined = ", ".join(f".{pin}({signal.get(source) or local['ref:' + source]})"
                                   for pin, source in sorted(pins.items()))
                lines.append(f"  {cell} {name} ({joined}, .Y(tail_{name}));")
            lines.append(f"  assign target_{i} = tail_{tail['out']};")
        elif net in written:
            expression = NAME.sub(lambda m: local["ref:" + m.group(0)], written[net])
            lines.append(f"  assign target_{i} = {expression};")
        else:
            lines.append(f"  assign target_{i} = {local[net]};")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    names = {"inputs": {f"leaf_{i}": name for i, name in enumerate(inputs)},
             "outputs": {f"target_{i}": net for i, net in enumerate(outputs)}}
    path.with_suffix(".ports.json").write_text(json.dumps(names, indent=1))


if __name__ == "__main__":
    sys.exit(main())
