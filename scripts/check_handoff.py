#!/usr/bin/env python3
import csv
import os
import re
import sys

# Operating point of each corner's standard cells, and the slowest first
CORNERS = {"slow": (0.63, 100.0), "typical": (0.70, 25.0), "fast": (0.77, 0.0)}
MODES = ("func", "shift")
SLEW_INDEX = 0

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL handoff: {text}")


def expected_files(level):
    names = [f"{level}.{suffix}" for suffix in ("odb", "def", "flow.sdc", "gds", "lef", "v", "pins.csv")]
    names += [f"{level}_{corner}.{suffix}" for corner in CORNERS for suffix in ("lib", "spef")]
    names += [f"{level}.{mode}.sdc" for mode in MODES]
    return names


def groups(text, keyword):
    """Yield (header, body) of every group that opens with keyword."""
    for match in re.finditer(keyword + r"\s*\(([^)]*)\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        if depth:
            raise ValueError(f"unclosed group {keyword}({match.group(1)})")
        yield match.group(1).strip('" '), text[match.end():position - 1]


def first_values(body, table):
    match = re.search(table + r"\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"([^\"]*)\"", body)
    if not match:
        return None
    return [float(value) for value in match.group(1).split(",")]


def read_liberty(path):
    """Operating point, the latest clock-to-output and the clock tree paths."""
    with open(path) as handle:
        text = handle.read()
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", text)
    if not voltage or not temperature:
        raise ValueError("no nom_voltage or nom_temperature")
    clock_to_output = None
    tree = {}
    for pin, pin_body in groups(text, "pin"):
        for _, timing in groups(pin_body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            if not kind:
                continue
            kind = kind.group(1)
            # Early arcs stand in the groups with an sdf_cond.
            if kind == "rising_edge" and "sdf_cond" not in timing:
                for table in ("cell_rise", "cell_fall"):
                    values = first_values(timing, table)
                    if values and (clock_to_output is None or values[0] > clock_to_output):
                        clock_to_output = values[0]
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                values = first_values(timing, "cell_rise")
                if values is None:
                    raise ValueError(f"{pin}: {kind} has no cell_rise table")
                tree[(pin, kind[:3])] = values[SLEW_INDEX]
    if clock_to_output is None:
        raise ValueError("no clock-to-output arc")
    if not tree:
        raise ValueError("no clock tree path")
    return float(voltage.group(1)), float(temperature.group(1)), clock_to_output, tree


def check_level(folder, level):
    for name in expected_files(level):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        elif os.path.getsize(path) == 0:
            fail(f"{path} is empty")

    views = {}
    for corner, (voltage, temperature) in CORNERS.items():
        path = os.path.join(folder, f"{level}_{corner}.lib")
        if not os.path.isfile(path):
            continue
        try:
            views[corner] = read_liberty(path)
        except (OSError, ValueError) as error:
            fail(f"{path} can't be read ({error})")
            continue
        found_voltage, found_temperature = views[corner][:2]
        if abs(found_voltage - voltage) > 1e-3 or abs(found_temperature - temperature) > 1e-3:
            fail(f"{path} is at {found_voltage} V and {found_temperature} C, not the {corner} corner's "
                 f"{voltage} V and {temperature} C")

    order = [corner for corner in CORNERS if corner in views]
    for slower, faster in zip(order, order[1:]):
        if views[faster][2] >= views[slower][2]:
            fail(f"{level}: clock-to-output at {faster}, {views[faster][2]:.1f} ps, is not below "
                 f"{slower}'s {views[slower][2]:.1f} ps")
        for key, value in views[faster][3].items():
            if key in views[slower][3] and value >= views[slower][3][key]:
                fail(f"{level}: {key[1]} clock tree path of {key[0]} at {faster}, {value:.1f} ps, "
                     f"is not below {slower}'s {views[slower][3][key]:.1f} ps")
    for corner in order:
        print(f"{level} {corner}: clock-to-output {views[corner][2]:.1f} ps")
        for (pin, side), value in sorted(views[corner][3].items()):
            print(f"{level} {corner}: {side} clock tree path of {pin} {value:.1f} ps")

    path = os.path.join(folder, f"{level}.pins.csv")
    if os.path.isfile(path):
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
        if not rows or rows[0] != ["pin", "direction", "side", "layer", "x_um", "y_um"]:
            fail(f"{path} has no header")
        elif len(rows) < 2 or any(len(row) != 6 for row in rows[1:]):
            fail(f"{path} has no pins or a row without six fields")
        else:
            print(f"{level}: {len(rows) - 1} pins")

    for mode in MODES:
        path = os.path.join(folder, f"{level}.{mode}.sdc")
        if not os.path.isfile(path):
            continue
        with open(path) as handle:
            text = handle.read()
        if "create_clock" not in text:
            fail(f"{path} creates no clock")
        if re.search(r"^\s*source\s", text, re.MULTILINE) or " -library " in text:
            fail(f"{path} reads another file or names a corner's library")


if len(sys.argv) < 3:
    print("usage: check_handoff.py FOLDER LEVEL...")
    sys.exit(2)
for level in sys.argv[2:]:
    check_level(os.path.join(sys.argv[1], level), level)
if failures:
    sys.exit(1)
print(f"PASS handoff: {' '.join(sys.argv[2:])}")
