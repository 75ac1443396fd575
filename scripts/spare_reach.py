#!/usr/bin/env python3
"""Usage: spare_reach.py DEF LIMIT_UM SPARES_TCL

Wire distance (Manhattan) from each placed cell of the modules that the
level's spare cell script names (::spare_logic) to the centre of the nearest
spare cell cluster (spare_N_*), against a limit.
"""
import fnmatch
import re
import sys
from collections import defaultdict


def fail(text):
    print(f"FAIL spare_reach: {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail(__doc__.strip().splitlines()[0])
    path, limit, script = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    try:
        with open(script) as handle:
            setting = re.search(r"^set ::spare_logic \{([^}]*)\}", handle.read(), re.M)
    except OSError as error:
        fail(f"{script} can't be read ({error})")
    if not setting:
        fail(f"{script} sets no ::spare_logic")
    patterns = setting.group(1).split()
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path} can't be read ({error})")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        fail(f"{path} has no units or components")
    scale = float(units.group(1))
    placed = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)

    clusters = defaultdict(list)
    logic = {}
    for name, master, x, y in placed.findall(section.group(1)):
        name = name.replace("\\", "")
        point = (int(x) / scale, int(y) / scale)
        spare = re.match(r"spare_(\d+)_", name)
        if spare:
            clusters[spare.group(1)].append(point)
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            logic[name] = point
    if not clusters:
        fail(f"{path} holds no spare cells")
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in logic):
            fail(f"no placed cell matches {pattern}")

    centres = [(sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
               for cells in clusters.values()]
    worst_name, worst = None, -1.0
    for name, (x, y) in logic.items():
        reach = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
        if reach > worst:
            worst_name, worst = name, reach
    cells = sum(len(cells) for cells in clusters.values())
    print(f"spare clusters: {len(clusters)}, {cells} cells")
    print(f"logic cells: {len(logic)}, farthest {worst:.1f} um from a cluster ({worst_name})")
    verdict = "PASS" if worst <= limit else "FAIL"
    print(f"{verdict} spare_reach_um {worst:.1f} against {limit:.1f}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
