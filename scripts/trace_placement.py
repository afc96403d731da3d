#!/usr/bin/env python3
# ============================================================================
# trace_placement.py         unit spread and pictures per placement draw
# ============================================================================

"""Unit spread against the spine per draw, from trace_placement.tcl's files."""

import argparse
import csv
import struct
import zlib
from pathlib import Path

import numpy as np

COLOURS = {
    "u_window": (220, 40, 40),
    "u_vtrack_dr": (30, 90, 220),
    "u_vtrack_dl": (30, 170, 90),
    "u_vtrack_v": (150, 60, 200),
    "u_refine": (240, 150, 20),
    "u_select": (20, 170, 170),
    "u_gather": (120, 120, 0),
    "u_egress_fifo": (120, 120, 120),
}


def read_table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def spine_edge(macros):
    """East edge of the spine: the westmost macro face in the south half of
    the die, less its 10 um halo."""
    die = [m for m in macros if m["name"] == "die"][0]
    south = [float(m["x1"]) for m in macros
             if m["name"] != "die" and float(m["y1"]) < float(die["y2"]) / 2]
    return min(south) - 10.0


def unit_table(draw_dir, units):
    macros = read_table(draw_dir / "macros.tsv")
    edge = spine_edge(macros)
    cells = read_table(draw_dir / "cells.tsv")
    rows = []
    for unit in units:
        points = np.array([(float(c["x"]), float(c["y"])) for c in cells
                           if c["unit"] == unit and "$_" in c["name"]])
        if not len(points):
            continue
        in_spine = np.mean(points[:, 0] < edge)
        rows.append((unit, len(points), in_spine, points[:, 0].mean(), points[:, 1].mean(),
                     np.percentile(points[:, 0], 90), np.percentile(points[:, 1], 10)))
    return edge, rows


def png_write(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_panel(draw_dir, units, scale):
    macros = read_table(draw_dir / "macros.tsv")
    die = [m for m in macros if m["name"] == "die"][0]
    width = int(float(die["x2"]) * scale) + 1
    height = int(float(die["y2"]) * scale) + 1
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    for macro in macros:
        if macro["name"] == "die":
            continue
        x1, y1, x2, y2 = (int(float(macro[k]) * scale) for k in ("x1", "y1", "x2", "y2"))
        image[height - y2:height - y1, x1:x2] = (215, 215, 215)
    cells = read_table(draw_dir / "cells.tsv")
    for unit in units:
        colour = COLOURS.get(unit, (0, 0, 0))
        for cell in cells:
            if cell["unit"] != unit or "$_" not in cell["name"]:
                continue
            x = int(float(cell["x"]) * scale)
            y = height - 1 - int(float(cell["y"]) * scale)
            image[max(y - 1, 0):y + 2, max(x - 1, 0):x + 2] = colour
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = 0
    return image


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("draws", nargs="+", help="trace folders, one per draw")
    parser.add_argument("--units", default="u_window,u_vtrack_dr,u_refine,u_select,u_gather")
    parser.add_argument("--picture", help="PNG of the first two units per draw")
    parser.add_argument("--scale", type=float, default=0.25, help="pixels per um")
    args = parser.parse_args()
    units = args.units.split(",")

    print(f"{'draw':10} {'unit':14} {'regs':>5} {'spine':>6} {'mean x':>7} {'mean y':>7} {'x p90':>7} {'y p10':>7}")
    for draw in args.draws:
        edge, rows = unit_table(Path(draw), units)
        for unit, count, share, mean_x, mean_y, x90, y10 in rows:
            print(f"{Path(draw).name:10} {unit:14} {count:5d} {share:6.1%} {mean_x:7.0f} {mean_y:7.0f} {x90:7.0f} {y10:7.0f}")
        print(f"{Path(draw).name:10} spine east edge {edge:.1f} um")

    if args.picture:
        panels = [draw_panel(Path(draw), units[:2], args.scale) for draw in args.draws]
        height = max(p.shape[0] for p in panels)
        gap = np.full((height, 6, 3), 255, dtype=np.uint8)
        row = []
        for panel in panels:
            padded = np.full((height, panel.shape[1], 3), 255, dtype=np.uint8)
            padded[height - panel.shape[0]:] = panel
            row += [padded, gap]
        png_write(args.picture, np.concatenate(row[:-1], axis=1))


if __name__ == "__main__":
    main()
