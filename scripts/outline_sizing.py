#!/usr/bin/env python3
# ============================================================================
# outline_sizing.py          candidate macro arrangements of an outline
# ============================================================================

import argparse
import math
import sys

import numpy as np

SIDE = (479.78, 397.50)
TRACKER = (683.10, 416.54)
KEEPOUT = 250.0
MARGIN = (10.12, 10.88)
SITE = 0.46
ROW = 2.72
HALO_X = 10.0
HALO_Y = 16.0
NORTH_HALO = 2.0
EDGE_GAP = 20.0
COLUMN_CHANNEL = 60.0
ROW_CHANNELS = (52.0, 59.0)
SOUTH_CHANNEL = 106.0
CORRIDOR_MIN = 120.0
NORTH_BAND = 28.2
ROW_MIN = 14.0


def snap_up(value, pitch):
    return math.ceil(value / pitch - 1e-9) * pitch


# ----------------------------------------------------------------------------
# Arrangements
# ----------------------------------------------------------------------------

# Each returns the least die (width, height) and the macro boxes in it, with
# the macros that face the north edge. The corridor east of the keep-out
# (half the spine for a central spine) is the width that sizing moves.

def west_spine_side_row(corridor=CORRIDOR_MIN, extra_height=0.0):
    grid_width = 2 * TRACKER[0] + COLUMN_CHANNEL
    side_width = 3 * SIDE[0] + 2 * COLUMN_CHANNEL
    width = MARGIN[0] + KEEPOUT + corridor + grid_width + EDGE_GAP
    rows_top = SOUTH_CHANNEL + 3 * TRACKER[1] + sum(ROW_CHANNELS)
    height = rows_top + ROW_CHANNELS[1] + extra_height + SIDE[1] + NORTH_BAND
    east = width - EDGE_GAP
    boxes = []
    bottom = SOUTH_CHANNEL
    for channel in (ROW_CHANNELS[0], ROW_CHANNELS[1], 0.0):
        for column in range(2):
            x2 = east - column * (TRACKER[0] + COLUMN_CHANNEL)
            boxes.append((x2 - TRACKER[0], bottom, x2, bottom + TRACKER[1], False))
        bottom += TRACKER[1] + channel
    side_bottom = height - NORTH_BAND - SIDE[1]
    for column in range(3):
        x2 = east - column * (SIDE[0] + COLUMN_CHANNEL)
        boxes.append((x2 - SIDE[0], side_bottom, x2, side_bottom + SIDE[1], True))
    pocket = east - side_width - HALO_X - MARGIN[0] - 30.0
    return width, height, boxes, pocket


def central_spine(corridor=CORRIDOR_MIN, extra_height=0.0):
    width = MARGIN[0] + EDGE_GAP + 2 * TRACKER[0] + 2 * corridor + EDGE_GAP
    west_bottom = KEEPOUT + SOUTH_CHANNEL
    rows_top = west_bottom + 3 * TRACKER[1] + sum(ROW_CHANNELS)
    height = rows_top + ROW_CHANNELS[1] + extra_height + SIDE[1] + NORTH_BAND
    boxes = []
    for x1 in (EDGE_GAP + MARGIN[0], width - EDGE_GAP - TRACKER[0]):
        bottom = west_bottom
        for channel in (ROW_CHANNELS[0], ROW_CHANNELS[1], 0.0):
            boxes.append((x1, bottom, x1 + TRACKER[0], bottom + TRACKER[1], False))
            bottom += TRACKER[1] + channel
    side_bottom = height - NORTH_BAND - SIDE[1]
    side_west = (width - 3 * SIDE[0] - 2 * COLUMN_CHANNEL) / 2
    for column in range(3):
        x1 = side_west + column * (SIDE[0] + COLUMN_CHANNEL)
        boxes.append((x1, side_bottom, x1 + SIDE[0], side_bottom + SIDE[1], True))
    return width, height, boxes, 0.0


def wide_grid(corridor=CORRIDOR_MIN, extra_height=0.0):
    grid_width = SIDE[0] + 2 * TRACKER[0] + 2 * COLUMN_CHANNEL
    width = MARGIN[0] + KEEPOUT + corridor + grid_width + EDGE_GAP
    height = SOUTH_CHANNEL + 3 * TRACKER[1] + sum(ROW_CHANNELS) + NORTH_BAND + extra_height
    east = width - EDGE_GAP
    boxes = []
    bottom = SOUTH_CHANNEL
    for row, channel in enumerate((ROW_CHANNELS[0], ROW_CHANNELS[1], 0.0)):
        x2 = east
        for size in (TRACKER, TRACKER, SIDE):
            offset = (TRACKER[1] - size[1]) / 2
            boxes.append((x2 - size[0], bottom + offset, x2, bottom + offset + size[1], row == 2))
            x2 -= size[0] + COLUMN_CHANNEL
        bottom += TRACKER[1] + channel
    return width, height, boxes, width - grid_width - EDGE_GAP - 40.0


