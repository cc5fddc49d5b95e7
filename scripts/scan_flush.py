#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_flush.py   Scan chain trace and shift simulation
# ------------------------------------------------------------------

import argparse
import glob
import os
import random
import re
import resource
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ------------------------------------------------------------------
# Design facts
# ------------------------------------------------------------------

TOP           = "sie"
CHAIN_COUNT   = 12
CHAIN_DOMAINS = {k: ("clk_fabric" if k == 11 else "clk_core") for k in range(CHAIN_COUNT)}
SCAN_ENABLE   = "scan_en"
SPARE_PREFIX  = "spare_"
SPARE_NAME    = re.compile(r"spare_(c\d+)_\w+$")

BUFFER            = re.compile(r"^(BUF|HB\d)")
INVERTER          = re.compile(r"^(INV|CKINV)")
CLOCK_GATE        = re.compile(r"^ICG")
TIE_CELL          = re.compile(r"^TIE(HI|LO)")
SEQUENTIAL        = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
PHYSICAL_ONLY     = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SYNC_FIRST_STAGE  = re.compile(r"(^|[./])meta(\[\d+\])?(\$|$)")

TESTBENCH   = os.path.join(ROOT, "tests", "scan", "scan_flush_tb.sv")
SRAM_STUBS  = os.path.join(ROOT, "tests", "scan", "sram_stubs.v")
CLOCK_GATES = os.path.join(ROOT, "tests", "xcheck", "icg_model.v")
LIBERTY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
FLAVOURS    = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


class CheckError(Exception):
    pass


# ------------------------------------------------------------------
# Verilog reader
# ------------------------------------------------------------------

TOKEN = re.compile(r"""
      (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
    | (?P<escaped>\\\S+)
    | (?P<name>[A-Za-z_][\w$]*)
    | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<mark>[()\[\]{},.;:=\#])
    """, re.S | re.X)


class Tokens:
    """Token stream over one file, with the character offset of every token."""

    def __init__(self, path):
        self.path = path
        with open(path) as stream:
            self.text = stream.read()
        self.matches = self.scan()
        self.advance()

    def scan(self):
        position = 0
        length = len(self.text)
        while position < length:
            match = TOKEN.match(self.text, position)
            if match is None:
                raise CheckError("%s: cannot read '%s' at line %d" % (
                    self.path, self.text[position:position + 20].split("\n")[0], self.line(position)))
            position = match.end()
            if match.lastgroup != "skip":
                yield match

    def advance(self):
        self.current = next(self.matches, None)

    def line(self, position):
        return self.text.count("\n", 0, position) + 1

    def peek(self):
        return None if self.current is None else self.current.group()

    def take(self, expected=None):
        match = self.current
        if match is None:
            raise CheckError("%s: unexpected end of file" % self.path)
        word = match.group()
        if expected is not None and word != expected:
            raise CheckError("%s: expected '%s', found '%s' at line %d" % (
                self.path, expected, word, self.line(match.start())))
        self.advance()
        return match

    def skip_statement(self):
        while self.take().group() != ";":
            pass

    def fail(self, message):
        where = self.line(self.current.start()) if self.current is not None else "end"
        raise CheckError("%s: %s at line %s" % (self.path, message, where))


def identifier(match):
    word = match.group()
    if match.lastgroup == "escaped":
        return word[1:]
    if match.lastgroup != "name":
        raise CheckError("identifier expected, found '%s'" % word)
    return word


def read_range(tokens):
    tokens.take("[")
    left = int(tokens.take().group())
    tokens.take(":")
    right = int(tokens.take().group())
    tokens.take("]")
    return left, right


def bits(left, right):
    step = -1 if left >= right else 1
    return list(range(left, right + step, step))


class Instance:
    __slots__ = ("name", "master", "pins", "spans")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}
        self.spans = {}


