# ------------------------------------------------------------------
# route_markers.py   Detailed-route markers binned against cell density
# ------------------------------------------------------------------

import argparse
import bisect
import collections
import csv
import math
import os
import re
import sys

import odb

parser = argparse.ArgumentParser(
    prog="route_markers.py",
    description="Bins the markers of a detailed-route report over the die, next to the "
                "cells, pins, hold buffers, clock gates and SRAM area of the routed database, "
                "and draws them. Run it as: openroad -python -no_init scripts/route_markers.py "
                "--report 5_2_route_drc.rpt --db 5_2_route.odb --csv bins.csv --png bins.png")
parser.add_argument("--report", required=True, help="marker report of detailed_route -output_drc")
parser.add_argument("--db", required=True, help="routed database the report belongs to")
parser.add_argument("--csv", required=True, help="table of bins to write")
parser.add_argument("--png", help="picture to write (KLayout renders it)")
parser.add_argument("--bin", type=float, default=10.0, help="bin edge in um")
parser.add_argument("--edge", type=float, default=5.0, help="distance from an SRAM edge in um counted as near it")
parser.add_argument("--seam-gcells", type=int, default=7, help="edge of a first-pass router worker in gcells")
parser.add_argument("--seam-distance", type=float, default=0.2, help="distance from a worker seam in um counted as on it")
parser.add_argument("--top", type=int, default=10, help="bins listed in the summary")
parser.add_argument("--width", type=int, default=2400, help="picture width in pixels")
arguments = parser.parse_args()


# openroad -python prints a traceback for SystemExit, so a failure leaves through os._exit
def fail(message):
    print("route_markers: FAIL %s" % message)
    sys.stdout.flush()
    os._exit(1)


# ------------------------------------------------------------------
# Marker report
# ------------------------------------------------------------------

TYPE_LINE = re.compile(r"^violation type:\s*(\S.*?)\s*$")
SOURCE_LINE = re.compile(r"^\s+srcs:(.*)$")
BOX_LINE = re.compile(r"^\s+bbox = \(\s*([-\d.]+),\s*([-\d.]+)\) - \(\s*([-\d.]+),\s*([-\d.]+)\) on Layer (\S+)\s*$")

markers = []
current = None
try:
    report = open(arguments.report)
except OSError as error:
    fail("cannot read %s (%s)" % (arguments.report, error.strerror))
with report:
    for number, line in enumerate(report, 1):
        if not line.strip():
            continue
        match = TYPE_LINE.match(line)
        if match:
            if current is not None:
                fail("%s:%d: marker of type %s has no bbox" % (arguments.report, number - 1, current["type"]))
            current = {"type": match.group(1), "sources": []}
            continue
        match = SOURCE_LINE.match(line)
        if match and current is not None:
            current["sources"] = match.group(1).split()
            continue
        match = BOX_LINE.match(line)
        if match and current is not None:
            x1, y1, x2, y2 = (float(value) for value in match.group(1, 2, 3, 4))
            current.update(x=(x1 + x2) / 2, y=(y1 + y2) / 2, layer=match.group(5))
            markers.append(current)
            current = None
            continue
        fail("%s:%d: unparsed line: %s" % (arguments.report, number, line.rstrip()))
if current is not None:
    fail("%s: last marker has no bbox" % arguments.report)
if not markers:
    fail("%s holds no markers" % arguments.report)

types = sorted(collections.Counter(marker["type"] for marker in markers))
layers = sorted({marker["layer"] for marker in markers}, key=lambda name: (name[0], int(name[1:]) if name[1:].isdigit() else 0))

# ------------------------------------------------------------------
# Routed database
# ------------------------------------------------------------------

if not os.path.isfile(arguments.db):
    fail("no database at %s" % arguments.db)
database = odb.dbDatabase.create()
if odb.read_db(database, arguments.db) is None or database.getChip() is None:
    fail("cannot read %s" % arguments.db)
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_width = die.dx() / micron
die_height = die.dy() / micron

step = arguments.bin
columns = int(math.ceil(die_width / step - 1e-9))
rows = int(math.ceil(die_height / step - 1e-9))


