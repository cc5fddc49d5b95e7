# ------------------------------------------------------------------
# cell_density.py   Cell area and pin density in bins over a placed database
# ------------------------------------------------------------------

import argparse
import collections
import os
import sys

import odb

parser = argparse.ArgumentParser(
    prog="cell_density.py",
    description="Bins the standard cells of a placed database by their centres and prints the "
                "block's mean cell density and pin density, the densest bins and the figures of "
                "one window. Run it as: openroad -python -no_init scripts/cell_density.py "
                "--db 5_1_grt.odb --window 148 63 202 115")
parser.add_argument("--db", required=True, help="placed database")
parser.add_argument("--bin", type=float, default=5.0, help="bin edge in um")
parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                    help="window in um whose figures are printed")
parser.add_argument("--top", type=int, default=10, help="bins listed by pin density")
arguments = parser.parse_args()


# openroad -python prints a traceback for SystemExit, so a failure leaves through os._exit
def fail(message):
    print("cell_density: FAIL %s" % message)
    sys.stdout.flush()
    os._exit(1)


if not os.path.isfile(arguments.db):
    fail("no database %s" % arguments.db)
database = odb.dbDatabase.create()
if odb.read_db(database, arguments.db) is None or database.getChip() is None:
    fail("cannot read %s" % arguments.db)
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
edge = arguments.bin

area = collections.Counter()
pins = collections.Counter()
flops = collections.Counter()
placed = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER") \
            or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    if not inst.isPlaced():
        fail("cell %s is not placed" % inst.getName())
    box = inst.getBBox()
    key = (int((box.xMin() + box.xMax()) / 2 / micron // edge),
           int((box.yMin() + box.yMax()) / 2 / micron // edge))
    area[key] += master.getWidth() * master.getHeight() / micron / micron
    pins[key] += sum(1 for iterm in inst.getITerms()
                     if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"))
    if master.isSequential():
        flops[key] += 1
    placed += 1
if placed == 0:
    fail("no placed standard cell in %s" % arguments.db)

bin_area = edge * edge
print("cells %d in %d bins of %.1f um: mean cell density %.1f%%, mean pin density %.2f per um2"
      % (placed, len(area), edge, 100 * sum(area.values()) / len(area) / bin_area,
         sum(pins.values()) / len(area) / bin_area))
for key in sorted(pins, key=lambda k: (-pins[k], k))[:arguments.top]:
    print("  bin (%6.1f %6.1f) um: cells %5.1f%%, pins %5.2f per um2, sequential cells %d"
          % (key[0] * edge, key[1] * edge, 100 * area[key] / bin_area, pins[key] / bin_area, flops[key]))

if arguments.window:
    x0, y0, x1, y1 = arguments.window
    inside = [key for key in area if x0 <= key[0] * edge and (key[0] + 1) * edge <= x1
              and y0 <= key[1] * edge and (key[1] + 1) * edge <= y1]
    if not inside:
        fail("the window holds no whole bin with cells")
    print("window (%.1f %.1f) (%.1f %.1f) um, %d bins: cell density %.1f%% (bins %.1f%% to %.1f%%), "
          "pin density %.2f per um2 (at most %.2f), sequential cells %d"
          % (x0, y0, x1, y1, len(inside),
             100 * sum(area[k] for k in inside) / len(inside) / bin_area,
             100 * min(area[k] for k in inside) / bin_area, 100 * max(area[k] for k in inside) / bin_area,
             sum(pins[k] for k in inside) / len(inside) / bin_area,
             max(pins[k] for k in inside) / bin_area, sum(flops[k] for k in inside)))
sys.stdout.flush()
os._exit(0)