class Netlist:
    """One flat gate-level module with named pin connections."""

    def __init__(self, path, top):
        self.path = path
        self.ports = {}
        self.buses = {}
        self.instances = []
        self.assigns = []
        tokens = Tokens(path)
        self.text = tokens.text
        found = False
        while tokens.peek() is not None:
            tokens.take("module")
            name = identifier(tokens.take())
            if name == top:
                self.read_module(tokens)
                found = True
            else:
                raise CheckError("%s: module %s found, a flat netlist of %s expected" % (path, name, top))
        if not found:
            raise CheckError("%s: module %s not found" % (path, top))

    def read_module(self, tokens):
        tokens.skip_statement()
        while True:
            word = tokens.peek()
            if word is None:
                tokens.fail("missing endmodule")
            if word == "endmodule":
                tokens.take()
                return
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.read_declaration(tokens)
            elif word == "assign":
                self.read_assign(tokens)
            elif word in ("parameter", "localparam", "specify"):
                tokens.fail("unsupported statement '%s'" % word)
            else:
                self.read_instance(tokens)

    def read_declaration(self, tokens):
        kind = tokens.take().group()
        span = None
        if tokens.peek() == "[":
            span = read_range(tokens)
        while True:
            name = identifier(tokens.take())
            if span is not None:
                self.buses[name] = span
            if kind in ("input", "output", "inout"):
                for bit in ([name] if span is None else ["%s[%d]" % (name, i) for i in bits(*span)]):
                    self.ports[bit] = kind
            if tokens.take().group() == ";":
                return

    def read_expression(self, tokens):
        """A connection as a list of bit nets; a constant bit is given as '0' or '1'."""
        word = tokens.peek()
        if word == "{":
            tokens.take()
            nets = []
            while True:
                nets += self.read_expression(tokens)
                if tokens.take().group() == "}":
                    return nets
        match = tokens.take()
        if match.lastgroup == "number":
            return self.constant(match.group())
        name = identifier(match)
        if tokens.peek() == "[":
            tokens.take()
            left = int(tokens.take().group())
            if tokens.peek() == ":":
                tokens.take()
                right = int(tokens.take().group())
                tokens.take("]")
                return ["%s[%d]" % (name, i) for i in bits(left, right)]
            tokens.take("]")
            return ["%s[%d]" % (name, left)]
        if name in self.buses:
            return ["%s[%d]" % (name, i) for i in bits(*self.buses[name])]
        return [name]

    @staticmethod
    def constant(word):
        if "'" not in word:
            return list(format(int(word), "032b"))
        size, value = word.split("'")
        base = value.lstrip("sS")[0].lower()
        digits = value.lstrip("sS")[1:].replace("_", "")
        radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base]
        width = int(size) if size else 32
        if any(c in "xXzZ?" for c in digits):
            return ["x"] * width
        return list(format(int(digits, radix), "0%db" % width)[-width:])

    def read_assign(self, tokens):
        tokens.take("assign")
        left = self.read_expression(tokens)
        tokens.take("=")
        right = self.read_expression(tokens)
        tokens.take(";")
        if len(left) != len(right):
            raise CheckError("%s: assign of %d bits from %d bits" % (self.path, len(left), len(right)))
        self.assigns += list(zip(left, right))

    def read_instance(self, tokens):
        master = identifier(tokens.take())
        if tokens.peek() == "#":
            tokens.fail("parameterized instance of %s" % master)
        instance = Instance(identifier(tokens.take()), master)
        tokens.take("(")
        if tokens.peek() != ")":
            while True:
                tokens.take(".")
                pin = identifier(tokens.take())
                tokens.take("(")
                start = tokens.current.start()
                nets = [] if tokens.peek() == ")" else self.read_expression(tokens)
                end = tokens.current.start()
                tokens.take(")")
                instance.pins[pin] = nets
                instance.spans[pin] = (start, end)
                if tokens.take().group() == ")":
                    break
        else:
            tokens.take(")")
        tokens.take(";")
        self.instances.append(instance)


def read_models(paths):
    """Pin directions of every module in the model files."""
    models = {}
    for path in paths:
        with open(path) as stream:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", stream.read(), flags=re.S)
        for module in re.finditer(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S):
            pins = models.setdefault(module.group(1), {})
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;)]*)", module.group(2)):
                direction = declaration.group(1)
                for item in declaration.group(2).split(","):
                    words = re.sub(r"\[[^\]]*\]", " ", item).split()
                    if words and words[0] in ("input", "output", "inout"):
                        direction = words[0]
                    if words:
                        pins[words[-1]] = direction
    return models


