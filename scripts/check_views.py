# ------------------------------------------------------------------
# check_views.py   Hand-off views read back and compared
# ------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

import klayout.db as db

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
VIEW_FILES = (["sie.gds", "sie.lef", "sie.v"]
              + [f"sie_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
              + [f"sie_{mode}.sdc" for mode in MODES])

# Liberty arcs against the block's own timing, in ps. The model comes from the same timer and
# parasitics, so only the interpolation of the output tables and the port wires' resistance are
# left, under 1 ps on this block.
TOLERANCE_PS = 2.0
OUTPUT_LOAD_FF = 5.0

# Stream layer of the die boundary in the kit's layer map
BOUNDARY_LAYER = (235, 0)

SDC_COMMANDS = {
    "current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_false_path", "set_load",
    "set_driving_cell", "set_case_analysis", "set_timing_derate",
}

failures = []


def fail(message):
    failures.append(message)
    print(f"check_views: FAIL {message}")


def cannot_run(message):
    print(f"check_views: cannot run, {message}")
    sys.exit(2)


# ------------------------------------------------------------------
# Views, or a copy with one fault
# ------------------------------------------------------------------

def prepare(build, work, fault, probe_netlist):
    views = os.path.join(build, "views")
    for name in VIEW_FILES:
        if not os.path.isfile(os.path.join(views, name)):
            cannot_run(f"{views}/{name} does not exist")
    if not os.path.isfile(os.path.join(build, "6_final.odb")):
        cannot_run(f"{build}/6_final.odb does not exist")
    if fault is None:
        return views

    # The copy links every view but the broken one
    faulty = os.path.join(work, "views")
    shutil.rmtree(faulty, ignore_errors=True)
    os.makedirs(faulty)
    broken = {"moved-pin": "sie.lef", "missing-port": "sie_func.sdc", "swapped-corner": "sie_ff.lib",
              "used-spare": "sie.v"}[fault]
    for name in VIEW_FILES:
        if name != broken:
            os.symlink(os.path.abspath(os.path.join(views, name)), os.path.join(faulty, name))

    if fault == "moved-pin":
        # in_valid 0.144 um north along the west edge
        text = open(os.path.join(views, "sie.lef")).read()
        head, pin, tail = re.match(r"(.*?)(  PIN in_valid\n.*?  END in_valid\n)(.*)", text, re.S).groups()
        pin = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;",
                     lambda m: "RECT  %s %.3f %s %.3f ;" % (m.group(1), float(m.group(2)) + 0.144,
                                                          m.group(3), float(m.group(4)) + 0.144), pin)
        open(os.path.join(faulty, broken), "w").write(head + pin + tail)
    elif fault == "missing-port":
        text = open(os.path.join(views, "sie_func.sdc")).read()
        text += "\nset_input_delay 578.0000 -clock [get_clocks {clk_core}] -max [get_ports {in_spare}]\n"
        open(os.path.join(faulty, broken), "w").write(text)
    elif fault == "used-spare":
        # A netlist written from a copy of the database in which one spare flop is in use
        if probe_netlist is None or not os.path.isfile(probe_netlist):
            cannot_run(f"the used-spare fault needs --probe-netlist, {probe_netlist} does not exist")
        shutil.copyfile(probe_netlist, os.path.join(faulty, broken))
    elif fault == "swapped-corner":
        text = open(os.path.join(views, "sie_ss.lib")).read()
        open(os.path.join(faulty, broken), "w").write(text.replace("library (sie_ss)", "library (sie_ff)", 1))
    return faulty


# ------------------------------------------------------------------
# OpenROAD sessions
# ------------------------------------------------------------------

