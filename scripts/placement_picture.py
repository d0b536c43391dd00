import struct
import sys
import zlib

import numpy

boxes_path, png_path = sys.argv[1], sys.argv[2]
scale = float(sys.argv[3]) if len(sys.argv) > 3 else 4.0

colors = {
    "link": (214, 96, 77),
    "filter_bank": (67, 147, 195),
    "frontend": (90, 174, 97),
    "regs": (153, 112, 171),
    "other": (120, 120, 120),
    "spare": (230, 0, 200),
    "used": (0, 0, 0),
    "macro": (40, 40, 40),
}

rows = [line.split() for line in open(boxes_path)]
die = [float(value) for value in rows[0][1:]]
width = int((die[2] - die[0]) * scale) + 1
height = int((die[3] - die[1]) * scale) + 1
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

# cells first, then spares widened by a micron so that each island shows, macros on top
for kind in ("cell", "spare", "used", "macro"):
    for group, *corners in rows[1:]:
        if {"macro": "macro", "spare": "spare", "used": "used"}.get(group, "cell") != kind:
            continue
        x0, y0, x1, y1 = ((float(value) - die[index % 2]) * scale for index, value in enumerate(corners))
        if kind in ("spare", "used"):
            x0, y0, x1, y1 = x0 - scale, y0 - scale, x1 + scale, y1 + scale
        left, right = max(int(x0), 0), max(int(x1), int(x0) + 1)
        top, bottom = max(height - max(int(y1), int(y0) + 1), 0), height - max(int(y0), 0)
        image[top:bottom, left:right] = colors[group]

# die outline
image[0, :] = image[-1, :] = 0
image[:, 0] = image[:, -1] = 0

raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
open(png_path, "wb").write(png)
