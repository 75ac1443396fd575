#!/usr/bin/env python3
import hashlib
import json
import os
import re
import sys

VIRUS_SCALE = 1.25
RAILS = ("VDD", "VSS")


def fail(text):
    print(f"FAIL virus_ir: {text}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def fresh_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path} can't be read ({error})")

    # A run on other layouts than the current ones says nothing about them.
    judged = [name for name in report.get("inputs", {}) if name.endswith(".def")]
    if not judged:
        fail(f"{path} names no layout")
    for name in judged:
        try:
            current = sha256(name)
        except OSError:
            fail(f"{name}, judged in {path}, is missing")
        if current != report["inputs"][name]:
            fail(f"{path} judged another {name} than the current one")
    return report


def partition_drops(path):
    check = fresh_report(path).get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        fail(f"{path} has no finished ir check")
    drops = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not value:
            fail(f"unparsed drop in {path}: {item.get('text')!r}")
        drops[match.group(1)] = float(value.group(1))
    return drops


def top_drops(folder):
    drops = {}
    for rail in RAILS:
        path = os.path.join(folder, f"{rail}.txt")
        try:
            with open(path) as handle:
                lines = handle.read().split("\n")
        except OSError:
            fail(f"{path} is missing")
        if "complete" not in lines:
            fail(f"{path} is incomplete")
        for line in lines:
            match = re.match(rf"ir_spread_{rail}_pct ([0-9.]+) ", line)
            if match:
                drops[rail] = float(match.group(1))
    return drops


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--fresh":
        fresh_report(sys.argv[2])
        return 0
    if len(sys.argv) == 3 and sys.argv[1] == "--power":
        power = fresh_report(sys.argv[2]).get("figures", {}).get("power_mw")
        if power is None:
            fail(f"{sys.argv[2]} gives no power")
        print(power)
        return 0
    if len(sys.argv) != 4:
        fail("usage: virus_ir.py PARTITION_REPORT TOP_SPREAD_FOLDER LIMIT_PCT")

    partition = partition_drops(sys.argv[1])
    top = top_drops(sys.argv[2])
    limit = float(sys.argv[3])

    # The workload run is the power virus, and static drop is linear in
    # current. A cell in a partition sees the top's drop at the partition's
    # pins plus its own, so the worst of each level are added.
    status = 0
    for rail in RAILS:
        if rail not in partition or rail not in top:
            fail(f"no drop on {rail} at one of the levels")
        chip = VIRUS_SCALE * (partition[rail] + top[rail])
        verdict = "PASS" if chip <= limit else "FAIL"
        status |= verdict == "FAIL"
        print(f"{verdict} virus_ir_{rail}_pct {chip:.3f} <= {limit}: "
              f"{VIRUS_SCALE} x ({partition[rail]:.3f}% partition + {top[rail]:.3f}% top)")
    return status


if __name__ == "__main__":
    sys.exit(main())
