#!/usr/bin/env python3
# Writes a run-time copy of a macro's Liberty view without its internal_power
# groups: python3 flow/macro_lib.py KIT_VIEW OUTPUT
import sys


def strip_groups(text, name):
    kept = []
    position = 0
    while True:
        start = text.find(name, position)
        if start < 0:
            kept.append(text[position:])
            return "".join(kept), len(kept) - 1
        brace = text.index("{", start)
        depth = 0
        for end in range(brace, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
        else:
            sys.exit(f"macro_lib.py: unbalanced braces after {name} at offset {start}")
        line_start = text.rfind("\n", 0, start) + 1
        kept.append(text[position:line_start])
        position = end + 1
        if text[position:position + 1] == "\n":
            position += 1


source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
stripped, groups = strip_groups(text, "internal_power")
if groups == 0:
    sys.exit(f"macro_lib.py: no internal_power group in {source}")
with open(target, "w") as handle:
    handle.write(stripped)
print(f"{target}: {groups} internal_power groups left out")
