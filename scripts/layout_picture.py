# Layout picture of the tile, coloured by unit
#
# Run: openroad -python -exit scripts/layout_picture.py DATABASE PNG [WIDTH]

import re
import struct
import sys
import zlib

import odb

database_path, png_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 200

# Colours of the units
COLOURS = {
    "macro": (120, 120, 120),
    "slice0": (230, 159, 0),
    "slice1": (86, 180, 233),
    "slice2": (0, 158, 115),
    "slice3": (240, 228, 66),
    "slice4": (204, 121, 167),
    "lanes": (0, 114, 178),
    "control": (213, 94, 0),
    "other": (200, 200, 200),
}
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)


def unit(name, is_macro):
    """Name the unit that an instance belongs to."""
    if is_macro:
        return "macro"
    found = re.search(r"g_slice\\?\[(\d)", name)
    if found:
        return "slice" + found.group(1)
    if re.search(r"u_lane", name):
        return "lanes"
    if re.search(r"u_(sequencer|program|config|ring|freeze|control|core_reset|ring_reset)", name):
        return "control"
    return "other"


# Read the database
db = odb.dbDatabase.create()
odb.read_db(db, database_path)
block = db.getChip().getBlock()
die = block.getDieArea()
scale = width / (die.xMax() - die.xMin())
height = int(round((die.yMax() - die.yMin()) * scale))
pixels = [[BACKGROUND] * width for _ in range(height)]


def paint(box, colour):
    """Fill a box of the database in the picture."""
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
    for y in range(max(0, y0), min(height, y1)):
        row = pixels[height - 1 - y]
        for x in range(max(0, x0), min(width, x1)):
            row[x] = colour


# Paint standard cells first and macros over them
counts = {}
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
        continue
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"):
        continue
    name = unit(inst.getName(), False)
    counts[name] = counts.get(name, 0) + 1
    paint(inst.getBBox(), COLOURS[name])
for inst in macros:
    paint(inst.getBBox(), COLOURS["macro"])

# Draw the die edge
for x in range(width):
    pixels[0][x] = OUTLINE
    pixels[height - 1][x] = OUTLINE
for y in range(height):
    pixels[y][0] = OUTLINE
    pixels[y][width - 1] = OUTLINE

# Write the PNG
raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n"
png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9))
png += chunk(b"IEND", b"")
with open(png_path, "wb") as handle:
    handle.write(png)
print(f"layout_picture: {len(macros)} macros, cells by unit {counts}")
print(f"layout_picture: wrote {png_path}, {width} x {height} pixels")
