#!/usr/bin/env python3
# ------------------------------------------------------------------
# lockstep.py   RTL against gate netlist, simulated in lockstep
# ------------------------------------------------------------------

import argparse
import concurrent.futures
import fnmatch
import json
import os
import re
import resource
import shutil
import subprocess
import sys
import threading
import time
import tomllib

import scan_flush
from scan_flush import CheckError

ROOT = scan_flush.ROOT

# ------------------------------------------------------------------
# Design facts
# ------------------------------------------------------------------

TOP        = "sie"
RTL_TOP    = "sie_rtl"
GATES_TOP  = "sie_gates"
DOMAINS    = {"clk_core": "rst_core_n", "clk_fabric": "rst_fabric_n"}
SIGNOFF    = os.path.join(ROOT, "signoff", "sie.toml")
SRAM_MODEL = os.path.join(ROOT, "tests", "lockstep", "fakeram_models.v")

MISMATCH_LINES = 20
SETTLE_NS      = 0.001

# Datapath register whose D driver is changed by --corrupt
CORRUPT_REGISTER = re.compile(r"u_mult_array[./]u_lane0[./]partial_re\[(\d+)\]")
CORRUPT_SWAP     = {"XOR2": "XNOR2", "XNOR2": "XOR2"}

SUMMARY = re.compile(r"^LOCKSTEP compared (\d+) cycles, (\d+) mismatches on (\w+)$", re.M)
TOOL_ERROR = re.compile(r"%Error|%Fatal|Assertion failed")


class RunError(Exception):
    """The check could not run to a result."""


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

def read_modules(path):
    """Every module of a gate-level file, flat or hierarchical, read with the scan flush reader."""
    tokens = scan_flush.Tokens(path)
    modules = {}
    while tokens.peek() is not None:
        tokens.take("module")
        name = scan_flush.identifier(tokens.take())
        module = scan_flush.Netlist.__new__(scan_flush.Netlist)
        module.path = path
        module.text = tokens.text
        module.ports = {}
        module.buses = {}
        module.instances = []
        module.assigns = []
        module.read_module(tokens)
        modules[name] = module
    if TOP not in modules:
        raise CheckError("%s: module %s not found" % (path, TOP))
    return modules


def port_widths(module):
    widths = {}
    for bit, direction in module.ports.items():
        name = bit.split("[")[0]
        widths[name] = (direction, abs(module.buses[name][0] - module.buses[name][1]) + 1 if name in module.buses else 1)
    return widths


def drivers(module, models):
    """Net to (instance, pin) or ('assign', source net) within one module."""
    found = {}
    for instance in module.instances:
        directions = models.get(instance.master, {})
        for pin, nets in instance.pins.items():
            if directions.get(pin) == "output":
                for net in nets:
                    found[net] = (instance, pin)
    for left, right in module.assigns:
        found[left] = ("assign", right)
    return found


def is_tied(net, found, models):
    """True when a net is a constant, through buffers and inverters."""
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in ("0", "1"):
            return True
        driver = found.get(net)
        if driver is None:
            return False
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance = driver[0]
        if instance.master.startswith("TIE"):
            return True
        if not (scan_flush.BUFFER.match(instance.master) or scan_flush.INVERTER.match(instance.master)):
            return False
        inputs = [p for p, d in models[instance.master].items() if d == "input"]
        net = instance.pins[inputs[0]][0]
    return False


# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------

class AllCells:
    def __init__(self, modules):
        self.instances = [i for m in modules.values() for i in m.instances]


def write_models(modules, folder):
    files = scan_flush.write_cell_models(AllCells(modules), folder)
    files = [SRAM_MODEL if f == scan_flush.SRAM_STUBS else f for f in files]

    # The kit's flops hold QN in their state variable. It starts at one, so
    # that every register of the netlist starts at zero like the RTL.
    cells = files[0]
    with open(cells) as stream:
        text = stream.read()
    started = 0
    parts = []
    for module in re.split(r"(?<=endmodule\n)", text):
        registers = set(re.findall(r"^\s*reg\s+(\w+)\s*;", module, re.M))
        lines = []
        for pin, value in (("QN", "1'b1"), ("Q", "1'b0")):
            match = re.search(r"^\s*assign\s+%s\s*=\s*(\w+)\s*;" % pin, module, re.M)
            if match and match.group(1) in registers:
                lines.append("  initial %s = %s;\n" % (match.group(1), value))
        if lines:
            module = module.replace("endmodule\n", "".join(lines) + "endmodule\n")
            started += 1
        parts.append(module)
    with open(cells, "w") as stream:
        stream.write("".join(parts))
    if started == 0:
        raise CheckError("no sequential cell found in %s to start at zero" % cells)
    return files


