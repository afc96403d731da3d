#!/usr/bin/env python3
# ============================================================================
# rc_classes.py              estimate error of routed nets by class
# ============================================================================

import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rc_correlation as correlation

HALO_UM = 16.0
SAMPLE_UM = 0.5
NEIGHBOUR_PITCHES = 1.25


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def read_macro_sizes(paths):
    sizes = {}
    pattern = re.compile(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", re.M | re.S)
    for path in paths:
        with open(path) as handle:
            for match in pattern.finditer(handle.read()):
                sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def read_directions(path):
    with open(path) as handle:
        text = handle.read()
    return {layer: direction.lower() for layer, direction in
            re.findall(r"^LAYER\s+(\S+)\s*\n(?:(?!^END).*\n)*?\s*DIRECTION\s+(\S+)\s*;", text, re.M)}


def read_layout(path, macro_sizes, cut_layers, lef_vias):
    """Die, tracks, macro outlines, power stripes and each net's pins,
    use, wire segments (layer, x1, y1, x2, y2) in um."""
    with open(path) as handle:
        text = handle.read()
    scale = 1.0 / int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    layout = {"scale": scale}

    corners = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    layout["die"] = [int(value) * scale for value in corners.groups()]

    tracks = {}
    for axis, start, count, step, layer in re.findall(
            r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        tracks[(layer, axis)] = (int(start) * scale, int(count), int(step) * scale)
    layout["tracks"] = tracks

    macros = []
    for name, master, x, y, orientation in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            text, re.M):
        if master not in macro_sizes:
            continue
        width, height = macro_sizes[master]
        if orientation in {"E", "W", "FE", "FW"}:
            width, height = height, width
        left, bottom = int(x) * scale, int(y) * scale
        macros.append((left, bottom, left + width, bottom + height))
    layout["macros"] = macros

    stripes = []
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", section.group(1)):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            stripes.append((layer, int(width) * scale, int(x1) * scale, int(y1) * scale,
                            int(x2) * scale, int(y2) * scale))
    layout["stripes"] = stripes

    # Vias only move the walk to their other metal.
    via_layers = dict(lef_vias)
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
            if name and layers:
                via_layers[name.group(1)] = list(layers.groups())

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    nets = {}
    for statement in section.group(1).split(";"):
        words = correlation.tokens_of(statement)
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        pins, use, segments = 0, "SIGNAL", []
        index = 2
        while index < len(words) and words[index] == "(":
            pins += 1
            index = words.index(")", index) + 1
        layer, last = None, None
        while index < len(words):
            word = words[index]
            if word in correlation.ROUTING_KEYWORDS:
                layer, last = words[index + 1], None
                index += 2
                continue
            if word == "+":
                if words[index + 1:index + 2] == ["USE"]:
                    use = words[index + 2]
                layer = None
                index += 1
                continue
            if layer is None:
                index += 1
                continue
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                point = [None if value == "*" else int(value) * scale for value in values[:2]]
                if last is not None:
                    point = [last[axis] if point[axis] is None else point[axis] for axis in (0, 1)]
                    if point != last:
                        segments.append((layer, last[0], last[1], point[0], point[1]))
                last = point
                index = close + 1
                continue
            if word in {"RECT", "VIRTUAL"}:
                index = words.index(")", index) + 1
                continue
            if word in via_layers:
                others = [entry for entry in via_layers[word] if entry not in cut_layers and entry != layer]
                if others:
                    layer = others[0]
            index += 1
        nets[name] = {"pins": pins, "use": use, "segments": segments}
    layout["nets"] = nets
    return layout


# ----------------------------------------------------------------------------
# Region map
# ----------------------------------------------------------------------------

REGIONS = ["spine", "north band", "south band", "row channel", "column channel",
           "beside macro", "over macro", "east edge"]


