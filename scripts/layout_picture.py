"""Draws cell density and macros from scripts/layout_boxes.tcl output as a PNG."""
import re
import struct
import sys
import zlib

import numpy

boxes_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
congestion_file = sys.argv[4] if len(sys.argv) > 4 else None
rows = [line.split() for line in open(boxes_file)]
die = [float(value) for value in rows[0][1:]]
scale = width / (die[2] - die[0])
height = max(1, round((die[3] - die[1]) * scale))
density = numpy.zeros((height, width))
macro = numpy.zeros((height, width), dtype=bool)
# Boxes drawn on top in a colour of their own (scripts/revb_corner_boxes.tcl): cells an ECO
# touched in orange, pins in red.
marks = {"touched": (240, 140, 0), "pin": (220, 30, 30)}
marked = []

for kind, *numbers in rows[1:]:
    x0, y0, x1, y1 = ((value - origin) * scale for value, origin in zip(map(float, numbers), (die[0], die[1], die[0], die[1])))
    # A box reaching out of the window is cut at its edge.
    left, right = max(0, int(x0)), min(width - 1, int(x1))
    bottom, top = max(0, int(y0)), min(height - 1, int(y1))
    if right < left or top < bottom:
        continue
    if kind == "macro":
        macro[height - 1 - top:height - bottom, left:right + 1] = True
    elif kind in marks:
        marked.append((kind, left, right, bottom, top))
    elif kind != "cell":
        sys.exit(f"{boxes_file}: unknown kind {kind}")
    else:
        density[height - 1 - top:height - bottom, left:right + 1] += (x1 - x0) * (y1 - y0) / max(1, (right - left + 1) * (top - bottom + 1))

# Cell area per pixel: white empty, blue full; macros grey
level = numpy.clip(density, 0.0, 1.0)
image = numpy.empty((height, width, 3), dtype=numpy.uint8)
image[..., 0] = (255 - 200 * level).astype(numpy.uint8)
image[..., 1] = (255 - 150 * level).astype(numpy.uint8)
image[..., 2] = 255
image[macro] = (90, 90, 90)
for kind, left, right, bottom, top in marked:
    image[height - 1 - top:height - bottom, left:right + 1] = marks[kind]
# Overflowing gcells from a global-route congestion report, in red
if congestion_file:
    for line in open(congestion_file):
        if "bbox" not in line:
            continue
        numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line.split("=", 1)[1])[:4]]
        x0, y0, x1, y1 = ((value - origin) * scale for value, origin in zip(numbers, (die[0], die[1], die[0], die[1])))
        left, right = max(0, int(x0) - 1), min(width - 1, int(x1) + 1)
        bottom, top = max(0, int(y0) - 1), min(height - 1, int(y1) + 1)
        image[height - 1 - top:height - bottom, left:right + 1] = (220, 30, 30)

image[[0, -1], :] = 0
image[:, [0, -1]] = 0

raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(name, data):
    return struct.pack(">I", len(data)) + name + data + struct.pack(">I", zlib.crc32(name + data) & 0xFFFFFFFF)


with open(png_file, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
