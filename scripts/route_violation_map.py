#!/usr/bin/env python3
"""Map of a detailed-route violation report: counts by layer and on a grid of square bins."""

import collections
import re
import sys

if len(sys.argv) not in (3, 4):
    sys.exit("usage: route_violation_map.py REPORT DIE_UM [BIN_UM]")
path, die = sys.argv[1], float(sys.argv[2])
step = float(sys.argv[3]) if len(sys.argv) == 4 else 8.0

grid = collections.Counter()
layers = collections.Counter()
for line in open(path):
    match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", line)
    if match:
        x = (float(match.group(1)) + float(match.group(3))) / 2
        y = (float(match.group(2)) + float(match.group(4))) / 2
        grid[(int(x // step), int(y // step))] += 1
        layers[match.group(5)] += 1
if not layers:
    sys.exit(f"VIOLATION MAP FAIL no violation box in {path}")

print(f"{path}: {sum(layers.values())} violations, " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
print(f"bins of {step:g} um, north at the top, y of each row's lower edge in um")
bins = int(die // step) + 1
for row in range(bins - 1, -1, -1):
    print(f"{row * step:6.0f} " + " ".join(f"{grid[(column, row)]:3d}" if grid[(column, row)] else "  ." for column in range(bins)))
