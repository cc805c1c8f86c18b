"""Draws the boxes that layout_boxes.tcl writes into a PNG: macros grey, blockages hatched red,
flip-flops orange, other cells blue, taps light grey, pins black."""

import struct
import sys
import zlib

COLORS = {
    "macro": (200, 200, 200),
    "blockage": (200, 60, 60),
    "tap": (170, 170, 170),
    "cell": (60, 110, 220),
    "flop": (230, 130, 20),
    "pin": (0, 0, 0),
}


def main():
    boxes_path, png_path, scale = sys.argv[1], sys.argv[2], float(sys.argv[3])
    items = [line.split() for line in open(boxes_path)]
    die = [int(value) for value in items[0][1:]]
    width = int((die[2] - die[0]) / 1000 * scale) + 1
    height = int((die[3] - die[1]) / 1000 * scale) + 1
    image = bytearray(b"\xff" * (width * height * 3))

    def fill(x0, y0, x1, y1, color, hatch=False):
        left = max(0, int(x0 / 1000 * scale))
        right = min(width - 1, max(left, int(x1 / 1000 * scale)))
        bottom = max(0, int(y0 / 1000 * scale))
        top = min(height - 1, max(bottom, int(y1 / 1000 * scale)))
        for y in range(bottom, top + 1):
            row = (height - 1 - y) * width * 3
            for x in range(left, right + 1):
                if hatch and (x + y) % 8:
                    continue
                image[row + 3 * x:row + 3 * x + 3] = bytes(color)

    def frame(x0, y0, x1, y1, color):
        fill(x0, y0, x1, y0, color)
        fill(x0, y1, x1, y1, color)
        fill(x0, y0, x0, y1, color)
        fill(x1, y0, x1, y1, color)

    for kind in COLORS:
        for item in items:
            if item[0] != kind:
                continue
            x0, y0, x1, y1 = (int(value) for value in item[1:])
            if kind == "macro":
                fill(x0, y0, x1, y1, COLORS[kind])
                frame(x0, y0, x1, y1, (90, 90, 90))
            elif kind == "blockage":
                fill(x0, y0, x1, y1, COLORS[kind], hatch=True)
                frame(x0, y0, x1, y1, COLORS[kind])
            else:
                fill(x0, y0, x1, y1, COLORS[kind])
    frame(*die, (0, 0, 0))

    raw = b"".join(b"\x00" + bytes(image[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        crc = zlib.crc32(kind + data) & 0xFFFFFFFF
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", crc)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(png_path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        out.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
