import sys
import struct
import zlib

import odb

# Usage: openroad -python -no_init -exit scripts/draw_placement.py PLACED.odb OUT.png WIDTH_PIXELS
# Standard cells are coloured by the unit at the top of their instance name, macros dark grey.
# Filler and tap cells (physical-only masters) are left white.

UNITS = {"u_rotate": (150, 150, 150), "u_kick": (247, 129, 191), "u_drift": (200, 200, 0),
         "u_frame": (166, 86, 40), "u_buffer": (100, 60, 200), "u_seq": (0, 100, 0),
         "u_site_in": (0, 180, 180), "u_pos_out": (255, 127, 0), "g_reduce": (77, 175, 74),
         "g_rebuild": (230, 120, 40), "u_reduce_sum": (120, 200, 120), "u_store": (55, 126, 184),
         "u_const": (30, 60, 140), "u_apb": (152, 78, 163), "u_regs": (190, 120, 220)}
OTHER = (228, 26, 28)
MACRO = (60, 60, 60)

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = float(sys.argv[3]) / die.dx()
width = int(die.dx() * scale) + 1
height = int(die.dy() * scale) + 1
pixels = bytearray([255, 255, 255] * width * height)


def fill(inst, colour):
    box = inst.getBBox()
    x0 = max(int((box.xMin() - die.xMin()) * scale), 0)
    x1 = min(int((box.xMax() - die.xMin()) * scale), width - 1)
    y0 = max(int((box.yMin() - die.yMin()) * scale), 0)
    y1 = min(int((box.yMax() - die.yMin()) * scale), height - 1)
    for y in range(y0, y1 + 1):
        row = (height - 1 - y) * width
        pixels[3 * (row + x0):3 * (row + x1 + 1)] = bytes(colour) * (x1 - x0 + 1)


# CELLS, THEN MACROS ON TOP
PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")
for inst in block.getInsts():
    if inst.getMaster().getName().startswith(PHYSICAL_ONLY):
        continue
    if not inst.getMaster().isBlock():
        name = inst.getName().replace("\\", "")
        unit = next((prefix for prefix in UNITS if name.startswith(prefix)), None)
        fill(inst, UNITS.get(unit, OTHER))
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst, MACRO)


# PNG
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


rows = b"".join(b"\x00" + bytes(pixels[3 * width * y:3 * width * (y + 1)]) for y in range(height))
header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
with open(sys.argv[2], "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
