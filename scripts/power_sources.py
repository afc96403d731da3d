#!/usr/bin/env python3
# ============================================================================
# power_sources.py           sign-off feed points from the floorplan
# ============================================================================

"""Rewrites the sources lines of the [power] table in a sign-off file from
the feed-point list that the floorplan stage writes, so that sign-off feeds
the grid where the parent will."""

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: power_sources.py FEED_POINTS TOML")
feed_path, toml_path = sys.argv[1:]

points = {}
with open(feed_path) as handle:
    for line in handle:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 5:
            sys.exit(f"power_sources: cannot read '{line.strip()}' in {feed_path}")
        net, layer, _, x, y = words
        points.setdefault(net, []).append(f'["{layer}", {float(x):.2f}, {float(y):.2f}]')
if set(points) != {"VPWR", "VGND"}:
    sys.exit(f"power_sources: {feed_path} must list VPWR and VGND, found {sorted(points)}")

lines = []
for net in ("VPWR", "VGND"):
    lines.append(f"sources.{net} = [")
    for start in range(0, len(points[net]), 4):
        lines.append("    " + ", ".join(points[net][start:start + 4]) + ",")
    lines.append("]")

with open(toml_path) as handle:
    text = handle.read()
pattern = re.compile(r"^sources\.VPWR = \[.*?^\]\nsources\.VGND = \[.*?^\]\n", re.S | re.M)
if not pattern.search(text):
    sys.exit(f"power_sources: no sources lines in {toml_path}")
text = pattern.sub("\n".join(lines) + "\n", text)
with open(toml_path, "w") as handle:
    handle.write(text)
print(f"power_sources: {len(points['VPWR'])} VPWR and {len(points['VGND'])} VGND points")
