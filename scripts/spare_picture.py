#!/usr/bin/env python3
# ============================================================================
# spare_picture.py           picture of the spares and changed nets
# ============================================================================

import argparse
import re
import sys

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


def read_def(path, wanted_nets):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS")
    cells = []
    for entry in text[start:end].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            name, master, x, y = match.groups()
            cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))

    segments = []
    if wanted_nets:
        start = text.index("\nNETS")
        end = text.index("END NETS")
        for entry in text[start:end].split(";\n"):
            match = re.search(r"^\s*-\s+(\S+)", entry, re.M)
            if not match or match.group(1).replace("\\", "") not in wanted_nets:
                continue
            routed = entry.find("+ ROUTED")
            if routed < 0:
                continue
            for piece in re.split(r"\bNEW\b", entry[routed + len("+ ROUTED"):]):
                previous = None
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
                    if x == "RECT":
                        continue
                    px = float(x) / units if x != "*" else previous[0]
                    py = float(y) / units if y != "*" else previous[1]
                    if previous is not None:
                        segments.append((previous, (px, py)))
                    previous = (px, py)
    return die, cells, segments


def main():
    parser = argparse.ArgumentParser(description="Picture of the spares")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--used", help="spares_used.rpt of an ECO: its spares are drawn apart")
    parser.add_argument("--nets", help="file of net names whose wires are drawn")
    parser.add_argument("--area", nargs=4, type=float, help="x1 y1 x2 y2 in um; the die by default")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    used = set()
    if arguments.used:
        for line in open(arguments.used):
            if line.strip() and not line.startswith("#"):
                used.add(line.split()[0])
    nets = set()
    if arguments.nets:
        nets = {line.strip().replace("\\", "") for line in open(arguments.nets) if line.strip()}

    sizes = cell_sizes(arguments.lef)
    die, cells, segments = read_def(arguments.def_path, nets)
    x1, y1, x2, y2 = arguments.area or die

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    kinds = ["fill", "cell", "macro", "tap", "cluster", "used", "wire"]
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(kinds, 1)}
    counts = dict.fromkeys(kinds, 0)
    for name, master, x, y in cells:
        width, height = sizes.get(master, (0.0, 0.0))
        if x > x2 or y > y2 or x + width < x1 or y + height < y1:
            continue
        if name in used:
            kind = "used"
        elif re.match(re.escape(arguments.prefix) + r"t\d", name):
            kind = "tap"
        elif name.startswith(arguments.prefix):
            kind = "cluster"
        elif "fill" in master or "decap" in master or "tap" in master:
            kind = "fill"
        elif height > 10.0:
            kind = "macro"
        else:
            kind = "cell"
        counts[kind] += 1
        grow = 2.0 if kind in ("cluster", "tap", "used") and not arguments.area else 0.0
        top.shapes(layers[kind]).insert(db.DBox(x - grow, y - grow, x + width + grow, y + height + grow))
    for (ax, ay), (bx, by) in segments:
        top.shapes(layers["wire"]).insert(db.DBox(min(ax, bx) - 0.4, min(ay, by) - 0.4,
                                                  max(ax, bx) + 0.4, max(ay, by) + 0.4))
        counts["wire"] += 1
    if arguments.used and counts["used"] != len(used):
        sys.exit(f"spare_picture: {counts['used']} of {len(used)} used spares inside the area")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "picture"
    colors = {"fill": 0xf0f0f0, "cell": 0xb0b0b0, "macro": 0x5b7fa6, "tap": 0xe08000,
              "cluster": 0xd01010, "used": 0x10a010, "wire": 0xc000c0}
    for kind in kinds:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[kind]).layer}/0@{index + 1}"
        properties.fill_color = colors[kind]
        properties.frame_color = colors[kind]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    height = int(arguments.width * (y2 - y1) / (x2 - x1))
    view.save_image(arguments.out, arguments.width, height)
    print("spare_picture: " + ", ".join(f"{counts[kind]} {kind}" for kind in kinds) + f" in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