def side_row_south(corridor=CORRIDOR_MIN, extra_height=0.0):
    grid_width = 2 * TRACKER[0] + COLUMN_CHANNEL
    side_width = 3 * SIDE[0] + 2 * COLUMN_CHANNEL
    width = MARGIN[0] + KEEPOUT + corridor + max(grid_width, side_width) + EDGE_GAP
    side_bottom = SOUTH_CHANNEL
    bottom = side_bottom + SIDE[1] + ROW_CHANNELS[0]
    height = bottom + 3 * TRACKER[1] + sum(ROW_CHANNELS) + NORTH_BAND + extra_height
    east = width - EDGE_GAP
    boxes = []
    for column in range(3):
        x2 = east - column * (SIDE[0] + COLUMN_CHANNEL)
        boxes.append((x2 - SIDE[0], side_bottom, x2, side_bottom + SIDE[1], False))
    for row, channel in enumerate((ROW_CHANNELS[0], ROW_CHANNELS[1], 0.0)):
        for column in range(2):
            x2 = east - column * (TRACKER[0] + COLUMN_CHANNEL)
            boxes.append((x2 - TRACKER[0], bottom, x2, bottom + TRACKER[1], row == 2))
        bottom += TRACKER[1] + channel
    return width, height, boxes, width - grid_width - EDGE_GAP - 40.0


ARRANGEMENTS = {
    "west spine, side-data row north": west_spine_side_row,
    "central spine between tracker columns": central_spine,
    "3 x 3 grid of the wide outline": wide_grid,
    "west spine, side-data row south": side_row_south,
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Free area on a 0.5 um raster: the core less the macros with their halos,
# the keep-out with its halo and the gaps between macro neighbours, and
# less any run of row narrower than the least row width.
def free_area(width, height, boxes):
    step = 0.5
    columns = int(round(width / step))
    rows = int(round(height / step))
    free = np.zeros((rows, columns), dtype=bool)

    def block(x1, y1, x2, y2, value=False):
        free[max(0, int(y1 / step)):max(0, int(math.ceil(y2 / step))),
             max(0, int(x1 / step)):max(0, int(math.ceil(x2 / step)))] = value

    block(MARGIN[0], MARGIN[1], width - MARGIN[0], height - MARGIN[1], True)
    for x1, y1, x2, y2, north in boxes:
        block(x1 - HALO_X, y1 - HALO_Y, x2 + HALO_X, y2 + (NORTH_HALO if north else HALO_Y))
    block(0, 0, KEEPOUT + HALO_X, KEEPOUT + HALO_X)
    for a in boxes:
        for b in boxes:
            if b[0] > a[2] and b[0] - a[2] < 2 * COLUMN_CHANNEL and min(a[3], b[3]) > max(a[1], b[1]):
                block(a[2], max(a[1], b[1]) - HALO_X, b[0], min(a[3], b[3]) + HALO_X)
    least = int(round(ROW_MIN / step))
    total = 0
    for line in free:
        edges = np.flatnonzero(np.diff(np.concatenate(([0], line.astype(np.int8), [0]))))
        for start, stop in zip(edges[0::2], edges[1::2]):
            if stop - start >= least:
                total += stop - start
    return total * step * step


# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------

def size(arrangement, wanted, aspect_target):
    width, height, boxes, pocket = arrangement()
    least = (width, height, free_area(width, height, boxes))
    corridor = CORRIDOR_MIN
    extra_height = 0.0
    for _ in range(400):
        width, height, boxes, pocket = arrangement(corridor, extra_height)
        area = free_area(width, height, boxes)
        if area >= wanted:
            break
        if width / height < aspect_target:
            corridor += max(SITE, (wanted - area) / (height - 2 * MARGIN[1]))
        else:
            extra_height += ROW
    return least, (width, height, area, pocket, corridor)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", type=float, required=True, help="cell area with scan flops and spares, um2")
    parser.add_argument("--utilization", type=float, default=0.45)
    parser.add_argument("--aspect", type=float, nargs=2, default=(0.9, 1.1))
    parser.add_argument("--aspect-target", type=float, default=1.0)
    parser.add_argument("--die-goal", type=float, default=3720000.0)
    parser.add_argument("--ingress-pins", type=int, default=134)
    args = parser.parse_args()

    wanted = args.cells / args.utilization
    print(f"free area wanted {wanted:,.0f} um2 ({args.cells:,.0f} um2 of cells at {100 * args.utilization:.0f} %)")
    header = ("arrangement", "least die (um)", "least util", "sized die (um)", "corridor", "aspect", "die (um2)", "pin pitch", "fits")
    print(f"{header[0]:<40} {header[1]:>17} {header[2]:>10} {header[3]:>17} {header[4]:>8} {header[5]:>7} {header[6]:>11} {header[7]:>9}  {header[8]}")
    fits_any = False
    for name, arrangement in ARRANGEMENTS.items():
        (least_width, least_height, least_free), (width, height, area, pocket, corridor) = size(arrangement, wanted, args.aspect_target)
        aspect = width / height
        die = width * height
        reasons = []
        if least_free > wanted:
            utilization = args.cells / least_free
            reasons.append(f"least outline holds {least_free:,.0f} um2, {100 * utilization:.1f} % used")
        if not args.aspect[0] <= aspect <= args.aspect[1]:
            reasons.append(f"aspect {aspect:.3f}")
        if die > args.die_goal:
            reasons.append(f"die {die:,.0f} um2 over the goal")
        fits = not reasons
        fits_any |= fits
        pitch = f"{pocket / args.ingress_pins:8.2f}u" if pocket > 0 else f"{'-':>9}"
        print(f"{name:<40} {least_width:8.1f} x {least_height:6.1f} {100 * args.cells / least_free:9.1f}% "
              f"{width:8.1f} x {height:6.1f} {corridor:8.1f} {aspect:7.3f} {die:11,.0f} {pitch}  {'yes' if fits else 'no: ' + '; '.join(reasons)}")
    if not fits_any:
        sys.exit("outline_sizing: no arrangement fits")


if __name__ == "__main__":
    main()
