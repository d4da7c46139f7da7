# Layout picture of a level for the README, drawn from its checkpoint and those of its partitions.
# openroad -python -exit flow/picture.py TOP.odb OUT.png [PARTITION.odb ...]
import struct
import sys
import zlib

import numpy
import odb

top_file, out_file, partition_files = sys.argv[1], sys.argv[2], sys.argv[3:]
scale = 3.0  # pixels per um

COLOURS = {
    "die": (245, 245, 245),
    "partition": (215, 228, 240),
    "sram": (60, 60, 70),
    "flop": (200, 70, 60),
    "gate": (240, 170, 30),
    "buffer": (90, 160, 90),
    "logic": (70, 110, 170),
    "tap": (170, 170, 170),
}


def kind(master):
    name = master.getName()
    if master.isBlock():
        return "sram" if name.startswith("fake") else "partition"
    if name.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "tap"
    if name.startswith(("DFF", "SDF")):
        return "flop"
    if name.startswith("ICG"):
        return "gate"
    if name.startswith(("BUF", "INV", "HB")):
        return "buffer"
    return "logic"


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


top = load(top_file)
die = top.getDieArea()
units = top.getDbUnitsPerMicron()
width = int(die.dx() / units * scale) + 1
height = int(die.dy() / units * scale) + 1
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
image[:, :] = COLOURS["die"]


def paint(box, colour, dx=0, dy=0):
    x0 = int((box.xMin() + dx) / units * scale)
    x1 = max(x0 + 1, int((box.xMax() + dx) / units * scale))
    y0 = int((box.yMin() + dy) / units * scale)
    y1 = max(y0 + 1, int((box.yMax() + dy) / units * scale))
    image[height - y1:height - y0, x0:x1] = colour


blocks = {}
for path in partition_files:
    block = load(path)
    blocks[block.getName()] = block

for inst in top.getInsts():
    what = kind(inst.getMaster())
    paint(inst.getBBox(), COLOURS[what])
    inner = blocks.get(inst.getMaster().getName())
    if inner is not None:
        origin = inst.getBBox()
        for cell in inner.getInsts():
            paint(cell.getBBox(), COLOURS[kind(cell.getMaster())], origin.xMin(), origin.yMin())


def chunk(tag, data):
    body = tag + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(out_file, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    png.write(chunk(b"IEND", b""))
print(f"picture {out_file} {width}x{height}")
