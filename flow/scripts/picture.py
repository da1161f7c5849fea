# Layout picture of a placed database: macros and standard cells coloured by
# unit, written as a small PNG for runs/ and the README.
import os
import struct
import zlib

import numpy
import odb

from openroad import Design, Tech

UNIT_COLOURS = [
    ("u_weighted", (220, 90, 60)),
    ("u_window", (60, 120, 220)),
    ("u_reconstruct", (240, 190, 40)),
    ("u_properties", (70, 180, 90)),
    ("u_bank", (150, 90, 200)),
    ("u_walker", (30, 190, 190)),
    ("u_control", (200, 120, 170)),
    ("u_queue", (120, 120, 40)),
    ("u_slice", (240, 150, 60)),
    ("u_ahb_slave", (220, 60, 160)),
    ("u_cfg", (60, 200, 140)),
]
MACRO_COLOURS = {"mrt_tile": (90, 90, 110), "fakeram_256x128": (40, 70, 40), "fakeram_256x64": (40, 40, 90)}
OTHER = (170, 170, 170)
TAP = (225, 225, 225)


def png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


tech = Tech()
design = Design(tech)
design.readDb(os.environ["MRT_PICTURE_DB"])
block = design.getBlock()
die = block.getDieArea()
width_px = int(os.environ.get("MRT_PICTURE_WIDTH", "900"))
scale = width_px / (die.xMax() - die.xMin())
height_px = max(1, int((die.yMax() - die.yMin()) * scale))
image = numpy.full((height_px, width_px, 3), 255, dtype=numpy.uint8)


def paint(box, colour):
    left = int((box.xMin() - die.xMin()) * scale)
    right = max(left + 1, int((box.xMax() - die.xMin()) * scale))
    top = height_px - int((box.yMax() - die.yMin()) * scale)
    bottom = max(top + 1, height_px - int((box.yMin() - die.yMin()) * scale))
    image[max(0, top):bottom, max(0, left):right] = colour


# macros first, then cells over them
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock():
        paint(instance.getBBox(), MACRO_COLOURS.get(master.getName(), (60, 60, 60)))
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock() or master.isFiller():
        continue
    name = instance.getName()
    colour = TAP if master.isEndCap() or "TAP" in master.getName() else OTHER
    for unit, unit_colour in UNIT_COLOURS:
        if unit in name:
            colour = unit_colour
            break
    paint(instance.getBBox(), colour)

png(os.environ["MRT_PICTURE_PNG"], image)
print(f"wrote {os.environ['MRT_PICTURE_PNG']} {width_px} x {height_px}")