def session(name, part, build, views, work, threads, **settings):
    out = os.path.join(work, f"{name}.tsv")
    log = os.path.join(work, f"{name}.log")
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ, CHECK_PART=part, CHECK_BUILD=build, CHECK_VIEWS=views,
                       CHECK_WORK=work, CHECK_OUT=out, **settings)
    started = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-threads", str(threads), "-no_init", "-exit",
                                 "scripts/check_views.tcl"],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - started
    rows = [line.rstrip("\n").split("\t") for line in open(out)] if os.path.exists(out) else []
    if status != 0 or not rows or rows[-1] != ["done"]:
        cannot_run(f"the {name} session stopped (exit {status}), see {log}")
    for row in rows:
        if row[0] == "FAIL":
            fail(row[1])
    print(f"check_views: {name} session {seconds:.0f} s")
    return rows, log


# ------------------------------------------------------------------
# Outline and pins: GDS, LEF and the database
# ------------------------------------------------------------------

def check_layout(build, views, work, threads):
    rows, _ = session("lef", "lef", build, views, work, threads)
    facts = {row[0]: row[1:] for row in rows}
    die = [float(value) for value in facts["die"]]
    print(f"check_views: die {die}, LEF size {facts.get('lef_size')}, "
          f"pins {facts.get('pins')}, obstructions {facts.get('obstructions')}")

    layout = db.Layout()
    layout.read(os.path.join(views, "sie.gds"))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "sie":
        fail(f"the GDS top cells are {[cell.name for cell in tops]}, not sie alone")
        return
    top = tops[0]
    boxes = {"extent": top.dbbox()}
    boundary = layout.find_layer(*BOUNDARY_LAYER)
    if boundary is None:
        fail("the GDS has no boundary layer %d/%d" % BOUNDARY_LAYER)
    else:
        boxes["boundary"] = top.dbbox_per_layer(boundary)
    for kind, box in boxes.items():
        outline = [box.left, box.bottom, box.right, box.top]
        print(f"check_views: GDS {kind} {outline}")
        if any(abs(have - want) > 0.0005 for have, want in zip(outline, die)):
            fail(f"GDS {kind} {outline} is not the die {die}")


# ------------------------------------------------------------------
# Netlist ports against LEF pins
# ------------------------------------------------------------------

def verilog_ports(path):
    with open(path) as handle:
        header = ""
        for line in handle:
            header += line
            if ");" in line:
                break
        body = ""
        for line in handle:
            if not re.match(r"\s*(input|output|inout)\b", line):
                if body:
                    break
                continue
            body += line
    ports = {}
    for direction, width, names in re.findall(r"(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.replace("\n", " ").split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def check_netlist(views):
    lef = open(os.path.join(views, "sie.lef")).read()
    pins = {name: direction.lower()
            for name, direction in re.findall(r"  PIN (\S+)\n    DIRECTION (\w+) ;", lef)}
    signal_pins = {name: direction for name, direction in pins.items() if name not in ("VDD", "VSS")}
    ports = verilog_ports(os.path.join(views, "sie.v"))
    print(f"check_views: netlist ports {len(ports)}, LEF signal pins {len(signal_pins)}")
    if ports != signal_pins:
        only_netlist = sorted(set(ports) - set(signal_pins))[:5]
        only_lef = sorted(set(signal_pins) - set(ports))[:5]
        fail(f"netlist ports and LEF pins differ (netlist only {only_netlist}, LEF only {only_lef})")


# ------------------------------------------------------------------
# Liberty against the block's timing at its corner
# ------------------------------------------------------------------

def liberty_groups(text):
    """Nested (name, args, attributes, children) of a Liberty file."""
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!*]+|[{}():;,]', text.replace("\\\n", " "))
    position = 0

    def group():
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                attributes[name] = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                position += 1
                args = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_children = group()
                    position += 1
                    children.append((name, args, inner_attributes, inner_children))
                else:
                    attributes.setdefault(name, args)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                position += 1
        return attributes, children

    return group()[1]


