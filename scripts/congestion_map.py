#!/usr/bin/env python3
"""Congestion map of a trial placement and global route."""
import argparse
import struct
import sys
import zlib


def png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("bins")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4, help="pixels per bin")
    arguments = parser.parse_args()

    with open(arguments.bins) as handle:
        header = handle.readline().split()
        if len(header) != 6 or header[0] != "bin":
            sys.exit(f"congestion map: no header in {arguments.bins}")
        columns, rows = int(header[3]), int(header[5])
        cells = {}
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"congestion map: line {number} of {arguments.bins} unread: {line.strip()}")
            column, row, free, used, over = int(fields[0]), int(fields[1]), float(fields[2]), float(fields[3]), int(fields[4])
            cells[column, row] = (free, used, over)
    if len(cells) != columns * rows:
        sys.exit(f"congestion map: {len(cells)} bins read, {columns * rows} expected")

    scale = arguments.scale
    image = []
    for row in range(rows - 1, -1, -1):
        line = []
        for column in range(columns):
            free, used, over = cells[column, row]
            if over:
                colour = (min(255, 160 + 40 * over), 0, 0)
            elif free < 0.05:
                colour = (0, 0, 0)
            else:
                density = min(1.0, used / free)
                level = int(255 - 190 * density)
                colour = (level, level, level)
            line.extend(colour * scale)
        image.extend([line] * scale)
    png(arguments.png, columns * scale, rows * scale, image)
    print(f"congestion map: {columns} x {rows} bins, {sum(1 for value in cells.values() if value[2])} with overflow, "
          f"written to {arguments.png}")


if __name__ == "__main__":
    main()