# ------------------------------------------------------------------
# Corruption
# ------------------------------------------------------------------

def module_path(name):
    """Instance path of a uniquified module of a hierarchical netlist (sie_mult_lane$sie.u_mult_array.u_lane0)."""
    return name.partition("$")[2].partition(".")[2]


def corrupt(modules, models):
    """Text edits that change the XOR or XNOR driving one datapath register into its complement."""
    candidates = []
    for name, module in modules.items():
        prefix = module_path(name)
        found = None
        for instance in module.instances:
            if not scan_flush.SEQUENTIAL.match(instance.master):
                continue
            match = CORRUPT_REGISTER.search(".".join(filter(None, (prefix, instance.name))))
            if match is None or len(instance.pins.get("D", [])) != 1:
                continue
            if found is None:
                found = drivers(module, models)
            driver = found.get(instance.pins["D"][0])
            if driver is None or driver[0] == "assign":
                continue
            gate = driver[0]
            kind = re.match(r"^(XNOR2|XOR2)", gate.master)
            if kind:
                replacement = CORRUPT_SWAP[kind.group(1)] + gate.master[len(kind.group(1)):]
                if replacement in models and models[replacement] == models[gate.master]:
                    candidates.append((int(match.group(1)), name, instance, gate, replacement))
    if not candidates:
        raise RunError("no register matching %s is driven by an XOR or XNOR cell" % CORRUPT_REGISTER.pattern)

    candidates.sort(key=lambda c: c[0])
    bit, name, register, gate, replacement = candidates[len(candidates) // 2]
    text = modules[name].text
    first_pin = min(span[0] for span in gate.spans.values())
    position = text.rfind(gate.master, 0, first_pin)
    print("corruption: %s (driver of D of %s in %s) changed from %s to %s" % (
        gate.name, register.name, name, gate.master, replacement))
    return [(position, position + len(gate.master), replacement)]


def write_netlist(source, modules, edits, path, rtl_modules):
    clashes = sorted((set(modules) - {TOP}) & (rtl_modules | {RTL_TOP, GATES_TOP}))
    if clashes:
        raise RunError("netlist modules with RTL names: %s" % ", ".join(clashes))
    text = modules[TOP].text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    text, count = re.subn(r"^(\s*module\s+)%s(\s*[(;])" % TOP, r"\g<1>%s\g<2>" % GATES_TOP, text, flags=re.M)
    if count != 1:
        raise RunError("%s: %d definitions of module %s" % (source, count, TOP))
    with open(path, "w") as stream:
        stream.write(text)


# ------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------

def copy_rtl(design, folder):
    """Copies of the RTL with the top renamed, its ports, and the names of its modules."""
    os.makedirs(folder, exist_ok=True)
    copies = []
    names = set()
    ports = None
    for relative in design["files"]:
        source = os.path.join(ROOT, relative)
        with open(source) as stream:
            text = stream.read()
        code = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        names |= set(re.findall(r"\bmodule\s+(\w+)", code))
        header = re.search(r"\bmodule\s+%s\b(.*?)\);" % TOP, code, re.S)
        if header:
            body = re.sub(r"#\s*\(.*?\)\s*\(", "(", header.group(1), count=1, flags=re.S)
            ports = [(d, int(l) - int(r) + 1 if l else 1, n) for d, l, r, n in re.findall(
                r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:signed\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)",
                body)]
            text, count = re.subn(r"\bmodule(\s+)%s\b" % TOP, r"module\g<1>%s" % RTL_TOP, text)
            if count != 1:
                raise RunError("%s: module %s found %d times" % (relative, TOP, count))
        copy = os.path.join(folder, os.path.basename(relative))
        with open(copy, "w") as stream:
            stream.write(text)
        copies.append(copy)
    if not ports:
        raise RunError("no module %s with ports in the RTL files" % TOP)
    return copies, ports, names


# ------------------------------------------------------------------
# Wrapper
# ------------------------------------------------------------------

def inserted_ports():
    with open(SIGNOFF, "rb") as stream:
        configuration = tomllib.load(stream)
    patterns = []
    held = {}
    for entry in configuration.get("inserted", []):
        patterns += entry.get("ports", [])
        held.update(entry.get("hold", {}))
    return patterns, held


