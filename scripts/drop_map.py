#!/usr/bin/env python3
"""Usage: drop_map.py VOLTAGE_CSV NET SUPPLY_V DIE_W DIE_H BIN_UM OUT.png"""
import csv
import struct
import sys
import zlib

# COLOUR SCALE
# Worst drop in each bin, from dark blue (none) to red (the map's worst).
STOPS = [(0.0, (20, 20, 90)), (0.25, (30, 110, 200)), (0.5, (40, 180, 90)),
         (0.75, (240, 220, 40)), (1.0, (220, 30, 30))]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 8:
        sys.exit(__doc__)
    path, net, supply, die_w, die_h, bin_um, out = sys.argv[1:8]
    supply, die_w, die_h, bin_um = float(supply), float(die_w), float(die_h), float(bin_um)
    columns = int(die_w / bin_um) + 1
    rows = int(die_h / bin_um) + 1
    grid = [[None] * columns for _ in range(rows)]
    worst = None
    count = 0
    with open(path) as table:
        for record in csv.DictReader(table):
            volts = float(record["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            x, y = float(record["X location"]), float(record["Y location"])
            column, row = int(x / bin_um), int(y / bin_um)
            if not (0 <= column < columns and 0 <= row < rows):
                sys.exit(f"FAIL drop_map: node at ({x}, {y}) lies outside the die")
            if grid[row][column] is None or drop > grid[row][column]:
                grid[row][column] = drop
            if worst is None or drop > worst[0]:
                worst = (drop, record["Instance"], x, y)
            count += 1
    if worst is None:
        sys.exit(f"FAIL drop_map: no nodes in {path}")

    # Each bin is drawn as a square of pixels, so that the map is about 800
    # pixels on its longer side.
    zoom = max(1, 800 // max(columns, rows))
    scale = worst[0] if worst[0] > 0 else 1.0
    pixels = []
    for row in reversed(range(rows)):
        line = []
        for value in grid[row]:
            line.extend([(235, 235, 235) if value is None else colour(value / scale)] * zoom)
        pixels.extend([line] * zoom)
    width = columns * zoom
    bar = [colour(column / max(width - 1, 1)) for column in range(width)]
    pixels.extend([[(255, 255, 255)] * width] * 4)
    pixels.extend([bar] * 12)
    write_png(out, width, len(pixels), pixels)
    print(f"{net}: {count} nodes, worst {worst[0] * 1000:.3f} mV "
          f"({100 * worst[0] / supply:.3f}% of {supply} V) at {worst[1]} "
          f"({worst[2]:.1f}, {worst[3]:.1f}); map {out}, {bin_um} um bins, "
          f"scale 0 to {worst[0] * 1000:.3f} mV")


if __name__ == "__main__":
    main()