# ------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------

class Design:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.models = models
        self.drivers = {}
        self.loads = {}

        missing = sorted({i.master for i in netlist.instances if i.master not in models})
        if missing:
            raise CheckError("no simulation model for %s" % ", ".join(missing))

        for bit, kind in netlist.ports.items():
            if kind == "input":
                self.drive(bit, ("port", bit))
            else:
                self.loads.setdefault(bit, []).append(("port", bit))
        for index, (left, right) in enumerate(netlist.assigns):
            self.drive(left, ("assign", index))
            self.loads.setdefault(right, []).append(("assign", index))

        for instance in netlist.instances:
            directions = models[instance.master]
            for pin, nets in instance.pins.items():
                if pin not in directions:
                    raise CheckError("%s (%s) has no pin %s" % (instance.name, instance.master, pin))
                for net in nets:
                    if net in ("0", "1", "x"):
                        continue
                    if directions[pin] == "output":
                        self.drive(net, (instance, pin))
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))

    def drive(self, net, driver):
        if net in self.drivers:
            raise CheckError("net %s has two drivers" % net)
        self.drivers[net] = driver

    def inputs(self, instance):
        return [p for p, d in self.models[instance.master].items() if d == "input"]

    def outputs(self, instance):
        return [p for p, d in self.models[instance.master].items() if d == "output"]

    def is_scan_flop(self, instance):
        return SEQUENTIAL.match(instance.master) is not None and "SI" in self.models[instance.master]

    def is_unused_spare(self, instance):
        """A spare with every input on its own cluster's tie nets and every output open.

        A spare that an ECO has taken fails this test and is traced like any other flop.
        """
        match = SPARE_NAME.match(instance.name)
        if match is None:
            return False
        ties = {"%s%s_%s" % (SPARE_PREFIX, match.group(1), level) for level in ("lo", "hi")}
        for pin in self.inputs(instance):
            net = self.net_of(instance, pin)
            driver = self.drivers.get(net)
            if net not in ties or driver is None or driver[0] in ("port", "assign"):
                return False
            if not TIE_CELL.match(driver[0].master):
                return False
        for pin in self.outputs(instance):
            net = self.net_of(instance, pin)
            if net is not None and self.loads.get(net):
                return False
        return True

    def net_of(self, instance, pin):
        nets = instance.pins.get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def source(self, net):
        """Port reached from a net backwards through buffers, inverters and clock gates."""
        inversions = 0
        seen = set()
        if net is None:
            return "an open pin", inversions
        while net is not None and net not in seen:
            seen.add(net)
            if net in ("0", "1", "x"):
                return "constant " + net, inversions
            driver = self.drivers.get(net)
            if driver is None:
                return "undriven net " + net, inversions
            if driver[0] == "port":
                return driver[1], inversions
            if driver[0] == "assign":
                net = self.netlist.assigns[driver[1]][1]
                continue
            instance = driver[0]
            if BUFFER.match(instance.master) or INVERTER.match(instance.master):
                inversions += 1 if INVERTER.match(instance.master) else 0
                net = self.net_of(instance, self.inputs(instance)[0])
            elif CLOCK_GATE.match(instance.master):
                net = self.net_of(instance, "CLK")
            else:
                return "%s (%s)" % (instance.name, instance.master), inversions
        return "loop", inversions

    def forward(self, net):
        """Scan inputs and scan_out ports reached from a net through buffers and inverters."""
        reached = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads.get(net, ()):
                if load == "port":
                    if pin.startswith("scan_out["):
                        reached.append(("port", pin, inversions))
                elif load == "assign":
                    stack.append((self.netlist.assigns[pin][0], inversions))
                elif self.is_scan_flop(load) and pin == "SI":
                    reached.append(("flop", load, inversions))
                elif BUFFER.match(load.master) or INVERTER.match(load.master):
                    step = 1 if INVERTER.match(load.master) else 0
                    for output in self.outputs(load):
                        following = self.net_of(load, output)
                        if following is not None:
                            stack.append((following, inversions + step))
        return reached


