#!/usr/bin/env python3
"""Wire of the nets that an ECO routed again, from the base's and the ECO's
DEF: usage eco_wire.py BASE.def ECO.def"""
import re
import sys


def routed_nets(path):
    nets = {}
    units = 1000
    name = None
    text = []
    inside = False
    with open(path) as stream:
        for line in stream:
            match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
            if match:
                units = int(match.group(1))
            if line.startswith('NETS '):
                inside = True
                continue
            if line.startswith('END NETS'):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith('- '):
                name = stripped.split()[1]
                text = [stripped]
            else:
                text.append(stripped)
            if stripped.endswith(';') and name:
                nets[name] = ' '.join(text)
                name = None
    return nets, units


# Segments are point lists; a star repeats the last coordinate. Vias and
# patches add no length.
def length(text, units):
    total = 0.0
    for segment in re.split(r'\+ ROUTED|\+ FIXED|NEW', text)[1:]:
        points = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', segment.split('RECT')[0])
        last_x = last_y = None
        for x, y in points:
            x = last_x if x == '*' else float(x)
            y = last_y if y == '*' else float(y)
            if last_x is not None:
                total += abs(x - last_x) + abs(y - last_y)
            last_x, last_y = x, y
    return total / units


if len(sys.argv) != 3:
    sys.exit('usage: eco_wire.py BASE.def ECO.def')
base, units = routed_nets(sys.argv[1])
eco, _ = routed_nets(sys.argv[2])
if not base or not eco:
    sys.exit('FAIL eco wire: a DEF holds no nets')
changed = [name for name in eco if base.get(name) != eco[name]]
gone = [name for name in base if name not in eco]
before = sum(length(base[name], units) for name in changed if name in base)
after = sum(length(eco[name], units) for name in changed)
print(f'eco wire: {len(changed)} nets routed again ({len(changed) - sum(name in base for name in changed)} new), '
      f'{len(gone)} gone; {before:.1f} um before, {after:.1f} um after, {after - before:+.1f} um')
