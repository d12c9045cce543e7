"""Small PNG of a placed database, cell density in grey and macros in green."""
import os
import struct
import sys
import zlib

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
pixel = 16.0
zoom = 2
die = block.getDieArea()
width = int(die.dx() / scale / pixel) + 1
height = int(die.dy() / scale / pixel) + 1
density = [[0.0] * width for _ in range(height)]
macro = [[False] * width for _ in range(height)]

for inst in block.getInsts():
    box = inst.getBBox()
    x0, y0 = box.xMin() / scale / pixel, box.yMin() / scale / pixel
    x1, y1 = box.xMax() / scale / pixel, box.yMax() / scale / pixel
    if inst.getMaster().isBlock():
        for row in range(int(y0), min(int(y1) + 1, height)):
            for column in range(int(x0), min(int(x1) + 1, width)):
                macro[row][column] = True
        continue
    area = (x1 - x0) * (y1 - y0) * pixel * pixel
    density[min(int((y0 + y1) / 2), height - 1)][min(int((x0 + x1) / 2), width - 1)] += area

smooth = [[0.0] * width for _ in range(height)]
for row in range(height):
    for column in range(width):
        cells = [density[r][c] for r in range(max(0, row - 1), min(height, row + 2))
                 for c in range(max(0, column - 1), min(width, column + 2))]
        smooth[row][column] = sum(cells) / len(cells)

# Rows run top down in a PNG.
raw = bytearray()
for row in reversed(range(height)):
    line = bytearray()
    for column in range(width):
        if macro[row][column]:
            colour = bytes((120, 190, 90))
        else:
            level = min(255, int(255 * smooth[row][column] / (0.8 * pixel * pixel)))
            colour = bytes((level, level, level))
        line += colour * zoom
    for _ in range(zoom):
        raw += b"\x00" + line


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width * zoom, height * zoom, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b"")
with open(sys.argv[2], "wb") as file:
    file.write(png)
print(f"{sys.argv[2]}: {width * zoom} x {height * zoom} pixels")