def region_map(layout):
    """Region code of every 1 um square of the die."""
    left, bottom, right, top = layout["die"]
    width, height = int(numpy.ceil(right - left)), int(numpy.ceil(top - bottom))
    x = left + numpy.arange(width) + 0.5
    y = bottom + numpy.arange(height) + 0.5
    grid_x, grid_y = numpy.meshgrid(x, y, indexing="ij")
    macros = layout["macros"]
    if not macros:
        return numpy.zeros((width, height), dtype=numpy.int8)

    west = min(macro[0] for macro in macros) - HALO_UM
    east = max(macro[2] for macro in macros) + HALO_UM
    south = min(macro[1] for macro in macros) - HALO_UM
    north = max(macro[3] for macro in macros) + HALO_UM
    columns = {(macro[0], macro[2]) for macro in macros}
    rows = {(macro[1], macro[3]) for macro in macros}

    in_column = numpy.zeros_like(grid_x, dtype=bool)
    for low, high in columns:
        in_column |= (grid_x >= low) & (grid_x <= high)
    in_row = numpy.zeros_like(grid_y, dtype=bool)
    for low, high in rows:
        in_row |= (grid_y >= low) & (grid_y <= high)

    codes = numpy.full(grid_x.shape, REGIONS.index("row channel"), dtype=numpy.int8)
    codes[in_row & ~in_column] = REGIONS.index("column channel")
    codes[grid_y > north] = REGIONS.index("north band")
    codes[grid_y < south] = REGIONS.index("south band")
    codes[grid_x > east] = REGIONS.index("east edge")
    codes[grid_x < west] = REGIONS.index("spine")
    for x1, y1, x2, y2 in macros:
        near = (grid_x >= x1 - HALO_UM) & (grid_x <= x2 + HALO_UM) & \
               (grid_y >= y1 - HALO_UM) & (grid_y <= y2 + HALO_UM)
        codes[near] = REGIONS.index("beside macro")
    for x1, y1, x2, y2 in macros:
        codes[(grid_x >= x1) & (grid_x <= x2) & (grid_y >= y1) & (grid_y <= y2)] = REGIONS.index("over macro")
    return codes


# ----------------------------------------------------------------------------
# Wire samples
# ----------------------------------------------------------------------------

def layer_pitches(layout, directions, layers):
    """Pitch across the wires of each layer, from the layout's tracks."""
    pitches = {}
    for layer in layers:
        axis = "Y" if directions[layer] == "horizontal" else "X"
        if (layer, axis) not in layout["tracks"]:
            raise correlation.Unusable(f"no TRACKS {axis} for {layer}")
        pitches[layer] = layout["tracks"][(layer, axis)][2]
    return pitches


