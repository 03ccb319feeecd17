#!/usr/bin/env python3
# Router congestion map as a picture

import argparse
import struct
import sys
import zlib


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def main():
    parser = argparse.ArgumentParser(description="draw a router2 congestion-by-coordinate CSV, one square per tile")
    parser.add_argument("csv")
    parser.add_argument("png")
    parser.add_argument("--full", type=float, default=10.0, help="overused wires per tile drawn fully red")
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    # read one line per column of tiles
    columns = []
    with open(args.csv) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip().rstrip(",")
            if not line:
                continue
            try:
                columns.append([int(value) for value in line.split(",")])
            except ValueError:
                sys.exit(f"heatmap_png: {args.csv}:{number}: not a list of integers")
    if not columns or len({len(column) for column in columns}) != 1:
        sys.exit(f"heatmap_png: {args.csv} has no rectangular tile grid")

    # draw white for no overuse, shading to red at --full
    width, height = len(columns), len(columns[0])
    rows = bytearray()
    for y in range(height * args.scale):
        rows.append(0)
        for x in range(width * args.scale):
            level = min(1.0, columns[x // args.scale][y // args.scale] / args.full)
            fade = int(255 * (1 - level))
            rows += bytes((255, fade, fade))
    header = struct.pack(">IIBBBBB", width * args.scale, height * args.scale, 8, 2, 0, 0, 0)
    with open(args.png, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(bytes(rows), 9))
                     + chunk(b"IEND", b""))
    peak = max(max(column) for column in columns)
    print(f"heatmap_png: {width} x {height} tiles, peak {peak} overused wires -> {args.png}")


if __name__ == "__main__":
    main()
