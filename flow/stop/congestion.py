"""Draws the global-route congestion map that route.tcl writes as a PNG picture."""

import struct
import sys
import zlib

# colour scale: grey when idle, then blue, green, yellow and red at full; magenta above
STOPS = [(0, (40, 40, 40)), (25, (30, 70, 200)), (50, (40, 170, 80)), (75, (230, 210, 40)), (100, (220, 40, 30))]
OVERFLOW = (230, 0, 230)


def colour(percent):
    if percent > 100:
        return OVERFLOW
    for (low, first), (high, second) in zip(STOPS, STOPS[1:]):
        if percent <= high:
            share = (percent - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(first, second))
    return STOPS[-1][1]


def write_png(path, width, height, rows):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main(source, target, scale=3):
    with open(source) as text:
        header = text.readline().split()
        if header[0] != "gcells":
            sys.exit(f"{source}: no gcell header")
        columns, rows = int(header[1]), int(header[2])
        grid = [[int(value) for value in line.split()] for line in text if line.strip()]
    if len(grid) != rows or any(len(line) != columns for line in grid):
        sys.exit(f"{source}: expected {rows} rows of {columns} gcells")

    # north at the top of the picture
    pixels = []
    for line in reversed(grid):
        row = []
        for percent in line:
            row.extend(colour(percent) * scale)
        pixels.extend([row] * scale)
    write_png(target, columns * scale, rows * scale, pixels)
    cells = [value for line in grid for value in line]
    print(f"{target}: {columns} x {rows} gcells, fullest {max(cells)}%, "
          f"{sum(value > 100 for value in cells)} over capacity, {sum(value > 90 for value in cells)} over 90%")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