# ------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.end = None
        self.domains = set()
        self.problems = []

    @property
    def length(self):
        return len(self.flops) if self.end is not None else None

    @property
    def domain(self):
        return "/".join(sorted(self.domains)) if self.domains else "-"


def trace_chains(design):
    chains = []
    chained = set()
    clock_cache = {}

    for k in range(CHAIN_COUNT):
        chain = Chain(k)
        chains.append(chain)
        net = "scan_in[%d]" % k
        if net not in design.netlist.ports:
            chain.problems.append("no port scan_in[%d]" % k)
            continue
        last = "scan_in[%d]" % k
        while True:
            reached = design.forward(net)
            if not reached:
                chain.problems.append("broken after %s: reaches no scan input and no scan_out" % last)
                break
            if len(reached) > 1:
                names = [r[1] if r[0] == "port" else r[1].name for r in reached[:4]]
                chain.problems.append("branches after %s to %s" % (last, ", ".join(names)))
                break
            kind, target, inversions = reached[0]
            chain.inversions += inversions
            if kind == "port":
                chain.end = target
                if target != "scan_out[%d]" % k:
                    chain.problems.append("ends on %s" % target)
                break
            if target.name in chained:
                chain.problems.append("reaches %s a second time" % target.name)
                break
            chained.add(target.name)
            chain.flops.append(target)

            output = "QN" if "QN" in design.models[target.master] else "Q"
            chain.inversions += 1 if output == "QN" else 0
            clock_net = design.net_of(target, "CLK")
            if clock_net not in clock_cache:
                clock_cache[clock_net] = design.source(clock_net)
            port, clock_inversions = clock_cache[clock_net]
            chain.domains.add(port + (" inverted" if clock_inversions % 2 else ""))

            net = design.net_of(target, output)
            last = target.name
            if net is None:
                chain.problems.append("broken at %s: %s is not connected" % (last, output))
                break

        if chain.end is not None and not chain.flops:
            chain.problems.append("holds no flops")
        if len(chain.domains) > 1:
            chain.problems.append("mixes clock domains %s" % ", ".join(sorted(chain.domains)))
        elif chain.domains and chain.domain != CHAIN_DOMAINS[k]:
            chain.problems.append("holds %s flops, %s expected" % (chain.domain, CHAIN_DOMAINS[k]))
        if chain.end is not None and chain.flops and SYNC_FIRST_STAGE.search(chain.flops[-1].name):
            chain.problems.append("ends on synchronizer first stage %s" % chain.flops[-1].name)

    return chains, chained


def check_scan_enable(design):
    """Scan flops and clock gates whose SE does not follow scan_en."""
    wrong = []
    cache = {}
    for instance in design.netlist.instances:
        if not (design.is_scan_flop(instance) or CLOCK_GATE.match(instance.master)) or design.is_unused_spare(instance):
            continue
        net = design.net_of(instance, "SE")
        if net not in cache:
            cache[net] = design.source(net)
        port, inversions = cache[net]
        if port != SCAN_ENABLE or inversions % 2:
            wrong.append("%s SE from %s%s" % (instance.name, port, " inverted" if inversions % 2 else ""))
    return wrong


def structural_check(design):
    chains, chained = trace_chains(design)
    problems = []
    for chain in chains:
        problems += ["chain %d %s" % (chain.index, p) for p in chain.problems]

    flops = [i for i in design.netlist.instances if design.is_scan_flop(i)]
    scan_flops = [i for i in flops if not design.is_unused_spare(i)]
    taken = [i.name for i in scan_flops if SPARE_NAME.match(i.name)]
    unchained = [i.name for i in scan_flops if i.name not in chained]
    if unchained:
        problems.append("%d scan flops on no chain, first %s" % (len(unchained), unchained[0]))
    plain = [i.name for i in design.netlist.instances
             if SEQUENTIAL.match(i.master) and not design.is_scan_flop(i)]
    if plain:
        problems.append("%d sequential cells without scan, first %s" % (len(plain), plain[0]))
    wrong_enable = check_scan_enable(design)
    if wrong_enable:
        problems.append("%d scan enables not from %s, first %s" % (len(wrong_enable), SCAN_ENABLE, wrong_enable[0]))

    gates = sum(1 for i in design.netlist.instances if CLOCK_GATE.match(i.master))
    first_stages = sum(1 for i in scan_flops if SYNC_FIRST_STAGE.search(i.name))
    summary = "%d scan flops, %d clock gates, %d synchronizer first stages" % (len(scan_flops), gates, first_stages)
    summary += ", %d unused spare flops left out, %d taken%s" % (
        len(flops) - len(scan_flops), len(taken), " (%s)" % ", ".join(taken) if taken else "")
    return chains, problems, summary


# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------

def write_cell_models(netlist, folder):
    flavours = set()
    for instance in netlist.instances:
        match = re.search(r"_ASAP7_75t_(\w+)$", instance.master)
        if match and match.group(1) in FLAVOURS:
            flavours.add(FLAVOURS[match.group(1)])

    libraries = []
    for flavour in sorted(flavours):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = glob.glob(os.path.join(LIBERTY_DIR, "asap7sc7p5t_%s_%s_TT_nldm_*.lib*" % (group, flavour)))
            if len(found) != 1:
                raise CheckError("Liberty for %s %s not found in %s" % (group, flavour, LIBERTY_DIR))
            libraries.append(found[0])

    # The clock gates' statetable has no function, so read_liberty leaves them out and the
    # project's own clock gate model is read in their place
    cells = os.path.join(folder, "cells.v")
    script = "".join("read_liberty -ignore_miss_func -overwrite %s; " % path for path in libraries)
    script += "write_verilog -noattr %s" % cells
    run(["yosys", "-q", "-p", script], os.path.join(folder, "cells.log"), "yosys")

    # Taps and fillers have no pins, so each gets an empty module
    physical = os.path.join(folder, "physical_cells.v")
    with open(physical, "w") as stream:
        for master in sorted({i.master for i in netlist.instances if PHYSICAL_ONLY.match(i.master)}):
            stream.write("module %s;\nendmodule\n" % master)
    return [cells, physical, CLOCK_GATES, SRAM_STUBS]


def run(command, log, tool, folder=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=folder)
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.read().splitlines()[-15:]
        raise CheckError("%s failed (exit %d), see %s:\n    %s" % (tool, result.returncode, log, "\n    ".join(tail)))


# ------------------------------------------------------------------
# Shift simulation
# ------------------------------------------------------------------

def simulate(netlist_path, model_files, chains, folder, threads, seed):
    longest = max((c.length or 0) for c in chains)
    pattern_length = longest + 256
    cycles = pattern_length + longest + 1

    generator = random.Random(seed)
    stream_in = [[generator.getrandbits(1) for _ in range(pattern_length)] for _ in range(CHAIN_COUNT)]
    pattern_file = os.path.join(folder, "pattern.txt")
    with open(pattern_file, "w") as stream:
        for t in range(cycles):
            word = "".join(str(stream_in[k][t]) if t < pattern_length else "0" for k in reversed(range(CHAIN_COUNT)))
            stream.write(word + "\n")

    # Verilator's lint and timing warnings on the cell models are expected and not fatal
    build = os.path.join(folder, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", "scan_flush_tb", "--Mdir", build, "-o", "scan_flush_sim",
               "-j", str(threads), "-CFLAGS", "-O1"]
    command += model_files + [netlist_path, TESTBENCH]
    run(command, os.path.join(folder, "verilator.log"), "verilator")

    response_file = os.path.join(folder, "response.txt")
    log = os.path.join(folder, "simulation.log")
    run([os.path.join(build, "scan_flush_sim"), "+pattern=" + pattern_file,
         "+response=" + response_file, "+cycles=%d" % cycles], log, "simulation")
    with open(log) as stream:
        if "SCAN FLUSH TB DONE" not in stream.read():
            raise CheckError("simulation ended early, see %s" % log)
    with open(response_file) as stream:
        response = [line.strip() for line in stream if line.strip()]
    if len(response) != cycles or any(len(word) != CHAIN_COUNT for word in response):
        raise CheckError("simulation response has %d words, %d expected" % (len(response), cycles))

    results = {}
    for chain in chains:
        if chain.length is None:
            continue
        k = chain.index
        column = CHAIN_COUNT - 1 - k
        parity = chain.inversions % 2
        mismatches = 0
        for t in range(pattern_length):
            observed = response[t + chain.length][column]
            if observed != str(stream_in[k][t] ^ parity):
                mismatches += 1
        results[k] = (pattern_length, mismatches)
    return results, cycles