def write_wrapper(path, ports, gate_ports, compared):
    patterns, held = inserted_ports()
    widest = max(w for d, w, n in ports if d == "output")
    rtl_names = {n for d, w, n in ports}

    def vector(width):
        return "[%d:0]" % (width - 1) if width > 1 else ""

    lines = ["// ------------------------------------------------------------------",
             "// %s   RTL and gate netlist of %s side by side" % (os.path.basename(path), TOP),
             "// ------------------------------------------------------------------",
             "",
             "module %s (" % TOP]
    lines += [",\n".join("    %-6s logic %-8s %s" % (d, vector(w), n) for d, w, n in ports)]
    lines += [");",
              "",
              "    timeunit 1ns;",
              "    timeprecision 1ps;",
              "",
              "    localparam int MISMATCH_LINES = %d;" % MISMATCH_LINES,
              ""]
    for d, w, n in ports:
        if d == "output":
            lines.append("    logic %-8s %s_gates;" % (vector(w), n))

    lines += ["", "    %s u_rtl (" % RTL_TOP]
    lines += [",\n".join("        .%-14s (%s)" % (n, n) for d, w, n in ports)]
    lines += ["    );", "", "    // Scan ports held in functional mode", "    %s u_gates (" % GATES_TOP]
    connections = []
    for name, (direction, width) in gate_ports.items():
        if direction == "input":
            if name in held:
                value = "%d'd%d" % (width, held[name])
            elif any(fnmatch.fnmatch(name, p) for p in patterns) or name not in rtl_names:
                value = "%d'd0" % width
            else:
                value = name
        else:
            value = "%s_gates" % name if name in rtl_names else ""
        connections.append("        .%-14s (%s)" % (name, value))
    lines += [",\n".join(connections), "    );", ""]

    lines += ["    function automatic int differs(input string clock, input string port, input logic [%d:0] rtl,"
              % (widest - 1),
              "                                   input logic [%d:0] gates, input longint shown);" % (widest - 1),
              "        if (gates === rtl)",
              "            return 0;",
              "        if (shown < MISMATCH_LINES)",
              "            $display(\"LOCKSTEP MISMATCH %0.3f ns %s %s rtl %0h gates %0h\", $realtime, clock, port, rtl, gates);",
              "        return 1;",
              "    endfunction",
              ""]

    for clock, reset in DOMAINS.items():
        lines += ["    // %s comparison" % clock,
                  "    bit     %s_released = 1'b0;" % clock,
                  "    longint %s_cycles = 0;" % clock,
                  "    longint %s_mismatches = 0;" % clock,
                  "",
                  "    // Outputs are compared just after each edge, once the zero-delay logic has settled",
                  "    always @(posedge %s or negedge %s) begin" % (clock, clock),
                  "        if (%s && %s)" % (clock, reset),
                  "            %s_released = 1'b1;" % clock,
                  "        if (%s_released) begin" % clock,
                  "            if (%s)" % clock,
                  "                %s_cycles++;" % clock,
                  "            #(%g);" % SETTLE_NS]
        for n in compared:
            lines.append("            %s_mismatches += differs(\"%s\", \"%s\", %d'(%s), %d'(%s_gates), %s_mismatches);"
                         % (clock, clock, n, widest, n, widest, n, clock))
        lines += ["        end", "    end", ""]

    lines += ["    final begin"]
    for clock in DOMAINS:
        lines.append("        $display(\"LOCKSTEP compared %%0d cycles, %%0d mismatches on %s\", %s_cycles, %s_mismatches);"
                     % (clock, clock, clock))
    lines += ["    end", "", "endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


# ------------------------------------------------------------------
# Processes
# ------------------------------------------------------------------

def execute(command, log, timeout, folder=ROOT):
    """Exit code, time-out flag, seconds and peak memory in MB of one command."""
    expired = threading.Event()
    start = time.time()
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, cwd=folder,
                                   start_new_session=True)

        def expire():
            expired.set()
            os.killpg(process.pid, 9)

        timer = threading.Timer(timeout, expire)
        timer.start()
        _, status, usage = os.wait4(process.pid, 0)
        timer.cancel()
        process.returncode = os.waitstatus_to_exitcode(status)
    return process.returncode, expired.is_set(), time.time() - start, usage.ru_maxrss / 1024


