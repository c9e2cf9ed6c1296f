# ------------------------------------------------------------------------------
# layout_png.py  Placement picture of a database, cells coloured by unit
# ------------------------------------------------------------------------------
# Run: openroad -python -exit scripts/layout_png.py DATABASE PICTURE

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png_image import write_png

SCALE = 3.0

UNIT_COLOURS = [
    ("u_tracker", (220, 90, 60)),
    ("u_rit", (60, 130, 220)),
    ("u_window", (90, 180, 90)),
    ("u_swap_seq", (240, 190, 40)),
    ("u_copy_buf", (170, 90, 200)),
    ("u_mbist", (120, 120, 120)),
]
OTHER_COLOUR = (40, 170, 170)
MACRO_COLOUR = (60, 60, 60)
BACKGROUND = (255, 255, 255)
CORE_COLOUR = (235, 235, 235)


def unit_colour(name):
    for prefix, colour in UNIT_COLOURS:
        if name.startswith(prefix):
            return colour
    return OTHER_COLOUR


database_path, picture_path = sys.argv[-2], sys.argv[-1]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / dbu * SCALE) + 1
height = int(die.dy() / dbu * SCALE) + 1
pixels = bytearray(BACKGROUND * (width * height))


def fill(box, colour):
    x0 = int(box.xMin() / dbu * SCALE)
    x1 = max(x0 + 1, int(box.xMax() / dbu * SCALE))
    y0 = int(box.yMin() / dbu * SCALE)
    y1 = max(y0 + 1, int(box.yMax() / dbu * SCALE))
    for y in range(max(0, y0), min(height, y1)):
        row = (height - 1 - y) * width
        for x in range(max(0, x0), min(width, x1)):
            pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)


fill(block.getCoreArea(), CORE_COLOUR)

# Standard cells, then macros on top
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced():
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    fill(inst.getBBox(), unit_colour(inst.getName()))

for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), MACRO_COLOUR)

write_png(picture_path, width, height, pixels)
print("layout_png: %d x %d pixels written to %s" % (width, height, picture_path))