# ------------------------------------------------------------------
# One pass
# ------------------------------------------------------------------

def check(netlist_path, folder, threads, seed):
    """Returns the structural and the simulation verdict of one netlist."""
    os.makedirs(folder, exist_ok=True)
    start = time.time()
    netlist = Netlist(netlist_path, TOP)
    model_files = write_cell_models(netlist, folder)
    design = Design(netlist, read_models(model_files))
    chains, problems, summary = structural_check(design)
    print("netlist %s: %d cells, %s" % (netlist_path, len(netlist.instances), summary))
    for problem in problems:
        print("  TRACE: " + problem)
    print("  trace took %.1f s" % (time.time() - start))

    start = time.time()
    results, cycles = simulate(netlist_path, model_files, chains, folder, threads, seed)
    print("  simulation of %d shift cycles took %.1f s" % (cycles, time.time() - start))

    print()
    print("  chain  domain       length  inversions  shifted  mismatches  result")
    simulation_failed = False
    for chain in chains:
        length = "-" if chain.length is None else str(chain.length)
        shifted, mismatches = results.get(chain.index, (0, None))
        if mismatches is None or mismatches > 0:
            simulation_failed = True
        verdict = "pass" if mismatches == 0 and not chain.problems else "FAIL"
        print("  %5d  %-11s  %6s  %10d  %7d  %10s  %s" % (
            chain.index, chain.domain, length, chain.inversions, shifted,
            "-" if mismatches is None else mismatches, verdict))
    print()
    return bool(problems), simulation_failed


def corrupt(netlist, chains, folder):
    """Copy of the netlist with the SI nets of two clk_core flops in different chains swapped."""
    whole = [c for c in chains if c.length and not c.problems and c.domain == "clk_core"]
    if len(whole) < 2:
        raise CheckError("fewer than two whole clk_core chains to corrupt")
    first, second = whole[0], whole[-1]
    stage = min(first.length, second.length) // 2
    flops = [first.flops[stage], second.flops[stage]]
    spans = sorted((f.spans["SI"], f) for f in flops)
    (early, _), (late, _) = spans
    text = netlist.text
    swapped = (text[:early[0]] + text[late[0]:late[1]] + text[early[1]:late[0]]
               + text[early[0]:early[1]] + text[late[1]:])
    path = os.path.join(folder, "corrupt_" + os.path.basename(netlist.path))
    with open(path, "w") as stream:
        stream.write(swapped)
    print("corruption: SI of %s (chain %d, stage %d) swapped with SI of %s (chain %d, stage %d)" % (
        flops[0].name, first.index, stage + 1, flops[1].name, second.index, stage + 1))
    print()
    return path


