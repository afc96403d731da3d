#!/usr/bin/env python3
# ============================================================================
# pin_map.py                 signal pin spans by edge from a routed DEF
# ============================================================================

"""Prints, for each die edge, the signal pins on it with their layer, span
and least pitch, and the place of the clock pins, as the integration notes'
pin tables give them. Supply pins (USE POWER or GROUND) are left out. A pin
that lies on no edge, or a DEF without a die area or pins, fails."""

import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: pin_map.py DEF")

with open(sys.argv[1]) as handle:
    text = handle.read()

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
if not (units and die and pins):
    sys.exit("pin_map: no units, die area or pins in the DEF")
scale = float(units.group(1))
width, height = (int(value) for value in die.groups())

# Farthest that a pin's centre may lie from its edge, um
EDGE_REACH = 2.0

edges = {"north": [], "south": [], "east": [], "west": []}
for entry in re.split(r"^\s*- ", pins.group(1), flags=re.M)[1:]:
    name = entry.split()[0]
    if re.search(r"\+ USE (POWER|GROUND)", entry):
        continue
    layer = re.search(r"\+ LAYER (\S+)", entry)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
    if not (layer and place):
        sys.exit(f"pin_map: pin {name} has no layer or place")
    x, y = (int(value) for value in place.groups())
    # A pin's place is its centre, half its depth inside the edge
    distance = {"north": height - y, "south": y, "east": width - x, "west": x}
    edge = min(distance, key=distance.get)
    if distance[edge] > EDGE_REACH * scale:
        sys.exit(f"pin_map: pin {name} at ({x / scale}, {y / scale}) lies on no edge")
    edges[edge].append((x if edge in ("north", "south") else y, name, layer.group(1)))

print(f"die {width / scale:.2f} x {height / scale:.2f} um")
for edge, found in edges.items():
    if not found:
        print(f"{edge:<6} none")
        continue
    found.sort()
    places = [place for place, _, _ in found]
    layers = sorted({layer for _, _, layer in found})
    pitch = min((b - a for a, b in zip(places, places[1:])), default=0)
    axis = "x" if edge in ("north", "south") else "y"
    clocks = ", ".join(f"{name} {axis} = {place / scale:,.2f}" for place, name, _ in found
                       if name in ("clk_pix", "clk_fab"))
    print(f"{edge:<6} {len(found)} pins on {'/'.join(layers)}, {axis} = {places[0] / scale:,.2f} "
          f"to {places[-1] / scale:,.2f}, least pitch {pitch / scale:.2f}"
          + (f"; {clocks}" if clocks else ""))
