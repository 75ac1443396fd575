#!/usr/bin/env python3
"""Count the routed signal wires that cross cuts of the top's spine, column and east strip."""
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: cut_wires.py ROUTED_TOP.def OUT.txt")
def_path, out_path = sys.argv[1], sys.argv[2]

# LAYOUT
units = None
die = None
partitions = {}
segments = []
net = None
clock_net = False
section = None
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")

with open(def_path) as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = numbers
        elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS":
            found = re.match(r"\s*- (u_port\d) qos_port \+ \w+ \( (\d+) (\d+) \)", line)
            if found:
                partitions[found.group(1)] = (float(found.group(2)), float(found.group(3)))
        elif section == "NETS":
            if words[0] == "-":
                net = words[1]
                clock_net = False
            if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
                clock_net = True
            found = re.search(r"(?:ROUTED|NEW)\s+(M\d)\s+(.*)", line)
            if not found:
                continue
            points = point.findall(found.group(2))
            if len(points) != 2:
                continue
            (x1, y1), (x2, y2) = points
            x1, y1 = float(x1), float(y1)
            x2 = x1 if x2 == "*" else float(x2)
            y2 = y1 if y2 == "*" else float(y2)
            segments.append((found.group(1), net, clock_net, x1, y1, x2, y2))

if units is None or die is None or len(partitions) != 8:
    sys.exit("FAIL cut_wires: units, die area or the eight partitions not found in %s" % def_path)
if not segments:
    sys.exit("FAIL cut_wires: no routed segments in %s" % def_path)

# CUTS
# Horizontal cuts at each partition's mid height and in each channel; the
# spine lies west of the column, the strip east of it.
port_width = 169.668 * units
port_height = 85.860 * units
origins = [partitions["u_port%d" % index] for index in range(8)]
column_west = origins[0][0]
column_east = column_west + port_width
cuts = []
for index, (x, y) in enumerate(origins):
    cuts.append(("u_port%d middle" % index, y + port_height / 2))
    if index < 7:
        cuts.append(("channel %d-%d" % (index, index + 1), (y + port_height + origins[index + 1][1]) / 2))

layers = ["M2", "M3", "M4", "M5", "M6", "M7"]


def crossing_horizontal(cut_y, x_low, x_high):
    counts = {layer: 0 for layer in layers}
    nets = set()
    clocks = 0
    for layer, name, clock, x1, y1, x2, y2 in segments:
        if x1 != x2 or not (x_low <= x1 < x_high):
            continue
        if min(y1, y2) < cut_y < max(y1, y2):
            if clock:
                clocks += 1
                continue
            counts[layer] = counts.get(layer, 0) + 1
            nets.add(name)
    return counts, len(nets), clocks


def crossing_vertical(cut_x, y_low, y_high):
    counts = {layer: 0 for layer in layers}
    for layer, name, clock, x1, y1, x2, y2 in segments:
        if y1 != y2 or clock:
            continue
        if not (y_low <= y1 < y_high):
            continue
        if min(x1, x2) < cut_x < max(x1, x2):
            counts[layer] = counts.get(layer, 0) + 1
    return counts


with open(out_path, "w") as out:
    out.write("routed top %s\n" % def_path)
    out.write("die %.3f x %.3f um, column %.3f to %.3f um\n"
              % (die[2] / units, die[3] / units, column_west / units, column_east / units))
    out.write("\nwires crossing horizontal cuts, signal nets by layer, then clock wires\n")
    out.write("%-18s %-7s %s %6s %6s %6s\n" % ("cut", "y_um", " ".join("%5s" % layer for layer in layers),
                                              "total", "nets", "clock"))
    for region, low, high in (("spine", 0, column_west), ("column", column_west, column_east),
                              ("strip", column_east, die[2])):
        out.write("%s\n" % region)
        for name, cut_y in cuts:
            counts, nets, clocks = crossing_horizontal(cut_y, low, high)
            out.write("%-18s %7.1f %s %6d %6d %6d\n" % (name, cut_y / units,
                      " ".join("%5d" % counts[layer] for layer in layers), sum(counts.values()), nets, clocks))

    # Vertical cuts of the spine and the strip, one a partition, give the
    # wires that run across them to the column.
    out.write("\nwires crossing vertical cuts within each partition's height, by layer\n")
    out.write("%-18s %-7s %s %6s\n" % ("cut", "x_um", " ".join("%5s" % layer for layer in layers), "total"))
    for label, cut_x in (("spine middle", column_west / 2), ("spine east", column_west - 2 * units),
                         ("strip west", column_east + 2 * units), ("strip middle", (column_east + die[2]) / 2)):
        for index, (x, y) in enumerate(origins):
            counts = crossing_vertical(cut_x, y, y + port_height)
            out.write("%-18s %7.1f %s %6d\n" % ("%s u_port%d" % (label, index), cut_x / units,
                      " ".join("%5d" % counts[layer] for layer in layers), sum(counts.values())))
    out.write("complete\n")
print("cut_wires: wrote %s" % out_path)