def table_value(group, load):
    values = [float(value) for value in " ".join(group[2]["values"]).replace(",", " ").split()]
    if "index_1" not in group[2]:
        return values[0]
    index = [float(value) for value in " ".join(group[2]["index_1"]).replace(",", " ").split()]
    for low, high, low_value, high_value in zip(index, index[1:], values, values[1:]):
        if low <= load <= high:
            return low_value + (load - low) * (high_value - low_value) / (high - low)
    raise ValueError(f"load {load} outside {index}")


def liberty_arcs(path):
    library = liberty_groups(open(path).read())[0]
    cell = next(child for child in library[3] if child[0] == "cell")
    pins = [child for child in cell[3] if child[0] == "pin"]
    for bus in (child for child in cell[3] if child[0] == "bus"):
        pins += [child for child in bus[3] if child[0] == "pin"]
    arcs = {}
    for pin in pins:
        # The model gives an output's wire inside the block as the pin's capacitance, which a
        # timer adds to the load of the chip's net
        load = OUTPUT_LOAD_FF + float(pin[2].get("capacitance", 0.0))
        for timing in (child for child in pin[3] if child[0] == "timing"):
            kind = timing[2]["timing_type"]
            related = timing[2].get("related_pin", pin[1][0])
            for table in timing[3]:
                edge = {"rise_constraint": "rise", "fall_constraint": "fall",
                        "cell_rise": "rise", "cell_fall": "fall"}.get(table[0])
                if edge:
                    arcs[(pin[1][0], kind, related, edge)] = table_value(table, load)
    return arcs


def clock_latencies(path):
    """{(clock, edge): (min, max)} from report_clock_latency."""
    found = {}
    clock = edge = None
    for line in open(path):
        words = line.split()
        if line.startswith("Clock "):
            clock = words[1]
        elif len(words) == 3 and words[1] == "->":
            edge = words[0]
        elif len(words) == 3 and words[2] == "latency" and clock:
            found[(clock, edge)] = (float(words[0]), float(words[1]))
    return found


def model_sdc(views, work, corner):
    # The Liberty view is nominal: write_timing_model leaves derates and uncertainty to the
    # chip's own analysis. Port delays go to 0 at the clock's edge, so that slack reads as the
    # constraint at the clock pin.
    lines = []
    for line in open(os.path.join(views, "sie_func.sdc")):
        if re.match(r"set_(driving_cell|timing_derate|clock_uncertainty)\b", line):
            continue
        if re.match(r"set_(input|output)_delay\b", line):
            line = re.sub(r"^(set_\w+_delay) \S+ ", r"\1 0 ", line)
            line = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line)
        lines.append(line)
    path = os.path.join(work, f"model_{corner}.sdc")
    open(path, "w").writelines(lines)
    return path


def check_liberty(build, views, work, threads, corner):
    rows, _ = session(f"liberty_{corner}", "liberty", build, views, work, threads,
                      CHECK_CORNER=corner.upper(), CHECK_SDC=model_sdc(views, work, corner))
    measured = {}
    output_spread = 0.0
    early = {}
    for row in rows:
        if row[0] == "input":
            port, edge, side, clock, role, value = row[1:7]
            if role in ("setup", "hold"):
                kind = "setup_rising" if side == "max" else "hold_rising"
                measured[(port, kind, clock, edge)] = float(value)
        elif row[0] == "output":
            port, edge, side, clock, value = row[1:6]
            if side == "max":
                measured[(port, "rising_edge", clock, edge)] = float(value)
            else:
                early[(port, edge)] = float(value)
        elif row[0] == "latency_report":
            for (clock, edge), (low, high) in clock_latencies(row[1]).items():
                measured[(clock, "min_clock_tree_path", clock, edge)] = low
                measured[(clock, "max_clock_tree_path", clock, edge)] = high
    for (port, kind, clock, edge), value in measured.items():
        if kind == "rising_edge" and (port, edge) in early:
            output_spread = max(output_spread, value - early[(port, edge)])

    arcs = liberty_arcs(os.path.join(views, f"sie_{corner}.lib"))
    if not arcs or not measured:
        fail(f"sie_{corner}.lib has {len(arcs)} arcs and the block {len(measured)} measured ones")
    worst = 0.0
    for key in sorted(set(arcs) | set(measured)):
        if key not in arcs:
            fail(f"sie_{corner}.lib has no {key[1]} arc {key[3]} for {key[0]} from {key[2]}")
        elif key not in measured:
            fail(f"sie_{corner}.lib has a {key[1]} arc {key[3]} for {key[0]} that the block's timing lacks")
        else:
            difference = arcs[key] - measured[key]
            worst = max(worst, abs(difference))
            if abs(difference) > TOLERANCE_PS:
                fail(f"sie_{corner}.lib {key[1]} {key[3]} {key[0]}: {arcs[key]:.2f} ps, "
                     f"the block {measured[key]:.2f} ps")
    print(f"check_views: sie_{corner}.lib {len(arcs)} arcs, {len(measured)} measured, "
          f"worst difference {worst:.3f} ps (limit {TOLERANCE_PS} ps); "
          f"outputs change up to {output_spread:.1f} ps before the view's clock-to-output")


