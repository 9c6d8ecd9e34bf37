import struct
import sys
import zlib

boxes_file, png_file, scale = sys.argv[1], sys.argv[2], float(sys.argv[3])
colours = {"cell": (150, 150, 150), "tap": (200, 200, 200), "macro": (60, 90, 170), "pin": (200, 30, 30)}

records = [line.split() for line in open(boxes_file)]
die = [int(value) for value in records[0][1:5]]
dbu = float(records[0][5])
width = int((die[2] - die[0]) / dbu * scale) + 1
height = int((die[3] - die[1]) / dbu * scale) + 1
image = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]


def fill(kind, x0, y0, x1, y1, outline):
    a = int((x0 - die[0]) / dbu * scale)
    b = max(a + 1, int((x1 - die[0]) / dbu * scale))
    c = int((y0 - die[1]) / dbu * scale)
    d = max(c + 1, int((y1 - die[1]) / dbu * scale))
    for y in range(max(c, 0), min(d, height)):
        row = image[height - 1 - y]
        for x in range(max(a, 0), min(b, width)):
            if outline and a + 1 < x < b - 2 and c + 1 < y < d - 2:
                continue
            row[3 * x:3 * x + 3] = bytes(colours[kind])


# cells first, then macro outlines and pins on top
for order in ("tap", "cell", "macro", "pin"):
    for kind, *box in records[1:]:
        if kind == order:
            fill(kind, *map(int, box), outline=(kind == "macro"))

raw = b"".join(b"\x00" + bytes(row) for row in image)
chunk = lambda tag, data: struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))
with open(png_file, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
