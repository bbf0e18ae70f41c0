# ----------------------------------------------------------------------
# eco1_picture.py  Placement picture with the ECO's cells marked
# ----------------------------------------------------------------------
#
# openroad -python eco/eco1_picture.py BASE.odb ECO.odb OUT.png
# Macros are green, cells of the release grey, cells that the ECO added
# red and the places of the gates it removed blue. OpenROAD's image
# writer showed no highlight in batch mode, so the picture is drawn here.

import struct
import sys
import zlib

import odb

SCALE = 4.0  # pixels per um

base_path, eco_path, out_path = sys.argv[1:4]


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def boxes(block):
    result = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith("FILLER"):
            continue
        result[inst.getName()] = (inst.getBBox(), master.isBlock())
    return result


base_block = read_block(base_path)
eco_block = read_block(eco_path)
dbu = eco_block.getDbUnitsPerMicron()
base_boxes = boxes(base_block)
eco_boxes = boxes(eco_block)

die = eco_block.getDieArea()
width = int(die.dx() / dbu * SCALE) + 1
height = int(die.dy() / dbu * SCALE) + 1
pixels = [bytearray([24, 24, 24] * width) for _ in range(height)]


def paint(box, colour):
    x0 = int((box.xMin() - die.xMin()) / dbu * SCALE)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) / dbu * SCALE))
    y0 = int((box.yMin() - die.yMin()) / dbu * SCALE)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) / dbu * SCALE))
    for y in range(max(0, y0), min(height, y1)):
        row = pixels[height - 1 - y]
        for x in range(max(0, x0), min(width, x1)):
            row[3 * x:3 * x + 3] = bytes(colour)


for name, (box, is_macro) in eco_boxes.items():
    if name in base_boxes:
        paint(box, (70, 150, 70) if is_macro else (110, 110, 110))
removed = 0
for name, (box, is_macro) in base_boxes.items():
    if name not in eco_boxes:
        paint(box, (60, 110, 255))
        removed += 1
added = 0
for name, (box, is_macro) in eco_boxes.items():
    if name not in base_boxes:
        paint(box, (255, 50, 50))
        added += 1

raw = b"".join(b"\x00" + bytes(row) for row in pixels)
with open(out_path, "wb") as handle:
    def chunk(kind, data):
        handle.write(struct.pack(">I", len(data)) + kind + data)
        handle.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
    handle.write(b"\x89PNG\r\n\x1a\n")
    chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    chunk(b"IDAT", zlib.compress(raw, 9))
    chunk(b"IEND", b"")
print(f"eco1_picture: {added} cells added (red) and {removed} removed (blue), {width} x {height} pixels")