def sample_metrics(layout, directions, layers, net_ids, region_codes):
    """Per net: wire samples along the preferred direction, samples with
    another net's wire next to them, samples beside or under a power
    stripe, and samples in each region."""
    count = len(net_ids)
    own = numpy.zeros(count)
    neighbour = numpy.zeros(count)
    stripe = numpy.zeros(count)
    regions = numpy.zeros((count, len(REGIONS)))
    pitches = layer_pitches(layout, directions, layers)
    left, bottom = layout["die"][0], layout["die"][1]

    for layer in layers:
        horizontal = directions[layer] == "horizontal"
        pitch = pitches[layer]
        across, along, owner = [], [], []
        for name, net in layout["nets"].items():
            identity = net_ids[name]
            for wire, x1, y1, x2, y2 in net["segments"]:
                if wire != layer or (y1 != y2 if horizontal else x1 != x2):
                    continue
                low, high = sorted((x1, x2) if horizontal else (y1, y2))
                points = numpy.arange(numpy.ceil(low / SAMPLE_UM), numpy.floor(high / SAMPLE_UM) + 1)
                across.append(numpy.full(points.size, y1 if horizontal else x1))
                along.append(points)
                owner.append(numpy.full(points.size, identity))
        if not across:
            continue
        across = numpy.concatenate(across)
        along = numpy.concatenate(along).astype(numpy.int64)
        owner = numpy.concatenate(owner).astype(numpy.int64)

        # The router places met3 and met4 off the track grid, so a neighbour
        # is the next wire across within NEIGHBOUR_PITCHES, not the next track.
        order = numpy.lexsort((across, along))
        across, along, owner = across[order], along[order], owner[order]
        same_slice = along[1:] == along[:-1]
        close = same_slice & (across[1:] - across[:-1] <= NEIGHBOUR_PITCHES * pitch) & (owner[1:] != owner[:-1])
        near = numpy.zeros(across.size)
        near[1:] += close
        near[:-1] += close
        own += numpy.bincount(owner, minlength=count)
        neighbour += numpy.bincount(owner, weights=near, minlength=count)

        x = along * SAMPLE_UM if horizontal else across
        y = across if horizontal else along * SAMPLE_UM

        # Power stripes of this layer, widened by one pitch, and of the layer
        # above, where a wire runs under them
        beside = numpy.zeros(across.size, dtype=bool)
        upper = upper_name(layer, directions)
        for stripe_layer, width, x1, y1, x2, y2 in layout["stripes"]:
            if stripe_layer == layer:
                margin = width / 2 + pitch
            elif stripe_layer == upper:
                margin = width / 2
            else:
                continue
            if x1 == x2:
                beside |= (numpy.abs(x - x1) <= margin) & (y >= min(y1, y2)) & (y <= max(y1, y2))
            else:
                beside |= (numpy.abs(y - y1) <= margin) & (x >= min(x1, x2)) & (x <= max(x1, x2))
        stripe += numpy.bincount(owner, weights=beside, minlength=count)

        column = numpy.clip((x - left).astype(int), 0, region_codes.shape[0] - 1)
        row = numpy.clip((y - bottom).astype(int), 0, region_codes.shape[1] - 1)
        codes = region_codes[column, row].astype(numpy.int64)
        regions += numpy.bincount(owner * len(REGIONS) + codes,
                                  minlength=count * len(REGIONS)).reshape(count, len(REGIONS))
    return own, neighbour, stripe, regions


def wire_span(net):
    """Half perimeter of the box around a net's wires, in um."""
    xs = [x for _, x1, _, x2, _ in net["segments"] for x in (x1, x2)]
    ys = [y for _, _, y1, _, y2 in net["segments"] for y in (y1, y2)]
    if not xs:
        return 0.0
    return max(xs) - min(xs) + max(ys) - min(ys)


def upper_name(layer, directions):
    names = sorted((name for name in directions if re.fullmatch(r"met\d+", name)), key=lambda name: int(name[3:]))
    if layer not in names or names.index(layer) == len(names) - 1:
        return None
    return names[names.index(layer) + 1]


# ----------------------------------------------------------------------------
# Coupling in the SPEF
# ----------------------------------------------------------------------------

def read_coupling(path):
    """Coupling capacitance (fF) of each net, summed over its *CAP lines
    that name a second node."""
    names, coupling = {}, {}
    unit = None
    net, in_cap = None, False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                unit = float(words[1]) * {"PF": 1e3, "FF": 1.0, "NF": 1e6}[words[2].upper()]
            elif key.startswith("*") and key[1:].isdigit() and len(words) == 2 and net is None:
                names[key] = words[1].replace("\\", "")
            elif key == "*D_NET":
                net = names.get(words[1], words[1]).replace("\\", "")
                coupling[net] = 0.0
            elif key == "*CAP":
                in_cap = True
            elif key in {"*RES", "*CONN", "*END"}:
                in_cap = False
                if key == "*END":
                    net = None
            elif in_cap and net is not None and len(words) == 4:
                coupling[net] += float(words[3])
    if unit is None:
        raise correlation.Unusable(f"{path} has no capacitance unit")
    return {name: value * unit for name, value in coupling.items()}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def binned(values, edges, labels):
    return numpy.array(labels, dtype=object)[numpy.searchsorted(edges, values, side="right") - 1], labels


