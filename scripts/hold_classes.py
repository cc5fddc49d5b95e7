#!/usr/bin/env python3
# ------------------------------------------------------------------
# hold_classes.py   Hold lost between two timing reads of the same netlist, by endpoint class
# ------------------------------------------------------------------
"""Compares two CSV files of scripts/hold_endpoints.tcl (an estimate and the extracted routing
of the same netlist) and prints the hold lost per endpoint class: SRAM inputs, registers fed by
an input port (from the list of scripts/scan_heads.tcl) and the rest. With --heads and --def it
also prints a table of the scan chain heads: their port, place, clock latencies and slack.

Run as: python3 scripts/hold_classes.py --estimate grt.csv --routed routed.csv --port-fed port_fed.txt
        [--heads heads.out --def 6_final.def]
"""

import argparse
import csv
import re
import statistics
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--estimate", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--port-fed", required=True)
parser.add_argument("--heads")
parser.add_argument("--def", dest="def_path")
parser.add_argument("--under", type=float, default=40.0, help="routed slack (ps) under which endpoints count")
arguments = parser.parse_args()


def read(path):
    with open(path) as source:
        rows = {row["endpoint"]: float(row["hold_ps"]) for row in csv.DictReader(source)}
    if not rows:
        sys.exit(f"hold_classes: no endpoint in {path}")
    return rows


estimate = read(arguments.estimate)
routed = read(arguments.routed)
with open(arguments.port_fed) as source:
    port_fed = {line.split()[1] for line in source if line.strip()}
if not port_fed:
    sys.exit("hold_classes: empty port list")

missing = [name for name in routed if name not in estimate]
if missing:
    sys.exit(f"hold_classes: {len(missing)} routed endpoints are not in the estimate, e.g. {missing[0]}")


def endpoint_class(name):
    if "/u_ram/" in name:
        return "SRAM inputs"
    if name in port_fed:
        return "input port to register"
    return "register to register"


losses = {}
for name, slack in routed.items():
    if slack < arguments.under:
        losses.setdefault(endpoint_class(name), []).append(estimate[name] - slack)

print(f"hold lost from estimate to routing, endpoints under {arguments.under:g} ps routed (ps)")
print(f"{'class':26s} {'endpoints':>9s} {'median':>7s} {'p95':>7s} {'p99':>7s} {'max':>7s}")
for name in ("register to register", "input port to register", "SRAM inputs"):
    values = sorted(losses.get(name, []))
    if not values:
        sys.exit(f"hold_classes: no endpoint in class {name}")
    count = len(values)
    print(f"{name:26s} {count:9d} {statistics.median(values):7.2f} {values[max(0, int(0.95 * count) - 1)]:7.2f} "
          f"{values[max(0, int(0.99 * count) - 1)]:7.2f} {values[-1]:7.2f}")

worst = sorted(routed, key=routed.get)[:200]
values = sorted(estimate[name] - routed[name] for name in worst)
print(f"worst 200 routed endpoints: loss median {statistics.median(values):.2f}, p95 {values[189]:.2f}, "
      f"max {values[-1]:.2f} ps")

if arguments.heads:
    text = open(arguments.heads).read()
    reports = text.split("Startpoint:")[1:]
    heads = [line for line in text.splitlines() if line.startswith("head ")]
    if len(reports) != len(heads) or not heads:
        sys.exit("hold_classes: the chain head reports can't be read")
    rows = []
    for report, head in zip(reports, heads):
        latencies = re.findall(r"^\s*([\d.]+)\s+[\d.]+\s+clock network delay", report, re.M)
        match = re.match(r"head (\S+) pin \(([\d.]+),([\d.]+)\) -> (\S+) slack (\S+)", head)
        if len(latencies) != 2 or not match:
            sys.exit(f"hold_classes: unread chain head report: {head}")
        rows.append((match.group(1), float(match.group(2)), float(match.group(3)), match.group(4),
                     float(match.group(5)), float(latencies[0]), float(latencies[1])))
    places = {}
    if arguments.def_path:
        wanted = {row[3].rsplit("/", 1)[0].replace("[", "\\[").replace("]", "\\]"): row[3].rsplit("/", 1)[0]
                  for row in rows}
        with open(arguments.def_path) as source:
            for line in source:
                fields = line.split()
                if len(fields) > 1 and fields[0] == "-" and fields[1] in wanted:
                    match = re.search(r"\( (\d+) (\d+) \)", line)
                    places[wanted[fields[1]]] = (int(match.group(1)) / 1000, int(match.group(2)) / 1000)
    print()
    print(f"{'port':12s} {'pin (um)':13s} {'chain head':52s} {'head (um)':14s} {'ref':>7s} {'capture':>7s} "
          f"{'dist':>6s} {'slack':>7s}")
    for port, x, y, endpoint, slack, reference, capture in sorted(
            rows, key=lambda row: int(re.search(r"\[(\d+)\]", row[0]).group(1))):
        instance = endpoint.rsplit("/", 1)[0]
        head_x, head_y = places.get(instance, (float("nan"), float("nan")))
        short = re.sub(r"\$_\w+_", "", endpoint)
        print(f"{port:12s} ({x:5.1f},{y:4.1f}) {short:52s} ({head_x:5.1f},{head_y:5.1f}) {reference:7.2f} "
              f"{capture:7.2f} {abs(head_x - x) + abs(head_y - y):6.1f} {slack:7.2f}")
