# ------------------------------------------------------------------
# layout_picture.py   Placement picture of sie, coloured by unit
# ------------------------------------------------------------------

import os
import struct
import zlib

import numpy as np
import odb

PIXELS_PER_UM = 4

# Unit colours, matched against the start of each instance name
UNITS = [
    ("u_ingress",                  (230, 159, 0)),
    ("u_vector_reg",               (240, 228, 66)),
    ("u_acc_lane0",                (0, 158, 115)),
    ("g_lane1.u_acc_lane1",        (0, 114, 88)),
    ("u_stat_bank",                (86, 180, 233)),
    ("u_sequencer",                (150, 150, 220)),
    ("u_normalizer",               (204, 121, 167)),
    ("u_chol_tile/u_pivot",        (213, 94, 0)),
    ("u_chol_tile",                (160, 60, 40)),
    ("u_mult_array",               (0, 114, 178)),
    ("u_egress",                   (120, 70, 160)),
]
MACRO  = (90, 90, 90)
OTHER  = (200, 200, 200)
EMPTY  = (255, 255, 255)
CORE   = (245, 245, 245)


def colour_of(name):
    name = name.replace("\\", "")
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


database = odb.dbDatabase.create()
odb.read_db(database, os.environ["LAYOUT_DB"])
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

scale = PIXELS_PER_UM / micron
width = int(die.dx() * scale) + 1
height = int(die.dy() * scale) + 1
image = np.zeros((height, width, 3), dtype=np.uint8)
image[:, :] = EMPTY


def fill(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
    # Image rows run from the north edge down
    image[height - y1:height - y0, x0:x1] = colour


fill(core, CORE)


def fill_instance(instance, colour):
    box = instance.getBBox()
    fill(odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()), colour)


# Cells first, macros over them
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    if not instance.isPlaced():
        continue
    fill_instance(instance, colour_of(instance.getName()))

for instance in block.getInsts():
    if instance.getMaster().isBlock():
        fill_instance(instance, MACRO)

write_png(os.environ["LAYOUT_PNG"], image)
print("layout picture: %s, %d x %d pixels" % (os.environ["LAYOUT_PNG"], width, height))