def main():
    parser = argparse.ArgumentParser(
        description="Trace the scan chains of a gate-level netlist and flush a pattern through them.")
    parser.add_argument("netlist")
    parser.add_argument("--corrupt", action="store_true",
                        help="swap two SI connections in a copy and pass only if both checks fail")
    parser.add_argument("--unprefixed-spare", action="store_true",
                        help="rename one spare flop in a copy and pass only if the trace then fails")
    parser.add_argument("--trace-only", action="store_true",
                        help="trace the chains and leave out the shift simulation")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scanflush"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    start = time.time()
    try:
        if not os.path.isfile(arguments.netlist):
            raise CheckError("netlist %s not found" % arguments.netlist)
        if arguments.unprefixed_spare:
            folder = os.path.join(arguments.work, "unprefixed")
            os.makedirs(folder, exist_ok=True)
            netlist = Netlist(arguments.netlist, TOP)
            design = Design(netlist, read_models(write_cell_models(netlist, folder)))
            spares = [i.name for i in netlist.instances if design.is_scan_flop(i) and design.is_unused_spare(i)]
            if not spares:
                raise CheckError("the netlist holds no spare flop to rename")
            renamed = "probe_" + spares[0][len(SPARE_PREFIX):]
            with open(arguments.netlist) as stream:
                text = stream.read()
            text, count = re.subn(r"(\s)%s(\s*\()" % re.escape(spares[0]), r"\g<1>%s\g<2>" % renamed, text)
            if count != 1:
                raise CheckError("spare flop %s found %d times in the netlist" % (spares[0], count))
            copy = os.path.join(folder, "unprefixed.v")
            with open(copy, "w") as stream:
                stream.write(text)
            netlist = Netlist(copy, TOP)
            _, problems, summary = structural_check(Design(netlist, read_models(write_cell_models(netlist, folder))))
            print("netlist %s (%s renamed %s): %s" % (copy, spares[0], renamed, summary))
            for problem in problems:
                print("  TRACE: " + problem)
            if any("on no chain, first %s" % renamed in problem for problem in problems):
                print("SCAN FLUSH UNPREFIXED FLOP DETECTED")
                sys.exit(0)
            print("SCAN FLUSH FAIL: the renamed spare flop %s passes the trace" % renamed)
            sys.exit(1)
        if arguments.trace_only:
            folder = os.path.join(arguments.work, "trace")
            os.makedirs(folder, exist_ok=True)
            netlist = Netlist(arguments.netlist, TOP)
            chains, problems, summary = structural_check(
                Design(netlist, read_models(write_cell_models(netlist, folder))))
            print("netlist %s: %d cells, %s" % (arguments.netlist, len(netlist.instances), summary))
            for problem in problems:
                print("  TRACE: " + problem)
            print("  chain  domain       length  inversions")
            for chain in chains:
                length = "-" if chain.length is None else str(chain.length)
                print("  %5d  %-11s  %6s  %10d" % (chain.index, chain.domain, length, chain.inversions))
            if problems:
                print("SCAN FLUSH FAIL: trace fails, no shift simulation run")
                sys.exit(1)
            print("SCAN TRACE PASS: %d chains, no shift simulation run" % CHAIN_COUNT)
            sys.exit(0)
        if arguments.corrupt:
            folder = os.path.join(arguments.work, "corrupt")
            os.makedirs(folder, exist_ok=True)
            netlist = Netlist(arguments.netlist, TOP)
            design = Design(netlist, read_models(write_cell_models(netlist, folder)))
            chains, problems, _ = structural_check(design)
            if problems:
                raise CheckError("the netlist to corrupt fails the trace itself: " + problems[0])
            corrupted = corrupt(netlist, chains, folder)
            trace_failed, simulation_failed = check(corrupted, folder, arguments.threads, arguments.seed)
        else:
            folder = os.path.join(arguments.work, "flush")
            trace_failed, simulation_failed = check(arguments.netlist, folder, arguments.threads, arguments.seed)
    except (CheckError, OSError, ValueError) as error:
        print("SCAN FLUSH FAIL: %s" % error)
        sys.exit(1)

    own = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss
    tools = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss
    cost = "%.0f s, peak memory %.0f MB (script %.0f MB, largest tool %.0f MB)" % (
        time.time() - start, max(own, tools) / 1024, own / 1024, tools / 1024)
    verdicts = "trace %s, simulation %s" % ("fails" if trace_failed else "passes",
                                            "fails" if simulation_failed else "passes")

    if arguments.corrupt:
        if trace_failed and simulation_failed:
            print("SCAN FLUSH CORRUPTION DETECTED: %s, %s" % (verdicts, cost))
            sys.exit(0)
        print("SCAN FLUSH FAIL: corruption not detected: %s, %s" % (verdicts, cost))
        sys.exit(1)
    if trace_failed or simulation_failed:
        print("SCAN FLUSH FAIL: %s, %s" % (verdicts, cost))
        sys.exit(1)
    print("SCAN FLUSH PASS: %d chains, %s" % (CHAIN_COUNT, cost))


if __name__ == "__main__":
    main()
