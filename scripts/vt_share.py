#!/usr/bin/env python3
# ------------------------------------------------------------------
# vt_share.py   Threshold-voltage share of the cells in a netlist
# ------------------------------------------------------------------

import argparse
import collections
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--slvt-limit", type=float, default=35.0, help="largest SLVT share in percent")
arguments = parser.parse_args()

counts = collections.Counter()
cell = re.compile(r"^\s*\w+_ASAP7_75t_(L|R|SL|SRAM)\s")
with open(arguments.netlist) as netlist:
    for line in netlist:
        match = cell.match(line)
        if match:
            counts[FLAVOURS[match.group(1)]] += 1

total = sum(counts.values())
if total == 0:
    print("VT SHARE FAIL: no ASAP7 cells found in %s" % arguments.netlist)
    sys.exit(1)

for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
    print("%-5s %8d  %5.1f%%" % (flavour, counts[flavour], 100.0 * counts[flavour] / total))

share = 100.0 * counts["SLVT"] / total
if share > arguments.slvt_limit:
    print("VT SHARE FAIL: SLVT %.1f%% of %d cells, limit %.1f%%" % (share, total, arguments.slvt_limit))
    sys.exit(1)
print("VT SHARE PASS: SLVT %.1f%% of %d cells, limit %.1f%%" % (share, total, arguments.slvt_limit))
