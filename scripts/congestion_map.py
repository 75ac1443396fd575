#!/usr/bin/env python3
"""Usage: congestion_map.py PLACED.def CONGESTION.rpt BIN_UM OUT.png"""
import collections
import re
import sys

from drop_map import colour, write_png

# The placed top's standard-cell area in each bin, from white (empty) to red
# (the map's fullest bin), the partitions in grey, and each gcell edge that
# the global router left over capacity in black.
if len(sys.argv) != 5:
    sys.exit(__doc__)
def_path, report_path, bin_um, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]

# CELLS
units = None
die = None
components = []
section = False
with open(def_path) as text:
    for line in text:
        if line.startswith("UNITS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [float(value) for value in re.findall(r"-?\d+", line)]
        elif line.startswith("COMPONENTS"):
            section = True
        elif line.startswith("END COMPONENTS"):
            break
        elif section:
            found = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if found:
                components.append((found.group(1), found.group(2),
                                   float(found.group(3)), float(found.group(4))))
if units is None or die is None or not components:
    sys.exit(f"FAIL congestion_map: no die or no placed cells in {def_path}")

width, height = die[2] / units, die[3] / units
columns, rows = int(width / bin_um) + 1, int(height / bin_um) + 1
cells = collections.Counter()
partitions = []
for name, master, x, y in components:
    x, y = x / units, y / units
    if master == "qos_port":
        partitions.append((x, y))
        continue
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    cells[(int(x / bin_um), int(y / bin_um))] += 1

# OVERFLOW
boxes = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(report_path).read())
hot = collections.Counter()
for x1, y1, x2, y2 in boxes:
    hot[(int((float(x1) + float(x2)) / 2 / bin_um), int((float(y1) + float(y2)) / 2 / bin_um))] += 1

# PICTURE
# The partition's die is 169.668 x 85.860 um.
fullest = max(cells.values()) if cells else 1
zoom = max(1, 900 // max(columns, rows))
pixels = []
for row in reversed(range(rows)):
    line = []
    for column in range(columns):
        x, y = (column + 0.5) * bin_um, (row + 0.5) * bin_um
        inside = any(px <= x < px + 169.668 and py <= y < py + 85.860 for px, py in partitions)
        if hot[(column, row)]:
            rgb = (0, 0, 0)
        elif inside:
            rgb = (150, 150, 150)
        elif cells[(column, row)]:
            rgb = colour(cells[(column, row)] / fullest)
        else:
            rgb = (255, 255, 255)
        line.extend([rgb] * zoom)
    pixels.extend([line] * zoom)
write_png(out, columns * zoom, rows * zoom, pixels)
print(f"congestion_map: {len(boxes)} gcells over capacity, {sum(cells.values())} cells; "
      f"{bin_um} um bins, fullest bin {fullest} cells; map {out}")
