#!/usr/bin/env python3
# A copy of a sign-off report whose VDD drop is raised to 2.5%, which at 1.25
# times power is over the chip's 3% whatever the other level adds.
import json
import re
import sys

with open(sys.argv[1]) as handle:
    report = json.load(handle)
for item in report["checks"]["ir"]["items"]:
    if item["name"] == "drop/VDD":
        item["text"] = re.sub(r"^\s*[0-9.]+ %", "2.5 %", item["text"])
with open(sys.argv[2], "w") as handle:
    json.dump(report, handle)
