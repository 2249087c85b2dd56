import struct
import sys
import zlib

boxes_file, png_file = sys.argv[1], sys.argv[2]
boxes = [(kind, *map(float, values)) for kind, *values in (line.split() for line in open(boxes_file))]
die = next(box for box in boxes if box[0] == "die")
width = 1000
scale = width / (die[3] - die[1])
height = int((die[4] - die[2]) * scale) + 1
colours = {
    "die": (255, 255, 255), "core": (244, 244, 244), "supply": (236, 214, 160), "blockage": (230, 150, 150),
    "cell": (150, 170, 200), "flop": (60, 110, 170), "tap": (120, 120, 120), "macro": (40, 60, 90),
    "pin": (200, 40, 40),
}
order = ["die", "core", "supply", "blockage", "cell", "flop", "tap", "macro", "pin"]
pixels = bytearray(bytes(colours["die"]) * width * height)

for kind in order:
    for box in boxes:
        if box[0] != kind:
            continue
        x1, y1, x2, y2 = (int(value * scale) for value in box[1:])
        if kind == "pin":
            x1, y1, x2, y2 = x1 - 1, y1 - 1, x2 + 1, y2 + 1
        for y in range(max(y1, 0), min(max(y2, y1 + 1), height)):
            row = (height - 1 - y) * width
            start, end = max(x1, 0), min(max(x2, x1 + 1), width)
            pixels[3 * (row + start):3 * (row + end)] = bytes(colours[kind]) * (end - start)

raw = b"".join(b"\x00" + bytes(pixels[3 * width * y:3 * width * (y + 1)]) for y in range(height))


def chunk(name, data):
    return struct.pack(">I", len(data)) + name + data + struct.pack(">I", zlib.crc32(name + data) & 0xFFFFFFFF)


with open(png_file, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