def bin_of(x, y):
    column = min(columns - 1, max(0, int(x // step)))
    row = min(rows - 1, max(0, int(y // step)))
    return column, row


def unit_of(name):
    name = name.replace("\\", "")
    if name.startswith(("clkbuf", "clkload", "delaybuf")):
        return "clock tree"
    parts = name.split("/")
    if len(parts) == 1:
        return "top"
    if parts[0] == "u_mult_array" and len(parts) > 2:
        return "/".join(parts[:2])
    return parts[0]


cells = collections.Counter()
pins = collections.Counter()
holds = collections.Counter()
gates = collections.Counter()
sram_pins = collections.Counter()
units = collections.defaultdict(collections.Counter)
srams = []
hold_nets = set()

for instance in block.getInsts():
    master = instance.getMaster()
    box = instance.getBBox()
    if master.isBlock():
        srams.append((instance.getName(), box.xMin() / micron, box.yMin() / micron,
                      box.xMax() / micron, box.yMax() / micron))
        for iterm in instance.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
                continue
            found, x, y = iterm.getAvgXY()
            if found:
                sram_pins[bin_of(x / micron, y / micron)] += 1
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    where = bin_of((box.xMin() + box.xMax()) / 2 / micron, (box.yMin() + box.yMax()) / 2 / micron)
    name = instance.getName()
    cells[where] += 1
    units[where][unit_of(name)] += 1
    pins[where] += sum(1 for iterm in instance.getITerms()
                       if iterm.getSigType() not in ("POWER", "GROUND"))
    if "hold" in name.split("/")[-1]:
        holds[where] += 1
        for iterm in instance.getITerms():
            if iterm.getNet() is not None and iterm.getSigType() == "SIGNAL":
                hold_nets.add(iterm.getNet().getName().replace("\\", ""))
    if master.getName().startswith("ICG"):
        gates[where] += 1
if not srams:
    fail("%s holds no SRAM macro" % arguments.db)
if not cells:
    fail("%s holds no placed cells" % arguments.db)


# The first routing pass works in boxes of seven gcells, and markers pile up on their seams
grid = block.getGCellGrid()
if grid is None or not grid.getGridX() or not grid.getGridY():
    fail("%s holds no gcell grid" % arguments.db)
seams_x = [value / micron for value in grid.getGridX()[::arguments.seam_gcells]]
seams_y = [value / micron for value in grid.getGridY()[::arguments.seam_gcells]]


def seam_distance(seams, value):
    position = bisect.bisect_left(seams, value)
    return min(abs(value - seams[index]) for index in (position - 1, position) if 0 <= index < len(seams))


def sram_share(column, row):
    x0, y0 = column * step, row * step
    x1, y1 = min(die_width, x0 + step), min(die_height, y0 + step)
    covered = 0.0
    for _, left, bottom, right, top in srams:
        covered += max(0.0, min(x1, right) - max(x0, left)) * max(0.0, min(y1, top) - max(y0, bottom))
    return covered / ((x1 - x0) * (y1 - y0))


def edge_distance(x, y):
    best = None
    best_name = ""
    for name, left, bottom, right, top in srams:
        if left <= x <= right and bottom <= y <= top:
            distance = min(x - left, right - x, y - bottom, top - y)
        else:
            distance = math.hypot(max(left - x, 0.0, x - right), max(bottom - y, 0.0, y - top))
        if best is None or distance < best:
            best, best_name = distance, name
    return best, best_name


# ------------------------------------------------------------------
# Markers per bin
# ------------------------------------------------------------------

by_type = collections.defaultdict(collections.Counter)
by_layer = collections.defaultdict(collections.Counter)
on_hold_nets = collections.Counter()
on_seams = collections.Counter()
near_edge = 0
near_by_sram = collections.Counter()
for marker in markers:
    where = bin_of(marker["x"], marker["y"])
    if min(seam_distance(seams_x, marker["x"]), seam_distance(seams_y, marker["y"])) <= arguments.seam_distance:
        on_seams[where] += 1
    by_type[where][marker["type"]] += 1
    by_layer[where][marker["layer"]] += 1
    nets = {source[4:].replace("\\", "") for source in marker["sources"] if source.startswith("net:")}
    if nets & hold_nets:
        on_hold_nets[where] += 1
    distance, name = edge_distance(marker["x"], marker["y"])
    if distance <= arguments.edge:
        near_edge += 1
        near_by_sram[name] += 1

records = []
for row in range(rows):
    for column in range(columns):
        where = (column, row)
        x0, y0 = column * step, row * step
        x1, y1 = min(die_width, x0 + step), min(die_height, y0 + step)
        area = (x1 - x0) * (y1 - y0)
        record = collections.OrderedDict()
        record["column"] = column
        record["row"] = row
        record["x0"] = round(x0, 3)
        record["y0"] = round(y0, 3)
        record["x1"] = round(x1, 3)
        record["y1"] = round(y1, 3)
        record["markers"] = sum(by_type[where].values())
        for name in types:
            record["type " + name] = by_type[where][name]
        for name in layers:
            record["layer " + name] = by_layer[where][name]
        record["hold_net_markers"] = on_hold_nets[where]
        record["seam_markers"] = on_seams[where]
        record["cells"] = cells[where]
        record["pins"] = pins[where]
        record["pin_density"] = round(pins[where] / area, 4)
        record["hold_buffers"] = holds[where]
        record["clock_gates"] = gates[where]
        record["sram_share"] = round(sram_share(column, row), 4)
        record["sram_pins"] = sram_pins[where]
        record["units"] = ";".join("%s:%d" % item for item in units[where].most_common(3))
        records.append(record)

with open(arguments.csv, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=list(records[0].keys()))
    writer.writeheader()
    writer.writerows(records)


# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

def pearson(first, second):
    count = len(first)
    mean_first = sum(first) / count
    mean_second = sum(second) / count
    covariance = sum((a - mean_first) * (b - mean_second) for a, b in zip(first, second))
    spread_first = math.sqrt(sum((a - mean_first) ** 2 for a in first))
    spread_second = math.sqrt(sum((b - mean_second) ** 2 for b in second))
    if spread_first == 0 or spread_second == 0:
        return float("nan")
    return covariance / (spread_first * spread_second)


def ranks(values):
    order = sorted(range(len(values)), key=lambda index: values[index])
    result = [0.0] * len(values)
    start = 0
    while start < len(order):
        end = start
        while end + 1 < len(order) and values[order[end + 1]] == values[order[start]]:
            end += 1
        for position in range(start, end + 1):
            result[order[position]] = (start + end) / 2
        start = end + 1
    return result


counts = [record["markers"] for record in records]
print("route_markers: %d markers in %d bins of %g um, %d x %d" % (len(markers), len(records), step, columns, rows))
print("types: " + ", ".join("%s %d" % (name, sum(r["type " + name] for r in records)) for name in types))
print("markers on hold-buffer nets: %d" % sum(on_hold_nets.values()))
print("markers within %g um of an SRAM edge: %d (%.1f%%)" % (arguments.edge, near_edge, 100.0 * near_edge / len(markers)))
for name, count in near_by_sram.most_common():
    print("    %-22s %5d" % (name, count))
seam_share = sum(on_seams.values()) / len(markers)
x_pitch = seams_x[1] - seams_x[0]
y_pitch = seams_y[1] - seams_y[0]
uniform = 1 - (1 - 2 * arguments.seam_distance / x_pitch) * (1 - 2 * arguments.seam_distance / y_pitch)
print("markers within %g um of a %d-gcell worker seam (%.2f x %.2f um): %d (%.1f%%, %.1f%% if spread evenly)"
      % (arguments.seam_distance, arguments.seam_gcells, x_pitch, y_pitch, sum(on_seams.values()),
         100 * seam_share, 100 * uniform))

# Bins of standard cells alone, so that the SRAM area does not carry the correlation
full = [record for record in records
        if record["sram_share"] == 0 and record["cells"] > 0
        and record["x1"] - record["x0"] == step and record["y1"] - record["y0"] == step]
for label, chosen in (("all %d bins" % len(records), records), ("%d full cell bins" % len(full), full)):
    chosen_counts = [record["markers"] for record in chosen]
    for key in ("pin_density", "cells", "hold_buffers", "clock_gates", "sram_pins", "sram_share"):
        values = [record[key] for record in chosen]
        print("%-20s correlation of markers with %-12s  Pearson %+.3f  Spearman %+.3f"
              % (label, key, pearson(chosen_counts, values), pearson(ranks(chosen_counts), ranks(values))))
print()
print("| bin (x, y um) | markers | " + " | ".join(types) + " | on seams | cells | pins | pins/um2 | hold | SRAM pins | SRAM share | units |")
print("|" + "---|" * (len(types) + 10))
for record in sorted(records, key=lambda r: -r["markers"])[:arguments.top]:
    print("| %g-%g, %g-%g | %d | %s | %d | %d | %d | %.2f | %d | %d | %.2f | %s |" % (
        record["x0"], record["x1"], record["y0"], record["y1"], record["markers"],
        " | ".join(str(record["type " + name]) for name in types), record["seam_markers"],
        record["cells"], record["pins"], record["pin_density"], record["hold_buffers"],
        record["sram_pins"], record["sram_share"], record["units"].replace(";", ", ")))

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

if not arguments.png:
    sys.stdout.flush()
    os._exit(0)

import klayout.db as kdb
import klayout.lay as klay

COLOURS = {
    "Short":                 0xd62728,
    "Cut Short":             0x8c1c13,
    "Metal Spacing":         0xff7f0e,
    "Lef58EolKeepOut":       0x1f77b4,
    "Lef58SpacingEndOfLine": 0x17becf,
    "Lef58CutSpacingTable":  0x2ca02c,
    "Recheck":               0x9467bd,
}
SPARE = [0xe377c2, 0x7f7f7f, 0xbcbd22, 0x8c564b]
SHADES = 8
DOT = 0.7

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("MARKERS")


def um(value):
    return int(round(value * 1000))


# Density shading, one layer per grey level
densities = [record["cells"] / ((record["x1"] - record["x0"]) * (record["y1"] - record["y0"])) for record in records]
peak = max(densities)
shade_layers = [layout.layer(100 + level, 0) for level in range(SHADES)]
for record, density in zip(records, densities):
    if density <= 0:
        continue
    level = min(SHADES - 1, int(density / peak * SHADES))
    top.shapes(shade_layers[level]).insert(kdb.Box(um(record["x0"]), um(record["y0"]), um(record["x1"]), um(record["y1"])))

outline_layer = layout.layer(1, 0)
top.shapes(outline_layer).insert(kdb.Box(0, 0, um(die_width), um(die_height)))
sram_layer = layout.layer(2, 0)
for name, left, bottom, right, top_edge in srams:
    top.shapes(sram_layer).insert(kdb.Box(um(left), um(bottom), um(right), um(top_edge)))
    label = name.replace("/u_ram", "")
    top.shapes(sram_layer).insert(kdb.Text(label, kdb.Trans(kdb.Vector(um(left + 1), um(top_edge - 4)))))

# Markers, the most frequent type first so that rare types stay visible
marker_layers = {}
frequency = collections.Counter(marker["type"] for marker in markers)
for index, name in enumerate(sorted(types, key=lambda name: -frequency[name])):
    marker_layers[name] = (layout.layer(10 + index, 0), COLOURS.get(name, SPARE[index % len(SPARE)]), 10 + index)
for marker in markers:
    layer = marker_layers[marker["type"]][0]
    top.shapes(layer).insert(kdb.Box(um(marker["x"] - DOT / 2), um(marker["y"] - DOT / 2),
                                     um(marker["x"] + DOT / 2), um(marker["y"] + DOT / 2)))

# Legend east of the die
legend_layer = layout.layer(3, 0)
legend_x = die_width + 6
legend_y = die_height - 6
top.shapes(legend_layer).insert(kdb.Text("markers (%d)" % len(markers), kdb.Trans(kdb.Vector(um(legend_x), um(legend_y)))))
for name in sorted(types, key=lambda name: -frequency[name]):
    legend_y -= 7
    layer = marker_layers[name][0]
    top.shapes(layer).insert(kdb.Box(um(legend_x), um(legend_y), um(legend_x + 3), um(legend_y + 3)))
    top.shapes(legend_layer).insert(kdb.Text("%s %d" % (name, frequency[name]), kdb.Trans(kdb.Vector(um(legend_x + 5), um(legend_y)))))
legend_y -= 12
top.shapes(legend_layer).insert(kdb.Text("cells per um2 (bin %g um)" % step, kdb.Trans(kdb.Vector(um(legend_x), um(legend_y)))))
for level in range(SHADES):
    legend_y -= 6
    top.shapes(shade_layers[level]).insert(kdb.Box(um(legend_x), um(legend_y), um(legend_x + 3), um(legend_y + 4)))
    top.shapes(legend_layer).insert(kdb.Text("%.2f - %.2f" % (peak * level / SHADES, peak * (level + 1) / SHADES),
                                             kdb.Trans(kdb.Vector(um(legend_x + 5), um(legend_y)))))
legend_y -= 8
top.shapes(sram_layer).insert(kdb.Box(um(legend_x), um(legend_y), um(legend_x + 3), um(legend_y + 4)))
top.shapes(legend_layer).insert(kdb.Text("SRAM outline", kdb.Trans(kdb.Vector(um(legend_x + 5), um(legend_y)))))

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
index = view.show_layout(layout, False)
view.clear_layers()


def show(layer_number, colour, dither, width=0):
    properties = klay.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (layer_number, index + 1)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# KLayout paints the last entry of the layer list on top
for level in range(SHADES):
    grey = int(245 - 150 * (level + 1) / SHADES)
    show(100 + level, (grey << 16) | (grey << 8) | grey, 0)
for name in sorted(types, key=lambda name: -frequency[name]):
    _, colour, number = marker_layers[name]
    show(number, colour, 0)
show(1, 0x000000, 1, width=1)
show(2, 0x000000, 1, width=3)
show(3, 0x000000, 1)

view.max_hier()
margin = 4
view.zoom_box(kdb.DBox(-margin, -margin, die_width + 75, die_height + margin))
height = int(arguments.width * (die_height + 2 * margin) / (die_width + 75 + margin))
view.save_image(arguments.png, arguments.width, height)
print("route_markers: %s, %d x %d pixels" % (arguments.png, arguments.width, height))