def report(title, classes, order, error, miss):
    print()
    print(f"{title:<22}{'nets':>7}{'within':>9}{'mean':>9}{'sd':>8}{'misses':>8}{'of all':>8}")
    for label in order:
        members = classes == label
        if not members.any():
            continue
        values = error[members]
        print(f"  {label:<20}{int(members.sum()):>7d}{100 * numpy.mean(~miss[members]):>8.1f}%"
              f"{100 * values.mean():>+8.1f}%{100 * values.std():>7.1f}%"
              f"{int(miss[members].sum()):>8d}{100 * miss[members].sum() / max(miss.sum(), 1):>7.1f}%")


def classify(args):
    setup = correlation.read_setup(args.tech)
    for key in ("tech_lef", "cell_lef", "macro_lefs"):
        if key not in setup:
            raise correlation.Unusable(f"{args.tech} has no {key}")
        setup[key] = [os.path.join(args.root, path) for path in setup[key]]
    layer_rc, via_rc = correlation.read_layer_rc(args.rc)
    cut_layers, lef_vias = correlation.read_lef_vias(setup["tech_lef"])

    spef = args.spef or os.path.join(args.work, "rcx.spef")
    if not os.path.isfile(spef):
        raise correlation.Unusable(f"no OpenRCX SPEF at {spef}; run the correlation check first")
    extracted_c, _ = correlation.read_spef(spef)
    coupling = read_coupling(spef)
    routed = correlation.read_def(args.def_file, cut_layers, lef_vias)

    # Estimate exactly as the correlation check forms it
    names = sorted(name for name in routed if name in extracted_c)
    used = sorted({layer for name in names for layer in routed[name][0]})
    cuts = sorted({cut for name in names for cut in routed[name][1]})
    missing = [layer for layer in used if layer not in layer_rc] + [cut for cut in cuts if cut not in via_rc]
    if missing:
        raise correlation.Unusable(f"{args.rc} gives no value for {missing}")
    length = numpy.array([[routed[name][0].get(layer, 0.0) for layer in used] for name in names])
    count = numpy.array([[routed[name][1].get(cut, 0) for cut in cuts] for name in names])
    flow_c = length @ numpy.array([layer_rc[layer][0] for layer in used]) + \
        count @ numpy.array([via_rc[cut][0] for cut in cuts])
    rcx_c = numpy.array([extracted_c[name] for name in names])
    rcx_coupling = numpy.array([coupling.get(name, 0.0) for name in names])

    # Geometry of every routed net, so that all of them count as neighbours
    layout = read_layout(args.def_file, read_macro_sizes(setup["macro_lefs"]), cut_layers, lef_vias)
    directions = read_directions(setup["tech_lef"][0])
    everyone = {name: index for index, name in enumerate(layout["nets"])}
    own, neighbour, stripe, regions = sample_metrics(layout, directions, used, everyone, region_map(layout))
    rows = numpy.array([everyone[name] for name in names])
    own, neighbour, stripe, regions = own[rows], neighbour[rows], stripe[rows], regions[rows]

    large = rcx_c > correlation.NET_FLOOR_FF
    error = flow_c / rcx_c - 1.0
    miss = numpy.abs(error) > correlation.NET_LIMIT
    total = length.sum(axis=1)
    total_error = flow_c.sum() / rcx_c.sum() - 1.0

    print(f"layer RC     {args.rc}")
    print(f"routes       {args.def_file}")
    print(f"nets         {len(names)} routed, {int(large.sum())} above {correlation.NET_FLOOR_FF:g} fF")
    print(f"total C      error {100 * total_error:+.1f} %")
    print(f"nets > {correlation.NET_FLOOR_FF:g} fF  {100 * numpy.mean(~miss[large]):.1f} % within "
          f"{100 * correlation.NET_LIMIT:.0f} %, {int(miss[large].sum())} misses "
          f"({int(numpy.sum(large & miss & (error > 0)))} above, {int(numpy.sum(large & miss & (error < 0)))} below)")

    share = neighbour / numpy.maximum(2 * own, 1)
    near = stripe / numpy.maximum(own, 1)
    fanout = numpy.array([max(layout["nets"][name]["pins"] - 1, 0) for name in names])
    vias = count.sum(axis=1)
    span = numpy.array([wire_span(layout["nets"][name]) for name in names])
    span_edges, span_labels = [0, 100, 200, 400], ["under 100", "100 to 200", "200 to 400", "400 and more"]
    lone = numpy.where(share < 0.2, binned(span, span_edges, span_labels)[0], "")

    families = [
        ("length um", *binned(total, [0, 50, 100, 200, 400, 800],
                              ["< 50", "50 to 100", "100 to 200", "200 to 400", "400 to 800", "800 and more"])),
        ("main layer", numpy.array(used, dtype=object)[length.argmax(axis=1)], used),
        ("via cuts", *binned(vias, [0, 5, 10, 20, 40],
                             ["0 to 4", "5 to 9", "10 to 19", "20 to 39", "40 and more"])),
        ("fanout", *binned(fanout, [0, 2, 3, 5, 9, 17],
                           ["1", "2", "3 to 4", "5 to 8", "9 to 16", "17 and more"])),
        ("wire span um", *binned(span, span_edges, span_labels)),
        ("region", numpy.array(REGIONS, dtype=object)[regions.argmax(axis=1)], REGIONS),
        ("near stripes", *binned(near, [0, 1e-9, 0.1, 0.3],
                                 ["none", "up to 10%", "10 to 30%", "over 30%"])),
        ("neighbour share", *binned(share, [0, 0.2, 0.4, 0.6, 0.8],
                                    ["under 20%", "20 to 40%", "40 to 60%", "60 to 80%", "80% and more"])),
        ("coupling in OpenRCX", *binned(rcx_coupling / rcx_c, [0, 0.3, 0.4, 0.5, 0.6, 0.7],
                                        ["under 30%", "30 to 40%", "40 to 50%", "50 to 60%", "60 to 70%",
                                         "70% and more"])),
        ("lone wires by span um", lone, span_labels),
        ("use", numpy.array([layout["nets"][name]["use"].lower() for name in names], dtype=object),
         ["signal", "clock"]),
    ]
    for title, classes, order in families:
        report(title, classes[large], order, error[large], miss[large])

    if args.nets:
        with open(args.nets, "w") as handle:
            handle.write("net\trcx_ff\tflow_ff\terror\tlength_um\tvias\tfanout\tneighbours\tstripes\tregion\tcoupling\tspan_um\n")
            for index, name in enumerate(names):
                handle.write(f"{name}\t{rcx_c[index]:.3f}\t{flow_c[index]:.3f}\t{error[index]:+.4f}\t"
                             f"{total[index]:.1f}\t{vias[index]}\t{fanout[index]}\t{share[index]:.3f}\t"
                             f"{near[index]:.3f}\t{REGIONS[regions[index].argmax()]}\t"
                             f"{rcx_coupling[index] / rcx_c[index]:.3f}\t{span[index]:.1f}\n")


def main():
    parser = argparse.ArgumentParser(description="estimate error of routed nets by class")
    parser.add_argument("--tech", default="build/tech/tech.tcl", help="technology set-up")
    parser.add_argument("--root", default=".", help="folder that the set-up's paths start from")
    parser.add_argument("--rc", default="build/tech/rc.tcl", help="the flow's set_layer_rc lines")
    parser.add_argument("--def", dest="def_file", default="build/ofu/eco/ofu.def")
    parser.add_argument("--spef", help="OpenRCX SPEF of the same DEF; default the check's own")
    parser.add_argument("--work", default="build/ofu/rc_correlation", help="the correlation check's folder")
    parser.add_argument("--nets", help="also write one line a net to this file")
    args = parser.parse_args()

    try:
        classify(args)
    except (correlation.Unusable, OSError, KeyError, ValueError) as fault:
        print(f"rc_classes: FAIL, cannot compute: {fault}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