def tail(log, count=15):
    with open(log, errors="replace") as stream:
        return "\n    ".join(stream.read().splitlines()[-count:])


def build(files, top, folder, threads, timeout):
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", top, "--Mdir", os.path.join(folder, "obj"),
               "-o", "lockstep_sim", "-j", str(threads), "-CFLAGS", "-O1", "--x-assign", "0", "--x-initial", "0"]
    log = os.path.join(folder, "verilator.log")
    code, expired, seconds, memory = execute(command + files, log, timeout)
    if expired:
        raise RunError("verilator time-out after %.0f s, see %s" % (seconds, log))
    if code != 0:
        raise RunError("verilator failed (exit %d), see %s:\n    %s" % (code, log, tail(log)))
    return os.path.join(folder, "obj", "lockstep_sim"), seconds, memory


def simulate(binary, entry, period, folder, timeout):
    name = entry.replace("+", "").replace(" ", ",").replace("/", "_")
    log = os.path.join(folder, "runs", name + ".log")
    code, expired, seconds, memory = execute([binary] + entry.split() + [period], log, timeout)
    result = {"name": name, "log": log, "seconds": seconds, "memory": memory, "cycles": {}, "mismatches": {},
              "first": None, "error": None, "failure": None}
    with open(log, errors="replace") as stream:
        text = stream.read()

    for cycles, mismatches, clock in SUMMARY.findall(text):
        result["cycles"][clock] = int(cycles)
        result["mismatches"][clock] = int(mismatches)
    first = re.search(r"^LOCKSTEP MISMATCH .*$", text, re.M)
    result["first"] = first.group() if first else None

    if expired:
        result["error"] = "time-out after %.0f s" % seconds
    elif code != 0:
        result["error"] = "exit %d" % code if code > 0 else "killed by signal %d" % -code
    elif TOOL_ERROR.search(text):
        result["error"] = "simulator error: " + TOOL_ERROR.search(text).group()
    elif set(result["cycles"]) != set(DOMAINS):
        result["error"] = "no LOCKSTEP summary for %s" % ", ".join(sorted(set(DOMAINS) - set(result["cycles"])))
    elif "BENCH FAIL" in text:
        result["failure"] = "BENCH FAIL"
    elif not re.search(r"^BENCH PASS$", text, re.M):
        result["error"] = "no BENCH PASS"
    elif any(result["mismatches"].values()):
        result["failure"] = "mismatches"
    elif not all(result["cycles"].values()):
        result["failure"] = "no cycle compared"
    return result


# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------

def check(arguments, folder):
    with open(os.path.join(ROOT, arguments.design)) as stream:
        design = json.load(stream)
    bench = design["bench"]
    needed = [arguments.netlist, SIGNOFF, SRAM_MODEL, scan_flush.CLOCK_GATES]
    needed += [os.path.join(ROOT, f) for f in design["files"] + bench["files"]]
    needed += [os.path.join(ROOT, d) for d in bench["data"]]
    if not bench["plusargs"]:
        raise RunError("%s names no bench run" % arguments.design)
    missing = [path for path in needed if not os.path.exists(path)]
    if missing:
        raise RunError("missing: " + ", ".join(missing))
    for tool in ("verilator", "yosys"):
        if shutil.which(tool) is None:
            raise RunError("%s not found" % tool)

    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "runs"))
    start = time.time()

    modules = read_modules(arguments.netlist)
    cells = sum(len(m.instances) for m in modules.values())
    model_files = write_models(modules, folder)
    models = scan_flush.read_models(model_files)
    print("netlist %s: %d modules, %d instances, read in %.1f s" % (
        arguments.netlist, len(modules), cells, time.time() - start))

    rtl_files, ports, rtl_modules = copy_rtl(design, os.path.join(folder, "rtl"))
    gate_ports = port_widths(modules[TOP])
    found = drivers(modules[TOP], models)
    patterns, _ = inserted_ports()
    compared = []
    for direction, width, name in ports:
        if name not in gate_ports:
            raise RunError("port %s of the RTL is missing in the netlist" % name)
        if gate_ports[name] != (direction, width):
            raise RunError("port %s is %s %d in the RTL and %s %d in the netlist" % (
                name, direction, width, *gate_ports[name]))
        if direction != "output":
            continue
        if any(fnmatch.fnmatch(name, p) for p in patterns):
            bits = ["%s[%d]" % (name, i) for i in range(width)] if width > 1 else [name]
            if not all(is_tied(bit, found, models) for bit in bits):
                print("%s not compared: the netlist drives it from the scan chains" % name)
                continue
        compared.append(name)
    print("compared outputs: %s" % ", ".join(compared))

    edits = corrupt(modules, models) if arguments.corrupt else []
    netlist_copy = os.path.join(folder, GATES_TOP + ".v")
    write_netlist(arguments.netlist, modules, edits, netlist_copy, rtl_modules)
    del modules, found

    wrapper = os.path.join(folder, "sie_lockstep.sv")
    write_wrapper(wrapper, ports, gate_ports, compared)

    files = model_files + rtl_files + [netlist_copy, wrapper] + [os.path.join(ROOT, f) for f in bench["files"]]
    binary, seconds, build_memory = build(files, bench["top"], folder, arguments.threads, arguments.build_timeout)
    print("build: %.0f s, peak %.0f MB" % (seconds, build_memory))

    period = "+period_ns=%g" % design["clocks"][0]["period_ns"]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        results = list(pool.map(lambda entry: simulate(binary, entry, period, folder, arguments.timeout),
                                bench["plusargs"]))
    return results, build_memory