# ------------------------------------------------------------------
# Constraints of each mode
# ------------------------------------------------------------------

def check_sdc_text(path):
    name = os.path.basename(path)
    command = None
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        # Names in braces may hold $, as synthesis names registers so
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        if "$" in bare or re.search(r"\b(source|expr|if|proc|set|foreach)\b\s", bare):
            fail(f"{name}:{number} is not a resolved value: {line.strip()[:80]}")
        if command is None:
            command = line.split()[0]
            if command not in SDC_COMMANDS:
                fail(f"{name}:{number} uses {command}")
        if not line.rstrip().endswith("\\"):
            command = None


def check_sdc(build, views, work, threads, mode):
    check_sdc_text(os.path.join(views, f"sie_{mode}.sdc"))
    rows, log = session(f"sdc_{mode}", "sdc", build, views, work, threads, CHECK_MODE=mode)
    reading = False
    messages = []
    for line in open(log):
        if "check_views: reading SDC" in line:
            reading = True
        elif "check_views: SDC read" in line:
            reading = False
        elif reading and re.search(r"WARNING|ERROR|Error", line):
            messages.append(line.strip())
    for message in messages[:10]:
        fail(f"sie_{mode}.sdc: {message}")
    report = next(row[1] for row in rows if row[0] == "check_setup")
    unused_spare_pins = next(row[1] for row in rows if row[0] == "unclocked_unused_spare_pins")
    problems = [line.rstrip() for line in open(report) if line.strip()]
    for line in problems[:10]:
        fail(f"sie_{mode}.sdc check_setup: {line}")
    print(f"check_views: sie_{mode}.sdc {len(messages)} messages while read, "
          f"check_setup {len(problems)} lines, {unused_spare_pins} unclocked pins of unused spares passed")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--fault", choices=["moved-pin", "missing-port", "swapped-corner", "used-spare"])
    parser.add_argument("--probe-netlist", help="netlist with a spare in use, for the used-spare fault")
    arguments = parser.parse_args()

    build = os.path.abspath(arguments.build)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    views = prepare(build, work, arguments.fault, arguments.probe_netlist)

    # A fault run reads back only the view that was broken
    if arguments.fault in (None, "moved-pin"):
        check_layout(build, views, work, arguments.threads)
        check_netlist(views)
    if arguments.fault in (None, "missing-port", "used-spare"):
        for mode in MODES if arguments.fault is None else ("func",):
            check_sdc(build, views, work, arguments.threads, mode)
    if arguments.fault in (None, "swapped-corner"):
        for corner in CORNERS if arguments.fault is None else ("ff",):
            check_liberty(build, views, work, arguments.threads, corner)

    if failures:
        print(f"check_views: FAIL, {len(failures)} problems")
        sys.exit(1)
    print("check_views: PASS")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, StopIteration, IndexError) as error:
        cannot_run(f"{type(error).__name__}: {error}")
