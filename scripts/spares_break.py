# ------------------------------------------------------------------
# spares_break.py   Broken copy of a database for the spare check
# ------------------------------------------------------------------

import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser(
    prog="spares_break.py",
    description="Writes a copy of a database with spares in which one spare gate reads a functional "
                "net, one spare flop is on a functional clock and one spare of another cluster is "
                "deleted, with the lines that scripts/spares.py must print for them.")
parser.add_argument("--db", required=True, help="database with spares")
parser.add_argument("--out", required=True, help="broken database to write")
parser.add_argument("--expected", required=True, help="file for the expected lines of the check")
arguments = parser.parse_args()


def fail(message):
    print("spares_break: FAIL %s" % message)
    sys.stdout.flush()
    os._exit(1)


if not os.path.isfile(arguments.db):
    fail("no database %s" % arguments.db)
database = odb.dbDatabase.create()
if odb.read_db(database, arguments.db) is None or database.getChip() is None:
    fail("cannot read %s" % arguments.db)
block = database.getChip().getBlock()

# ------------------------------------------------------------------
# Victims
# ------------------------------------------------------------------

clusters = sorted({inst.getName().split("_")[1] for inst in block.getInsts()
                   if inst.getName().startswith("spare_c")})
if len(clusters) < 2:
    fail("fewer than two spare clusters in %s" % arguments.db)
gate = block.findInst("spare_%s_nand2" % clusters[0])
flop = block.findInst("spare_%s_flop0" % clusters[0])
deleted = block.findInst("spare_%s_xor2" % clusters[1])
unlocked = block.findInst("spare_%s_inv1" % clusters[1])
if gate is None or flop is None or deleted is None or unlocked is None:
    fail("the spares to break are missing from %s" % arguments.db)

# Data and clock nets of the first logic flop
functional = next((inst for inst in block.getInsts() if not inst.getName().startswith("spare_")
                   and inst.getMaster().getName().startswith("SDFH")), None)
if functional is None:
    fail("no logic flop in %s" % arguments.db)
data_net = functional.findITerm("D").getNet()
clock_net = functional.findITerm("CLK").getNet()
if data_net is None or clock_net is None:
    fail("logic flop %s has an open D or CLK" % functional.getName())

# ------------------------------------------------------------------
# Breaks
# ------------------------------------------------------------------

# odb refuses to change a dont_touch instance or net, so the marks on the spares and their tie
# nets are lifted for the edit and set again
marked = [item for item in list(block.getInsts()) + list(block.getNets())
          if item.getName().startswith("spare_") and item.isDoNotTouch()]
for item in marked:
    item.setDoNotTouch(False)
gate.findITerm("A").connect(data_net)
flop.findITerm("CLK").connect(clock_net)
marked.remove(deleted)
odb.dbInst.destroy(deleted)
unlocked.setPlacementStatus("PLACED")
for item in marked:
    item.setDoNotTouch(True)

odb.write_db(database, arguments.out)
with open(arguments.expected, "w") as expected:
    expected.write("spares: MISS spare_%s_nand2 input A reads net %s, not a tie net of its cluster\n"
                   % (clusters[0], data_net.getName()))
    expected.write("spares: MISS spare_%s_flop0 is a clock-tree sink: CLK is on net %s\n"
                   % (clusters[0], clock_net.getName()))
    expected.write("spares: MISS spare_%s lacks its xor2\n" % clusters[1])
    expected.write("spares: MISS spare_%s_inv1 is PLACED, not LOCKED\n" % clusters[1])
print("spares_break: wrote %s" % arguments.out)
sys.stdout.flush()
os._exit(0)
