#!/usr/bin/env python3
# ============================================================================
# base_masks.py              XOR of the base masks of two GDS files
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

# Masks that a metal-only change keeps: wells, diffusion and taps, implants
# and thresholds, poly, local contacts and li1, named as in the kit's
# layer properties
BASE_LAYERS = [
    "nwell.drawing", "pwell.drawing", "dnwell.drawing", "diff.drawing", "tap.drawing",
    "nsdm.drawing", "psdm.drawing", "npc.drawing", "lvtn.drawing", "hvtp.drawing",
    "hvi.drawing", "poly.drawing", "licon1.drawing", "li1.drawing", "li1.pin",
]


def kit_layers(path):
    text = open(path).read()
    found = {}
    for name, layer, datatype in re.findall(r"<name>(\S+) - (\d+)/(\d+)</name>", text):
        found[name] = (int(layer), int(datatype))
    missing = [name for name in BASE_LAYERS if name not in found]
    if missing:
        sys.exit(f"base_masks: {path} does not name {missing}")
    return {name: found[name] for name in BASE_LAYERS}


def read(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"base_masks: no cell {top_name} in {path}")
    return layout, top


def move_one(path, top_name, out):
    layout, top = read(path, top_name)
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith("sky130_fd_sc_hd__") and "fill" not in name and "tap" not in name:
            instance.transform(db.Trans(db.Vector(460, 0)))
            layout.write(out)
            print(f"base_masks: {name} at {instance.trans} moved by one site into {out}")
            return
    sys.exit("base_masks: no standard cell to move")


def main():
    parser = argparse.ArgumentParser(description="XOR of the base masks")
    parser.add_argument("--lyp", required=True, help="the kit's layer properties")
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--top", default="ofu")
    parser.add_argument("--move-one", help="write a copy of --changed with one cell moved, and stop")
    args = parser.parse_args()

    if args.move_one:
        move_one(args.changed, args.top, args.move_one)
        return 0

    layers = kit_layers(args.lyp)
    base, base_top = read(args.base, args.top)
    changed, changed_top = read(args.changed, args.top)
    store = db.DeepShapeStore()

    failures = 0
    print(f"base_masks: {args.base} against {args.changed}")
    for name, (layer, datatype) in layers.items():
        base_index = base.find_layer(layer, datatype)
        changed_index = changed.find_layer(layer, datatype)
        if base_index is None and changed_index is None:
            print(f"  {name:16s} {layer:3d}/{datatype:<3d} absent from both")
            continue
        base_region = (db.Region(base_top.begin_shapes_rec(base_index), store)
                       if base_index is not None else db.Region())
        changed_region = (db.Region(changed_top.begin_shapes_rec(changed_index), store)
                          if changed_index is not None else db.Region())
        difference = base_region ^ changed_region
        if difference.is_empty():
            print(f"  {name:16s} {layer:3d}/{datatype:<3d} identical")
        else:
            flat = difference.flatten()
            area = flat.area() / 1e6
            box = flat.bbox()
            print(f"  {name:16s} {layer:3d}/{datatype:<3d} DIFFERS: {flat.count()} shapes, "
                  f"{area:.3f} um2, within {box.left / 1e3:.2f},{box.bottom / 1e3:.2f} "
                  f"to {box.right / 1e3:.2f},{box.top / 1e3:.2f} um")
            failures += 1

    print(f"base_masks: {len(layers)} layers, {failures} differ; {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
