#!/usr/bin/env python3
# ------------------------------------------------------------------
# view_arcs.py   Port arcs of a Liberty view, as the integration datasheet gives them
# ------------------------------------------------------------------
"""Reads a timing view written by make views and prints, for each port or bus of the block, the
largest setup and hold constraint at its clock pin over its bits and both edges, and the largest
clock to output over its bits and both edges at 5 fF beyond the pin's own wire (the view's table
interpolated there). These are the figures of the port budget table of the integration datasheet,
section 5.2. The view must hold every port group named below, with every arc; a missing group, bit
or table fails.

Run as: python3 scripts/view_arcs.py build/flow/views/sie_ss.lib
"""

import re
import sys

GROUPS = {
    "in_data": "in", "in_valid": "in", "in_ready": "out", "rst_core_n": "in",
    "scan_in": "in", "scan_out": "out", "eg_data": "out", "eg_valid": "out", "eg_last": "out",
    "eg_ready": "in", "rst_fabric_n": "in",
}
# scan_in[11] and scan_out[11] are on clk_fabric and listed apart
FABRIC_SCAN = {"scan_in[11]", "scan_out[11]"}
EXTRA_LOAD_FF = 5.0


def fail(message):
    print(f"view_arcs: FAIL {message}")
    sys.exit(1)


def interpolate(index, values, x):
    if len(index) != len(values) or len(index) < 2:
        fail("a table without matching index and values")
    for i in range(len(index) - 1):
        if x <= index[i + 1] or i == len(index) - 2:
            x0, x1, y0, y1 = index[i], index[i + 1], values[i], values[i + 1]
            return y0 + (x - x0) * (y1 - y0) / (x1 - x0)
    return values[-1]


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]


def main():
    if len(sys.argv) != 2:
        fail("give one Liberty view")
    text = open(sys.argv[1]).read()
    # Each pin group up to the next pin, bus or the end of the cell
    pins = list(re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M))
    if not pins:
        fail("no pin in the view")
    results = {}
    for number, match in enumerate(pins):
        name = match.group(1)
        end = pins[number + 1].start() if number + 1 < len(pins) else len(text)
        body = text[match.start():end]
        base = re.sub(r"\[\d+\]$", "", name)
        group = name if name in FABRIC_SCAN else base
        if base not in GROUPS:
            continue
        capacitance = re.search(r"capacitance\s*:\s*([-\d.]+)", body)
        if not capacitance:
            fail(f"{name} has no capacitance")
        entry = results.setdefault(group, {"bits": 0, "setup": None, "hold": None, "output": None, "clock": None})
        entry["bits"] += 1
        timings = re.findall(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S)
        if not timings:
            fail(f"{name} has no timing arc")
        for timing in timings:
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing).group(1)
            clock = re.search(r'related_pin\s*:\s*"([^"]+)"', timing).group(1)
            entry["clock"] = clock
            if kind in ("setup_rising", "hold_rising"):
                values = [max(numbers(v)) for v in re.findall(r"(?:rise|fall)_constraint\([^)]*\)\s*\{\s*values\(([^)]*)\)", timing)]
                if len(values) != 2:
                    fail(f"{name} {kind} without a rise and a fall constraint")
                key = "setup" if kind.startswith("setup") else "hold"
                value = max(values)
                entry[key] = value if entry[key] is None else max(entry[key], value)
            elif kind == "rising_edge":
                load = float(capacitance.group(1)) + EXTRA_LOAD_FF
                delays = []
                for table in ("cell_rise", "cell_fall"):
                    found = re.search(table + r'\([^)]*\)\s*\{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\)', timing)
                    if not found:
                        fail(f"{name} has no {table} table")
                    delays.append(interpolate(numbers(found.group(1)), numbers(found.group(2)), load))
                value = max(delays)
                entry["output"] = value if entry["output"] is None else max(entry["output"], value)
    wanted = set(GROUPS) | FABRIC_SCAN
    missing = sorted(wanted - set(results))
    if missing:
        fail(f"no arcs for {', '.join(missing)}")
    print(f"{'port':16s} {'bits':>4s} {'clock':12s} {'setup':>8s} {'hold':>8s} {'clock to output':>16s}")
    for group in sorted(results):
        entry = results[group]
        direction = GROUPS[re.sub(r"\[\d+\]$", "", group)]
        if direction == "in" and (entry["setup"] is None or entry["hold"] is None):
            fail(f"{group} lacks a setup or hold arc")
        if direction == "out" and entry["output"] is None:
            fail(f"{group} lacks a clock to output arc")
        bits = entry["bits"]
        show = lambda value: "" if value is None else f"{value:.1f}"
        print(f"{group:16s} {bits:4d} {entry['clock']:12s} {show(entry['setup']):>8s} {show(entry['hold']):>8s} "
              f"{show(entry['output']):>16s}")


main()
