#!/usr/bin/env python3
# ============================================================================
# rc_correlation.py          estimate layer RC against OpenRCX
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

import numpy

TOTAL_LIMIT = 0.05
NET_LIMIT = 0.15
NET_SHARE = 0.90
NET_FLOOR_FF = 10.0

ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Unusable(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_setup(path):
    values = {}
    pattern = re.compile(r"^\s*set\s+::tech\((\w+)\)\s+(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}").split()
    return values


def read_layer_rc(path):
    """Per-layer capacitance (fF/um) and resistance (ohm/um), and each via's
    capacitance (fF) and resistance (ohm) per cut, from set_layer_rc lines in
    pF and kohm."""
    layers, vias = {}, {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] != "set_layer_rc":
                continue
            options = dict(zip(words[1::2], words[2::2]))
            if "-layer" in options:
                layers[options["-layer"]] = (
                    float(options.get("-capacitance", 0)) * 1e3,
                    float(options.get("-resistance", 0)) * 1e3)
            elif "-via" in options:
                vias[options["-via"]] = (
                    float(options.get("-capacitance", 0)) * 1e3,
                    float(options.get("-resistance", 0)) * 1e3)
    if not layers:
        raise Unusable(f"no set_layer_rc -layer line in {path}")
    return layers, vias


def read_lef_vias(paths):
    """Cut layer of each via that a LEF defines."""
    cut_layers, vias = set(), {}
    for path in paths:
        layer, via, via_layers = None, None, []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and via is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "TYPE" and layer and words[1].startswith("CUT"):
                    cut_layers.add(layer)
                elif words[0] == "VIA" and len(words) >= 2:
                    via, via_layers = words[1], []
                elif words[0] == "LAYER" and via is not None:
                    via_layers.append(words[1].rstrip(";"))
                elif words[0] == "END" and via is not None and len(words) > 1 and words[1] == via:
                    vias[via] = via_layers
                    via = None
                elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
    return cut_layers, vias


def tokens_of(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def read_def(path, cut_layers, lef_vias):
    """Routed length per layer (um) and cuts per via layer for each net."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise Unusable(f"no UNITS in {path}")
    scale = 1.0 / int(units.group(1))

    vias = {name: (layers, 1) for name, layers in lef_vias.items()}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
            rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", entry)
            if name and layers:
                cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
                vias[name.group(1)] = (list(layers.groups()), cuts)

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise Unusable(f"no NETS section in {path}")

    nets = {}
    for statement in section.group(1).split(";"):
        words = tokens_of(statement)
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        lengths, cuts = {}, {}
        layer, last = None, None
        index = 2
        while index < len(words):
            word = words[index]
            if word in ROUTING_KEYWORDS:
                layer, last = words[index + 1], None
                index += 2
                while index < len(words) and words[index] in {"TAPER", "TAPERRULE", "STYLE", "MASK"}:
                    index += 1 if words[index] == "TAPER" else 2
                continue
            if word == "+":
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
                    length = abs(point[0] - last[0]) + abs(point[1] - last[1])
                    lengths[layer] = lengths.get(layer, 0.0) + length
                last = point
                index = close + 1
                continue
            if word == "RECT":
                index = words.index(")", index) + 1
                continue
            if word == "VIRTUAL":
                close = words.index(")", index)
                values = words[index + 2:close]
                last = [last[axis] if values[axis] == "*" else int(values[axis]) * scale for axis in (0, 1)]
                index = close + 1
                continue
            if word in vias:
                via_layers, count = vias[word]
                cut = next((entry for entry in via_layers if entry in cut_layers), None)
                if cut is None:
                    raise Unusable(f"via {word} has no cut layer")
                cuts[cut] = cuts.get(cut, 0) + count
                others = [entry for entry in via_layers if entry not in cut_layers and entry != layer]
                if others:
                    layer = others[0]
                index += 1
                continue
            if word in ORIENTATIONS:
                index += 1
                continue
            raise Unusable(f"net {name}: unknown word {word} in its routing")
        if lengths:
            nets[name] = (lengths, cuts)
    if not nets:
        raise Unusable(f"no routed net in {path}")
    return nets


def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of each net."""
    names, totals, resistance = {}, {}, {}
    c_scale = {"PF": 1e3, "FF": 1.0, "NF": 1e6}
    r_scale = {"OHM": 1.0, "KOHM": 1e3}
    cap_unit, res_unit = None, None
    net, in_res = None, False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_unit = float(words[1]) * c_scale[words[2].upper()]
            elif key == "*R_UNIT":
                res_unit = float(words[1]) * r_scale[words[2].upper()]
            elif key.startswith("*") and key[1:].isdigit() and len(words) == 2 and net is None:
                names[key] = words[1].replace("\\", "")
            elif key == "*D_NET":
                net = names.get(words[1], words[1]).replace("\\", "")
                totals[net] = float(words[2])
                resistance[net] = 0.0
            elif key == "*RES":
                in_res = True
            elif key in {"*CAP", "*CONN"}:
                in_res = False
            elif key == "*END":
                net, in_res = None, False
            elif in_res and net is not None and len(words) >= 4:
                resistance[net] += float(words[3])
    if cap_unit is None or res_unit is None or not totals:
        raise Unusable(f"{path} has no units or no net")
    return ({name: value * cap_unit for name, value in totals.items()},
            {name: value * res_unit for name, value in resistance.items()})


# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

def extract(setup, args, spef):
    lefs = setup["tech_lef"] + setup["cell_lef"] + setup["macro_lefs"]
    environment = dict(os.environ, RC_LEFS=" ".join(os.path.abspath(path) for path in lefs),
                       RC_DEF=os.path.abspath(args.def_file), RC_RULES=args.rules,
                       RC_SPEF=os.path.abspath(spef))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "rc_correlation.tcl")
    log = os.path.join(args.work, "extract.log")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                    env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except FileNotFoundError:
            raise Unusable("openroad is not on the path")
        except subprocess.TimeoutExpired:
            raise Unusable(f"extraction ran past {args.timeout} s")
    if result.returncode != 0 or not os.path.isfile(spef):
        raise Unusable(f"extraction failed (exit {result.returncode}), see {log}")


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def correlate(args):
    setup = read_setup(args.tech)
    for key in ("tech_lef", "cell_lef", "macro_lefs", "rcx_max"):
        if key not in setup:
            raise Unusable(f"{args.tech} has no {key}")
        setup[key] = [os.path.join(args.root, path) for path in setup[key]]
    args.rules = args.rules or setup["rcx_max"][0]
    layers, via_rc = read_layer_rc(args.rc)
    cut_layers, lef_vias = read_lef_vias(setup["tech_lef"])

    os.makedirs(args.work, exist_ok=True)
    spef = args.spef or os.path.join(args.work, "rcx.spef")
    if not args.spef:
        extract(setup, args, spef)
    extracted_c, extracted_r = read_spef(spef)
    nets = read_def(args.def_file, cut_layers, lef_vias)

    names = sorted(name for name in nets if name in extracted_c)
    if len(names) < 0.9 * len(nets):
        raise Unusable(f"only {len(names)} of {len(nets)} routed nets are in {spef}")
    used = sorted({layer for name in names for layer in nets[name][0]})
    cuts = sorted({cut for name in names for cut in nets[name][1]})
    missing = [layer for layer in used if layer not in layers] + \
              [cut for cut in cuts if cut not in via_rc]
    if missing:
        raise Unusable(f"{args.rc} gives no value for {missing}")

    length = numpy.array([[nets[name][0].get(layer, 0.0) for layer in used] for name in names])
    count = numpy.array([[nets[name][1].get(cut, 0) for cut in cuts] for name in names])
    flow_c = length @ numpy.array([layers[layer][0] for layer in used]) + \
        count @ numpy.array([via_rc[cut][0] for cut in cuts])
    flow_r = length @ numpy.array([layers[layer][1] for layer in used]) + \
        count @ numpy.array([via_rc[cut][1] for cut in cuts])
    rcx_c = numpy.array([extracted_c[name] for name in names])
    rcx_r = numpy.array([extracted_r[name] for name in names])

    total_error = flow_c.sum() / rcx_c.sum() - 1.0
    large = rcx_c > NET_FLOOR_FF
    if not large.any():
        raise Unusable(f"no net above {NET_FLOOR_FF} fF")
    net_error = flow_c[large] / rcx_c[large] - 1.0
    share = float(numpy.mean(numpy.abs(net_error) <= NET_LIMIT))

    # Per-layer values that OpenRCX implies, fitted over all nets.
    fit_c = numpy.linalg.lstsq(numpy.hstack([length, count]), rcx_c, rcond=None)[0]
    fit_r = numpy.linalg.lstsq(numpy.hstack([length, count]), rcx_r, rcond=None)[0]

    print(f"rules        {args.rules}")
    print(f"layer RC     {args.rc}")
    print(f"nets         {len(names)} routed, {int(large.sum())} above {NET_FLOOR_FF:g} fF")
    print()
    print(f"{'layer':<8}{'length um':>12}{'C flow':>10}{'C fit':>10}{'R flow':>10}{'R fit':>10}")
    for index, layer in enumerate(used):
        print(f"{layer:<8}{length[:, index].sum():>12.0f}{layers[layer][0]:>10.4f}{fit_c[index]:>10.4f}"
              f"{layers[layer][1]:>10.4f}{fit_r[index]:>10.4f}")
    for index, cut in enumerate(cuts):
        print(f"{cut:<8}{int(count[:, index].sum()):>12d}{via_rc[cut][0]:>10.4f}{fit_c[len(used) + index]:>10.4f}"
              f"{via_rc[cut][1]:>10.3f}{fit_r[len(used) + index]:>10.3f}")
    print("(per um of wire or per cut, in fF and ohm; fit: least squares of OpenRCX over the nets)")
    print()
    print(f"total C      flow {flow_c.sum() / 1e3:.2f} pF, OpenRCX {rcx_c.sum() / 1e3:.2f} pF, "
          f"error {100 * total_error:+.1f} % (limit {100 * TOTAL_LIMIT:.0f} %)")
    print(f"total R      flow {flow_r.sum() / 1e3:.1f} kohm, OpenRCX {rcx_r.sum() / 1e3:.1f} kohm, "
          f"error {100 * (flow_r.sum() / rcx_r.sum() - 1):+.1f} % (not judged)")
    print(f"nets > {NET_FLOOR_FF:g} fF  {100 * share:.1f} % within {100 * NET_LIMIT:.0f} % "
          f"(limit {100 * NET_SHARE:.0f} %), median error {100 * numpy.median(net_error):+.1f} %")

    failed = []
    if abs(total_error) > TOTAL_LIMIT:
        failed.append("total capacitance")
    if share < NET_SHARE:
        failed.append("net capacitance")
    return failed


def main():
    parser = argparse.ArgumentParser(description="estimate layer RC against OpenRCX on the routed block")
    parser.add_argument("--tech", default="build/tech/tech.tcl", help="technology set-up")
    parser.add_argument("--root", default=".", help="folder that the set-up's paths start from")
    parser.add_argument("--rc", default="build/tech/rc.tcl", help="the flow's set_layer_rc lines")
    parser.add_argument("--def", dest="def_file", default="build/ofu/finish/ofu.def")
    parser.add_argument("--rules", help="OpenRCX rules; default the set-up's max corner")
    parser.add_argument("--spef", help="an OpenRCX SPEF of the same DEF, in place of extracting")
    parser.add_argument("--work", default="build/ofu/rc_correlation")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        failed = correlate(args)
    except (Unusable, OSError, KeyError, ValueError) as fault:
        print(f"rc_correlation: FAIL, cannot compute: {fault}")
        return 2
    if failed:
        print(f"rc_correlation: FAIL, {' and '.join(failed)} outside the limit")
        return 1
    print("rc_correlation: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
