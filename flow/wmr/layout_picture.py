# ============================================================================
# layout_picture.py : small picture of the top's routed stream
# ============================================================================

# klayout -zz -r flow/wmr/layout_picture.py -rd gds=final.gds -rd top=wmr
#   -rd lefs="SRAM.lef ..." -rd out=OUT.png -rd pixels=800

import hashlib
import os
import struct
import sys
import zlib

import numpy
import pya


# klayout ends a script that exits with a message as a success and prints
# nothing, so a failure is printed here and ends with status 1.
def fail(message):
    print(message, file=sys.stderr, flush=True)
    sys.exit(1)

# ----------------------------------------------------------------------------
# Colors
# ----------------------------------------------------------------------------
# Each layer is blended over the one below by its share of every pixel.
BACKGROUND   = "0b0e13"
ACTIVE       = ("b8b0a0", 0.60, 2.2)
SIGNAL_M6    = ("4f8cff", 1.00, 3.0)
SIGNAL_M7    = ("40d080", 1.00, 3.0)
STRAPS_M6_M7 = ("7080a0", 0.22, 1.0)
GRID_M8_M9   = ("e0a040", 0.14, 1.0)
MACRO        = ("c07830", 0.25, 1.0)
LEVEL_STEP   = 8

# Wires of 0.4 um and wider on M6 and M7 are power straps.
STRAP_WIDTH_UM = 0.4

# ----------------------------------------------------------------------------
# Stream and raster
# ----------------------------------------------------------------------------
top_name = globals().get("top", "wmr")
pixels = int(globals().get("pixels", 800))
layout = pya.Layout()
layout.read(gds)
cell = layout.cell(top_name)
if cell is None:
    fail(f"layout picture: no cell {top_name} in {gds}")

frame = cell.bbox()
pitch = (frame.width() + pixels - 1) // pixels
height = (frame.height() + pitch - 1) // pitch
image = numpy.zeros((height, pixels, 3))
image[:] = numpy.array([int(BACKGROUND[i:i + 2], 16) for i in (0, 2, 4)]) / 255.0


def drawn(number):
    index = layout.find_layer(number, 0)
    if index is None:
        fail(f"layout picture: no layer {number}/0 in {gds}")
    return pya.Region(cell.begin_shapes_rec(index))


def share(region):
    area = numpy.array(region.rasterize(frame.p1, pya.Vector(pitch, pitch), pixels, height))
    return area / float(pitch * pitch)


def paint(region, style):
    color, opacity, gain = style
    rgb = numpy.array([int(color[i:i + 2], 16) for i in (0, 2, 4)]) / 255.0
    weight = (numpy.clip(share(region) * gain, 0.0, 1.0) * opacity)[:, :, None]
    image[:] = image * (1.0 - weight) + rgb * weight


# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# ASAP7 stream layers: active 11, M6 60, M7 70, M8 80, M9 90.
paint(drawn(11), ACTIVE)

strap = int(round(STRAP_WIDTH_UM / layout.dbu))
for number, style in ((60, SIGNAL_M6), (70, SIGNAL_M7)):
    metal = drawn(number).merged()
    straps = metal.sized(-strap // 2).sized(strap // 2) & metal
    paint(metal - straps, style)
    paint(straps, STRAPS_M6_M7)

for number in (80, 90):
    paint(drawn(number).merged(), GRID_M8_M9)

# The platform's SRAMs have no layout, so they are drawn from their LEF size.
sizes = {}
for path in lefs.split():
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))

macros = pya.Region()
for instance in cell.each_inst():
    master = instance.cell
    if master.name in sizes and master.bbox().empty():
        width, depth = sizes[master.name]
        outline = pya.Box(0, 0, int(round(width / layout.dbu)), int(round(depth / layout.dbu)))
        macros.insert(outline.transformed(instance.trans))
paint(macros, MACRO)
paint(macros - macros.sized(-int(pitch * 1.2)), (MACRO[0], 0.9, 1.0))

# ----------------------------------------------------------------------------
# PNG with its source
# ----------------------------------------------------------------------------
levels = (numpy.clip(image[::-1], 0.0, 1.0) * 255.0 + 0.5).astype(numpy.uint8)
levels = (levels // LEVEL_STEP) * LEVEL_STEP
rows = b"".join(b"\x00" + levels[row].tobytes() for row in range(height))

digest = hashlib.sha256()
with open(gds, "rb") as stream:
    for block in iter(lambda: stream.read(1 << 20), b""):
        digest.update(block)
source = os.path.relpath(gds) if not os.path.relpath(gds).startswith("..") else gds
notes = {
    "Title": f"{top_name} routed layout",
    "Source": f"{source}, top cell {top_name}, SHA-256 {digest.hexdigest()}",
    "Description": "Active area of the cells, M6 and M7 signal wires and straps, the M8 and M9 grid, "
                   "and the SRAMs as outlines of their LEF size, since the platform has no layout for them. "
                   f"{pitch * layout.dbu:.3f} um a pixel.",
    "Software": f"flow/wmr/layout_picture.py on KLayout {pya.Application.instance().version().split()[-1]}",
}


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", pixels, height, 8, 2, 0, 0, 0))
for key, text in notes.items():
    png += chunk(b"tEXt", key.encode("latin-1") + b"\x00" + text.encode("latin-1"))
png += chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
with open(out, "wb") as picture:
    picture.write(png)
print(f"layout picture: {out}, {pixels} x {height}, {len(png) // 1024} KB, from {notes['Source']}")
