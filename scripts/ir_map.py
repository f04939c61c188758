#!/usr/bin/env python3
# Drop map of one solve as a picture

import argparse
import csv
import struct
import sys
import zlib


def colour(share):
    # Dark blue through green and yellow to red
    stops = [(0.0, (20, 30, 120)), (0.35, (30, 150, 200)), (0.6, (60, 190, 60)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for rgb in pixels[y * width:(y + 1) * width] for value in rgb)
                    for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True)
    parser.add_argument("--supply", type=float, required=True, help="the net's own voltage, 0 for ground")
    parser.add_argument("--sources", help="the solve's feed points")
    parser.add_argument("--um-per-pixel", type=float, default=1.0)
    parser.add_argument("--dot", type=int, default=1, help="pixels a side of each node")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Worst drop in each pixel
    points = []
    with open(args.voltages) as handle:
        for row in csv.DictReader(handle):
            points.append((float(row["X location"]), float(row["Y location"]), abs(args.supply - float(row["Voltage"]))))
    if not points:
        sys.exit("ir_map: no voltages in %s" % args.voltages)
    width = int(max(x for x, _, _ in points) / args.um_per_pixel) + 2
    height = int(max(y for _, y, _ in points) / args.um_per_pixel) + 2
    worst = max(drop for _, _, drop in points)
    grid = [None] * (width * height)
    for x, y, drop in points:
        for dx in range(args.dot):
            for dy in range(args.dot):
                column, row = int(x / args.um_per_pixel) + dx, height - 1 - int(y / args.um_per_pixel) - dy
                if 0 <= column < width and 0 <= row < height:
                    at = row * width + column
                    grid[at] = drop if grid[at] is None else max(grid[at], drop)
    pixels = [(0, 0, 0) if drop is None else colour(drop / worst if worst else 0.0) for drop in grid]

    # Feed points in white
    if args.sources:
        with open(args.sources) as handle:
            for line in handle:
                x, y = (float(value) for value in line.split(",")[:2])
                for dx in (-1, 0, 1):
                    for dy in (-1, 0, 1):
                        column, row = int(x / args.um_per_pixel) + dx, height - 1 - int(y / args.um_per_pixel) + dy
                        if 0 <= column < width and 0 <= row < height:
                            pixels[row * width + column] = (255, 255, 255)
    write_png(args.out, width, height, pixels)
    print("ir_map: wrote %s, %d by %d pixels of %g um, red at the worst %.3f mV"
          % (args.out, width, height, args.um_per_pixel, 1e3 * worst))


if __name__ == "__main__":
    main()