def report(results):
    clocks = list(DOMAINS)
    print()
    print("  %-22s %11s %10s %11s %10s %8s %7s  %s" % (
        "run", clocks[0], "mismatch", clocks[1], "mismatch", "seconds", "MB", "result"))
    for r in results:
        counts = []
        for clock in clocks:
            counts += [str(r["cycles"].get(clock, "-")), str(r["mismatches"].get(clock, "-"))]
        verdict = r["error"] or r["failure"] or "pass"
        print("  %-22s %11s %10s %11s %10s %8.0f %7.0f  %s" % (
            r["name"], counts[0], counts[1], counts[2], counts[3], r["seconds"], r["memory"], verdict))
    print()
    for r in results:
        if r["first"]:
            print("  %s: %s" % (r["name"], r["first"]))
        if r["error"] or r["failure"]:
            print("  %s: %s, see %s" % (r["name"], r["error"] or r["failure"], r["log"]))


def main():
    parser = argparse.ArgumentParser(
        description="Run the bench on the RTL and a gate netlist side by side and compare every output.")
    parser.add_argument("netlist")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "lockstep"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--design", default="design.json", help="design file of the RTL to compare with")
    parser.add_argument("--corrupt", action="store_true",
                        help="change one gate of a datapath register in the netlist copy; the check must then fail")
    parser.add_argument("--timeout", type=float, default=1800, help="seconds for each bench run")
    parser.add_argument("--build-timeout", type=float, default=3600, help="seconds for the Verilator build")
    arguments = parser.parse_args()

    start = time.time()
    folder = os.path.join(arguments.work, "corrupt" if arguments.corrupt else "check")
    try:
        results, build_memory = check(arguments, folder)
    except Exception as error:
        memory = max(resource.getrusage(r).ru_maxrss for r in (resource.RUSAGE_SELF, resource.RUSAGE_CHILDREN))
        print("LOCKSTEP ERROR: %s" % (error if isinstance(error, (CheckError, RunError)) else repr(error)))
        print("LOCKSTEP took %.0f s, peak memory %.0f MB" % (time.time() - start, memory / 1024))
        sys.exit(2)

    report(results)
    errors = [r for r in results if r["error"]]
    failures = [r for r in results if r["failure"]]
    run_memory = max(r["memory"] for r in results)
    cost = "%.0f s, peak memory %.0f MB in the build and %.0f MB a run, %d runs at once" % (
        time.time() - start, build_memory, run_memory, min(arguments.threads, len(results)))
    cycles = ", ".join("%d %s cycles" % (sum(r["cycles"].get(c, 0) for r in results), c) for c in DOMAINS)

    if errors:
        print("LOCKSTEP ERROR: %d of %d runs did not finish with a result, %s" % (len(errors), len(results), cost))
        sys.exit(2)
    if failures:
        mismatches = sum(sum(r["mismatches"].values()) for r in results)
        print("LOCKSTEP FAIL: %d of %d runs fail, %d mismatches%s, %s" % (
            len(failures), len(results), mismatches, " (netlist corrupted)" if arguments.corrupt else "", cost))
        sys.exit(1)
    print("LOCKSTEP PASS: %d runs, %s compared without mismatch, %s" % (len(results), cycles, cost))


if __name__ == "__main__":
    main()
