# ============================================================================
# picture.py                 cropped picture of the ECO's cells
# ============================================================================

import argparse
import re

import klayout.db as db
import klayout.lay as lay


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def placed_cells(def_path):
    cells = []
    units = 1000.0
    inside = False
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = pattern.search(line)
            if match:
                name, master, x, y = match.groups()
                cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
    return cells


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--placement", required=True, help="the ECO's placement report")
parser.add_argument("--area", nargs=4, type=float, required=True, help="x1 y1 x2 y2 in um")
parser.add_argument("--width", type=int, default=480)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

new_names = set()
for line in open(arguments.placement):
    words = line.split()
    if len(words) == 5:
        new_names.add(words[0])

sizes = cell_sizes(arguments.lef)
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["cell", "fill", "macro", "new"], 1)}
x1, y1, x2, y2 = arguments.area
found = 0
for name, master, x, y in placed_cells(arguments.def_path):
    width, height = sizes.get(master, (0.0, 0.0))
    if x > x2 or y > y2 or x + width < x1 or y + height < y1:
        continue
    if name in new_names:
        kind = "new"
        found += 1
    elif "fill" in master or "decap" in master or "tap" in master:
        kind = "fill"
    elif height > 10.0:
        kind = "macro"
    else:
        kind = "cell"
    top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
if found != len(new_names):
    raise SystemExit(f"picture: {found} of {len(new_names)} new cells inside the area")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout_from = None
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"
colors = {"cell": 0x9a9a9a, "fill": 0xe6e6e6, "macro": 0x5b7fa6, "new": 0xd01010}
for kind, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(x1, y1, x2, y2))
height = int(arguments.width * (y2 - y1) / (x2 - x1))
view.save_image(arguments.out, arguments.width, height)
print(f"picture: {found} new cells drawn in {arguments.out}")
