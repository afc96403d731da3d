#!/usr/bin/env python3
# ============================================================================
# gds.py                     streams the routed DEF to GDS
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# GDS layer of each routing layer and cut, and the layer of its metal fill.
METALS = {
    "li1":  (67, 56),
    "met1": (68, 36),
    "met2": (69, 41),
    "met3": (70, 34),
    "met4": (71, 51),
    "met5": (72, 59),
}
CUTS = {
    "mcon": 67,
    "via":  68,
    "via2": 69,
    "via3": 70,
    "via4": 71,
}
DRAWING = 20
PIN = 16
LABEL = 5
FILL = 28
CUT = 44


def layer_map(path):
    lines = ["DIEAREA ALL 235 4"]
    for name, (layer, fill_layer) in METALS.items():
        lines.append(f"{name} NET,SPNET,VIA,PIN {layer} {DRAWING}")
        lines.append(f"{name} PIN {layer} {PIN}")
        lines.append(f"NAME {name}/PIN {layer} {LABEL}")
        lines.append(f"{name} FILL {fill_layer} {FILL}")
    for name, layer in CUTS.items():
        lines.append(f"{name} VIA {layer} {CUT}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Technology set-up
# ----------------------------------------------------------------------------

def read_setup(path):
    """Values of the set-up's `set ::tech(KEY) VALUE` lines, as lists."""
    values = {}
    pattern = re.compile(r"^\s*set\s+::tech\((\w+)\)\s+(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}").split()
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="the set-up's tech.tcl")
    parser.add_argument("--root", default=".", help="folder that the set-up's paths start from")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    setup = read_setup(args.tech)
    try:
        lefs = setup["tech_lef"] + setup["cell_lef"] + setup["macro_lefs"]
        layouts = setup["cell_gds"] + setup["macro_gds"]
    except KeyError as key:
        sys.exit(f"gds: {args.tech} has no {key}")
    lefs = [os.path.join(args.root, path) for path in lefs]
    layouts = [os.path.join(args.root, path) for path in layouts]
    for path in lefs + layouts:
        if not os.path.isfile(path):
            sys.exit(f"gds: no file {path}")

    map_path = os.path.abspath(os.path.splitext(args.out)[0] + ".map")
    layer_map(map_path)

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = map_path
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False
    config.produce_fills = True
    config.produce_pins = True
    config.produce_labels = True

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # The LEF views of the cells are cleared and the kit's layouts read in
    # over them by name.
    abstract = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        abstract.add(cell.name)
        cell.clear()
    for path in layouts:
        layout.read(path)

    used = set(layout.cell(index).name for index in top.called_cells())
    missing = sorted(name for name in used & abstract if layout.cell(name).is_empty())
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, such as {missing[:5]}")

    # Pins on datatype 16 are copied to 20, so that wires from the level above
    # land on drawn metal.
    for name, (layer, _) in METALS.items():
        pins = layout.find_layer(layer, PIN)
        if pins is None:
            continue
        drawn = layout.layer(layer, DRAWING)
        top.shapes(drawn).insert(top.shapes(pins))

    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"gds: {args.out} with {len(used)} cells under {args.top}")


if __name__ == "__main__":
    main()
