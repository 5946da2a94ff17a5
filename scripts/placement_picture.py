#!/usr/bin/env python3
"""Draws the shapes that placement_picture.tcl wrote as a PNG, one pixel per SCALE database units."""
import struct
import sys
import zlib

COLOURS = {
    "core": (230, 230, 230),
    "blockage": (255, 200, 200),
    "padfill": (180, 220, 180),
    "pad": (60, 160, 60),
    "bond": (200, 200, 0),
    "macro": (80, 80, 200),
    "cell": (120, 120, 120),
    "cdr": (230, 60, 0),
    "writer": (200, 0, 200),
}
PIN_EDGE = (255, 255, 0)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


def main(shapes_path, picture_path, scale):
    shapes = [line.split() for line in open(shapes_path) if line.strip()]
    die = next(shape for shape in shapes if shape[0] == "die")
    width = int(int(die[3]) / scale) + 1
    height = int(int(die[4]) / scale) + 1
    image = [[(255, 255, 255)] * width for _ in range(height)]

    # later kinds are drawn over earlier ones
    for kind in COLOURS:
        for shape in shapes:
            if shape[0] != kind:
                continue
            x1, y1, x2, y2 = (int(value) for value in shape[1:5])
            left, right = int(x1 / scale), max(int(x1 / scale) + 1, int(x2 / scale))
            bottom, top = int(y1 / scale), max(int(y1 / scale) + 1, int(y2 / scale))
            for y in range(max(0, bottom), min(height, top)):
                row = image[height - 1 - y]
                for x in range(max(0, left), min(width, right)):
                    row[x] = COLOURS[kind]

            # an SRAM's pins lie on its master's south edge
            if kind == "macro":
                orient = shape[5] if len(shape) > 5 else "R0"
                edge = bottom if orient in ("R0", "MY") else top - 1
                if 0 <= edge < height:
                    for x in range(max(0, left), min(width, right)):
                        image[height - 1 - edge][x] = PIN_EDGE

    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in image)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    with open(picture_path, "wb") as picture:
        picture.write(png)


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: placement_picture.py SHAPES PICTURE [SCALE]")
    main(sys.argv[1], sys.argv[2], float(sys.argv[3]) if len(sys.argv) == 4 else 4000.0)
