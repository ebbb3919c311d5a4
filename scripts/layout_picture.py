"""Small PNG of a level's database: die, partitions, SRAMs, cells, buffers, spares, fill and pins.

Run as: openroad -python -exit scripts/layout_picture.py --db X.odb --png X.png
"""
import argparse
import struct
import zlib

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.db)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = args.width / die.dx()
width = args.width
height = max(1, int(die.dy() * scale))
pixels = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]

colors = {
    "macro": (64, 96, 192),
    "cell": (224, 128, 48),
    "buffer": (64, 160, 64),
    "fill": (225, 225, 225),
    "partition pin": (208, 0, 0),
    "port": (32, 32, 32),
    "spare": (240, 200, 0),
}

# Each of the top's SRAMs in a colour of its own, so the data flow can be read
sram_colors = {
    "RM_IHPSG13_1P_64x64_c2_bm_bist": (0, 160, 160),
    "RM_IHPSG13_1P_256x32_c2_bm_bist": (144, 64, 192),
    "RM_IHPSG13_2P_256x32_c2_bm_bist": (200, 48, 144),
}


def paint(box, color, least=1):
    left = int((box.xMin() - die.xMin()) * scale)
    left = min(left, width - least)
    right = max(left + least, int((box.xMax() - die.xMin()) * scale))
    top = int((die.yMax() - box.yMax()) * scale)
    top = min(top, height - least)
    bottom = max(top + least, int((die.yMax() - box.yMin()) * scale))
    for row in range(max(0, top), min(height, bottom)):
        line = pixels[row]
        for column in range(max(0, left), min(width, right)):
            line[3 * column:3 * column + 3] = bytes(color)


def kind_of(instance):
    master = instance.getMaster()
    name = master.getName()
    if instance.getName().startswith("spare_"):
        return "spare"
    if master.isBlock():
        return "macro"
    if master.isFiller() or name.startswith(("sg13g2_fill", "sg13g2_decap")):
        return "fill"
    if name.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dly")):
        return "buffer"
    return "cell"


# Fill first, so that logic is drawn over it
for order in ("fill", "cell", "buffer", "macro", "spare"):
    for instance in block.getInsts():
        if instance.isPlaced() and kind_of(instance) == order:
            box = instance.getBBox()
            color = sram_colors.get(instance.getMaster().getName(), colors[order])
            paint(odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()), color, 2 if order == "spare" else 1)

# Die frame
for row in (0, height - 1):
    pixels[row][:] = b"\x40\x40\x40" * width
for line in pixels:
    line[0:3] = b"\x40\x40\x40"
    line[-3:] = b"\x40\x40\x40"

# Signal pins of hardened blocks, then the level's own ports
for instance in block.getInsts():
    master = instance.getMaster()
    if not master.isBlock() or master.getName() in sram_colors or master.getName().startswith("RM_IHPSG13_"):
        continue
    for iterm in instance.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        paint(odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()), colors["partition pin"], 3)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            paint(odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()), colors["port"], 6)

raw = b"".join(b"\x00" + bytes(line) for line in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(args.png, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    file.write(chunk(b"IEND", b""))
print(f"wrote {args.png} {width} x {height}")
