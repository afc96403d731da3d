#!/usr/bin/env python3
# ============================================================================
# check_views.py             hand-off views against the routed block
# ============================================================================

import argparse
import re
import struct
import sys
import tomllib
from pathlib import Path

# The model is held to the block's own paths at zero input and clock slew.
# Setup arcs are read at an index point of their tables and matched the paths
# to 0.2 ps in run views1. Clock-to-output is read between two load points,
# where linear interpolation erred by up to 3.2 ps there. The faults that
# this check is meant to find, such as the 5% derate counted twice or left
# out, or the other corner's delays, move an arc by 40 ps or more, so 5 ps
# passes the interpolation and catches those.
TOLERANCE_PS = 5.0

# Layers that the parent must find blocked outside the keep-out
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")

# Case analysis that each mode's constraints must hold
MODE_CASES = {
    "func":  {"scan_en": "0", "test_mode": "0"},
    "shift": {"scan_en": "1", "test_mode": "1"},
}

SHOWN_PROBLEMS = 10


class ViewError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def transform(rect, origin, orient):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turns = {
        "N":  lambda x, y: (x, y),
        "W":  lambda x, y: (-y, x),
        "S":  lambda x, y: (-x, -y),
        "E":  lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y),
        "FE": lambda x, y: (-y, -x),
        "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x),
    }
    if orient not in turns:
        raise ViewError(f"unknown orientation {orient}")
    moved = [turns[orient](x, y) for x, y in corners]
    xs = [x + origin[0] for x, _ in moved]
    ys = [y + origin[1] for _, y in moved]
    return (min(xs), min(ys), max(xs), max(ys))


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def side(rect, die):
    sides = []
    if rect[0] == die[0]:
        sides.append("W")
    if rect[2] == die[2]:
        sides.append("E")
    if rect[1] == die[1]:
        sides.append("S")
    if rect[3] == die[3]:
        sides.append("N")
    return "".join(sides) or "inside"


# ----------------------------------------------------------------------------
# Routed DEF
# ----------------------------------------------------------------------------

class Def:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.pins = {}
        self.components = {}
        self.blockages = []
        self.nets = {}
        self.read()
        for name, value in (("UNITS", self.dbu), ("DIEAREA", self.die)):
            if value is None:
                raise ViewError(f"{path}: no {name}")
        for name, value in (("PINS", self.pins), ("COMPONENTS", self.components), ("NETS", self.nets)):
            if not value:
                raise ViewError(f"{path}: section {name} is empty or missing")

    def read(self):
        readers = {
            "PINS": self.read_pin,
            "COMPONENTS": self.read_component,
            "BLOCKAGES": self.read_blockage,
            "NETS": self.read_net,
        }
        section = None
        skipped = None
        words = []
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                tokens = line.split()
                if not tokens or tokens[0].startswith("#"):
                    continue
                if skipped:
                    if tokens[:2] == ["END", skipped]:
                        skipped = None
                    continue
                if section is None:
                    keyword = tokens[0]
                    if keyword == "UNITS":
                        self.dbu = int(tokens[3])
                    elif keyword == "DIEAREA":
                        points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                        xs = [int(x) for x, _ in points]
                        ys = [int(y) for _, y in points]
                        self.die = (min(xs), min(ys), max(xs), max(ys))
                    elif keyword in readers:
                        section = keyword
                    elif keyword in ("VIAS", "SPECIALNETS", "NONDEFAULTRULES", "REGIONS", "GROUPS",
                                     "PROPERTYDEFINITIONS", "FILLS", "SLOTS", "STYLES", "SCANCHAINS"):
                        skipped = keyword
                    continue
                if tokens[:2] == ["END", section]:
                    section = None
                    continue
                words += tokens
                if words[-1] == ";":
                    try:
                        readers[section](words)
                    except (ValueError, IndexError, KeyError, TypeError) as fault:
                        raise ViewError(f"{self.path}:{number}: unparsed {section} entry ({fault})")
                    words = []
        if section or words:
            raise ViewError(f"{self.path}: ends inside {section}")

    def read_pin(self, words):
        if words[0] != "-":
            raise ValueError(words[0])
        pin = {"name": unescape(words[1]), "net": None, "direction": "INPUT", "use": "SIGNAL", "shapes": []}
        ports = []
        port = None
        index = 2
        while index < len(words) - 1:
            if words[index] != "+":
                raise ValueError(f"'{words[index]}' in pin {pin['name']}")
            keyword = words[index + 1]
            index += 2
            if keyword == "NET":
                pin["net"] = words[index]
                index += 1
            elif keyword in ("DIRECTION", "USE"):
                pin[keyword.lower()] = words[index]
                index += 1
            elif keyword == "SPECIAL":
                pass
            elif keyword == "PORT":
                port = {"layers": [], "origin": None, "orient": None}
                ports.append(port)
            elif keyword == "LAYER":
                if port is None:
                    port = {"layers": [], "origin": None, "orient": None}
                    ports.append(port)
                layer = words[index]
                index += 1
                while words[index] != "(":
                    index += 1
                numbers = [int(words[index + 1]), int(words[index + 2]), int(words[index + 5]), int(words[index + 6])]
                port["layers"].append((layer, tuple(numbers)))
                index += 8
            elif keyword in ("PLACED", "FIXED", "COVER"):
                port["origin"] = (int(words[index + 1]), int(words[index + 2]))
                port["orient"] = words[index + 4]
                index += 5
            else:
                raise ValueError(f"+ {keyword} in pin {pin['name']}")
        for port in ports:
            if port["origin"] is None:
                raise ValueError(f"unplaced port of {pin['name']}")
            for layer, rect in port["layers"]:
                pin["shapes"].append((layer, transform(rect, port["origin"], port["orient"])))
        self.pins[pin["name"]] = pin

    def read_component(self, words):
        if words[0] != "-" or len(words) < 4:
            raise ValueError(" ".join(words[:3]))
        allowed = {"PLACED", "FIXED", "COVER", "UNPLACED", "SOURCE", "WEIGHT", "HALO", "ROUTEHALO",
                   "EEQMASTER", "REGION", "PROPERTY", "MASKSHIFT", "GENERATE"}
        for index, word in enumerate(words[:-1]):
            if word == "+" and words[index + 1] not in allowed:
                raise ValueError(f"+ {words[index + 1]}")
        self.components[unescape(words[1])] = words[2]

    def read_blockage(self, words):
        if words[0] != "-" or words[1] not in ("LAYER", "PLACEMENT"):
            raise ValueError(" ".join(words[:3]))
        layer = words[2] if words[1] == "LAYER" else None
        soft = "SOFT" in words or "PARTIAL" in words
        for index, word in enumerate(words):
            if word == "POLYGON":
                raise ValueError("polygon blockage")
            if word == "RECT":
                rect = (int(words[index + 2]), int(words[index + 3]), int(words[index + 6]), int(words[index + 7]))
                self.blockages.append({"layer": layer, "soft": soft, "rect": rect})

    def read_net(self, words):
        if words[0] != "-":
            raise ValueError(words[0])
        self.nets[unescape(words[1])] = "ROUTED" in words or "FIXED" in words or "COVER" in words

    def keepouts(self):
        """Hard placement blockages that also block every signal layer."""
        found = []
        for blockage in self.blockages:
            if blockage["layer"] is not None or blockage["soft"]:
                continue
            layers = {other["layer"] for other in self.blockages if other["rect"] == blockage["rect"]}
            if all(layer in layers for layer in SIGNAL_LAYERS):
                found.append(blockage["rect"])
        return found


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

def read_lef(path, design, dbu):
    macro = {"size": None, "class": None, "pins": {}, "obs": {}}
    state = "top"
    pin = None
    layer = None
    found = False

    def scaled(values):
        return tuple(round(float(value) * dbu) for value in values)

    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip().rstrip(";").strip()
            if not line:
                continue
            words = line.split()
            keyword = words[0]
            fault = ViewError(f"{path}:{number}: unparsed line in {state}: {raw.strip()}")
            if state == "top":
                if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                    pass
                elif keyword == "UNITS":
                    state = "units"
                elif keyword == "MACRO" and words[1] == design:
                    state = "macro"
                    found = True
                elif words == ["END", "LIBRARY"]:
                    state = "done"
                else:
                    raise fault
            elif state == "units":
                if words == ["END", "UNITS"]:
                    state = "top"
                elif keyword == "DATABASE" and int(words[2]) < dbu:
                    raise ViewError(f"{path}: LEF units {words[2]} coarser than the DEF's {dbu}")
                elif keyword != "DATABASE":
                    raise fault
            elif state == "macro":
                if keyword in ("FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
                    pass
                elif keyword == "CLASS":
                    macro["class"] = " ".join(words[1:])
                elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                    macro["size"] = scaled([words[1], words[3]])
                elif keyword == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                    macro["pins"][words[1]] = pin
                    state = "pin"
                elif keyword == "OBS":
                    state = "obs"
                    layer = None
                elif words == ["END", design]:
                    state = "top"
                else:
                    raise fault
            elif state == "pin":
                if keyword in ("DIRECTION", "USE"):
                    pin[keyword.lower()] = words[1]
                elif keyword.startswith("ANTENNA") or keyword in ("SHAPE", "TAPERRULE", "MUSTJOIN"):
                    pass
                elif keyword == "PORT":
                    state = "port"
                    layer = None
                elif words == ["END", pin["name"]]:
                    state = "macro"
                else:
                    raise fault
            elif state in ("port", "obs"):
                if keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT" and len(words) == 5 and layer:
                    rect = scaled(words[1:5])
                    rect = (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))
                    if state == "port":
                        pin["shapes"].append((layer, rect))
                    else:
                        macro["obs"].setdefault(layer, []).append(rect)
                elif keyword == "CLASS" and state == "port":
                    pass
                elif words == ["END"]:
                    state = "pin" if state == "port" else "macro"
                else:
                    raise fault
            else:
                raise fault
    if not found:
        raise ViewError(f"{path}: no MACRO {design}")
    if state != "done":
        raise ViewError(f"{path}: ends inside {state}")
    return macro


def check_lef_size(lef, layout):
    die = layout.die
    expected = (die[2] - die[0], die[3] - die[1])
    problems = []
    if lef["size"] != expected:
        problems.append(f"SIZE {lef['size']} against DIEAREA {expected} (database units)")
    if lef["class"] != "BLOCK":
        problems.append(f"CLASS {lef['class']}, expected BLOCK")
    width, height = (value / layout.dbu for value in expected)
    return problems, f"{width:.2f} x {height:.2f} um, CLASS {lef['class']}"


def check_lef_pins(lef, layout):
    problems = []
    sides = {}
    supplies = 0
    for name in sorted(set(layout.pins) - set(lef["pins"])):
        problems.append(f"{name}: in the DEF, not in the LEF")
    for name in sorted(set(lef["pins"]) - set(layout.pins)):
        problems.append(f"{name}: in the LEF, not in the DEF")
    for name in sorted(set(lef["pins"]) & set(layout.pins)):
        ours, theirs = lef["pins"][name], layout.pins[name]
        for key in ("direction", "use"):
            if (ours[key] or "").upper() != theirs[key].upper():
                problems.append(f"{name}: {key} {ours[key]} against {theirs[key]}")
        lef_shapes = sorted((layer, rect, side(rect, layout.die)) for layer, rect in ours["shapes"])
        def_shapes = sorted((layer, rect, side(rect, layout.die)) for layer, rect in theirs["shapes"])
        if not def_shapes:
            problems.append(f"{name}: no shape in the DEF")
        if lef_shapes != def_shapes:
            problems.append(f"{name}: LEF {describe_shapes(lef_shapes)} against DEF {describe_shapes(def_shapes)}")
        for layer, _, where in def_shapes:
            if where == "inside":
                problems.append(f"{name}: shape on {layer} touches no die edge")
        if theirs["use"] in ("POWER", "GROUND"):
            supplies += 1
        else:
            key = (def_shapes[0][0], def_shapes[0][2]) if def_shapes else ("none", "none")
            sides[key] = sides.get(key, 0) + 1
    if not supplies:
        problems.append("no supply pin in the DEF")
    spread = ", ".join(f"{count} {layer} {where}" for (layer, where), count in sorted(sides.items()))
    shapes = sum(len(pin["shapes"]) for pin in lef["pins"].values() if pin["use"] in ("POWER", "GROUND"))
    return problems, (f"{len(layout.pins) - supplies} signal and {supplies} supply pins of the DEF; "
                      f"in the LEF {spread}, supplies with {shapes} shapes")


def describe_shapes(shapes):
    if len(shapes) > 2:
        return f"{len(shapes)} shapes"
    return "; ".join(f"{layer} {rect} {where}" for layer, rect, where in shapes) or "nothing"


def check_lef_obstructions(lef, layout):
    problems = []
    keepouts = layout.keepouts()
    if len(keepouts) != 1:
        return [f"{len(keepouts)} keep-outs in the DEF, expected one"], "cannot run"
    keepout = keepouts[0]
    die = layout.die
    free_area = (die[2] - die[0]) * (die[3] - die[1]) - (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    for layer, rects in sorted(lef["obs"].items()):
        for rect in rects:
            if overlap(rect, keepout):
                problems.append(f"{layer}: obstruction {rect} enters the keep-out {keepout}")
            if rect[0] < die[0] or rect[1] < die[1] or rect[2] > die[2] or rect[3] > die[3]:
                problems.append(f"{layer}: obstruction {rect} leaves the die")
    for layer in SIGNAL_LAYERS:
        rects = lef["obs"].get(layer, [])
        if not rects:
            problems.append(f"{layer}: no obstruction")
            continue
        area = union_area([clip(rect, die) for rect in rects])
        if area < free_area:
            share = 100.0 * area / free_area
            problems.append(f"{layer}: obstructions cover {share:.3f}% of the die outside the keep-out")
    layers = " ".join(sorted(lef["obs"]))
    size = f"{(keepout[2] - keepout[0]) / layout.dbu:.0f} x {(keepout[3] - keepout[1]) / layout.dbu:.0f} um"
    return problems, (f"{' '.join(SIGNAL_LAYERS)} blocked over the die less the {size} keep-out "
                      f"at ({keepout[0] / layout.dbu:.0f}, {keepout[1] / layout.dbu:.0f}); layers {layers}")


def clip(rect, box):
    return (max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3]))


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)", re.S)


def read_verilog(path, design):
    text = Path(path).read_text()
    statements = [[]]
    for match in VERILOG_TOKEN.finditer(text):
        token = match.group(1) or match.group(2) or match.group(3) or match.group(4) or match.group(5)
        if token is None:
            continue
        if token == ";":
            statements.append([])
        else:
            statements[-1].append(token)
    modules = 0
    ports = {}
    instances = {}
    for statement in statements:
        if not statement:
            continue
        keyword = statement[0]
        if keyword == "module":
            modules += 1
            if statement[1] != design:
                raise ViewError(f"{path}: module {statement[1]}, expected {design}")
        elif keyword == "endmodule":
            if len(statement) > 1 and statement[1] != "module":
                raise ViewError(f"{path}: unparsed statement after endmodule: {' '.join(statement[:4])}")
            modules += len(statement) > 1
        elif keyword in ("input", "output", "inout"):
            width = None
            names = statement[1:]
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                bits = [name] if width is None else [f"{name}[{bit}]" for bit in
                                                     range(min(width), max(width) + 1)]
                for bit in bits:
                    ports[bit] = keyword.upper()
        elif keyword in ("wire", "assign", "supply0", "supply1"):
            pass
        elif len(statement) >= 3 and statement[2] == "(" and statement[-1] == ")":
            instances[unescape(statement[1].lstrip("\\"))] = statement[0]
        else:
            raise ViewError(f"{path}: unparsed statement: {' '.join(statement[:6])}")
    if modules != 1:
        raise ViewError(f"{path}: {modules} modules, expected one")
    if not ports or not instances:
        raise ViewError(f"{path}: no {'ports' if not ports else 'instances'}")
    return ports, instances


def check_netlist(path, design, layout, excluded):
    ports, instances = read_verilog(path, design)
    expected = {name: master for name, master in layout.components.items() if master not in excluded}
    expected_ports = {name: pin["direction"] for name, pin in layout.pins.items()
                      if not excluded or pin["use"] not in ("POWER", "GROUND")}
    problems = []
    for name in sorted(set(expected) - set(instances)):
        problems.append(f"instance {name} ({expected[name]}) in the DEF, not in the netlist")
    for name in sorted(set(instances) - set(expected)):
        problems.append(f"instance {name} ({instances[name]}) in the netlist, not in the DEF")
    for name in sorted(set(expected) & set(instances)):
        if expected[name] != instances[name]:
            problems.append(f"instance {name}: {instances[name]} against {expected[name]} in the DEF")
    for name in sorted(set(expected_ports) ^ set(ports)):
        problems.append(f"port {name} only in the {'DEF' if name in expected_ports else 'netlist'}")
    for name in sorted(set(expected_ports) & set(ports)):
        if expected_ports[name] != ports[name]:
            problems.append(f"port {name}: {ports[name]} against {expected_ports[name]}")
    left_out = len(layout.components) - len(expected)
    note = f", {left_out} physical-only cells of the DEF left out ({' '.join(sorted(excluded))})" if excluded else ""
    return problems, f"{len(instances)} instances and masters, {len(ports)} port bits as routed{note}"


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_propagated_clock", "set_clock_latency", "set_clock_transition", "set_clock_groups",
    "set_input_delay", "set_output_delay", "set_input_transition", "set_case_analysis", "set_load",
    "set_driving_cell", "set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
    "set_timing_derate", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_disable_timing", "set_units", "set_operating_conditions", "set_wire_load_model",
    "set_wire_load_mode", "set_sense", "group_path", "set_max_area", "set_logic_zero",
    "set_logic_one", "set_ideal_network",
}


# Port list of a get_ports call, braced or bare
PORTS = r"(?:\{([^}]+)\}|(\S+))\]"


def read_sdc(path):
    commands = []
    pending = ""
    with open(path) as handle:
        for raw in handle:
            line = raw.rstrip("\n")
            if pending:
                line = pending + " " + line.strip()
            if line.endswith("\\"):
                pending = line[:-1]
                continue
            pending = ""
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            if words[0] not in SDC_COMMANDS:
                raise ViewError(f"{path}: unparsed command: {stripped[:80]}")
            commands.append(stripped)
    if pending:
        raise ViewError(f"{path}: ends in a continued line")
    if not commands:
        raise ViewError(f"{path}: no constraints")
    return commands


def check_sdc(path, mode, limits):
    commands = read_sdc(path)
    problems = []
    periods = {}
    cases = {}
    for command in commands:
        found = re.match(r"create_clock -name (\S+) -period ([-0-9.]+)", command)
        if found:
            periods[found.group(1)] = float(found.group(2))
        found = re.match(r"set_case_analysis (\S+) \[get_ports " + PORTS, command)
        if found:
            for name in (found.group(2) or found.group(3)).split():
                cases[name] = found.group(1)
    expected = {}
    for clock in limits.get("timing", {}).get("clock", []):
        if mode in clock.get("modes", [mode]):
            for name in clock["name"]:
                expected[name] = clock["period_ns"]
    if not expected:
        problems.append(f"the limits give no clock for mode {mode}")
    for name, period in sorted(expected.items()):
        if name not in periods:
            problems.append(f"no clock {name}")
        elif abs(periods[name] - period) > 1e-4:
            problems.append(f"clock {name} period {periods[name]} against {period} ns")
    for name in sorted(set(periods) - set(expected)):
        problems.append(f"clock {name} not in the limits")
    for port, value in sorted(MODE_CASES[mode].items()):
        if cases.get(port) != value:
            problems.append(f"{port} held at {cases.get(port, 'nothing')}, expected {value}")
    clocks = ", ".join(f"{name} {period:g} ns" for name, period in sorted(periods.items()))
    held = ", ".join(f"{port} = {value}" for port, value in sorted(cases.items()))
    return problems, f"{len(commands)} commands, {clocks}, {held}"


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

def read_spef(path):
    header = {}
    names = {}
    nets = {}
    in_map = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3:
                    raise ViewError(f"{path}:{number}: unparsed line: {line.strip()}")
                key = words[1]
                nets[unescape(names.get(key, key))] = float(words[2])
                in_map = False
            elif in_map and re.match(r"\*\d", line):
                words = line.split()
                if len(words) != 2:
                    raise ViewError(f"{path}:{number}: unparsed name map line: {line.strip()}")
                names[words[0]] = words[1]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*") and not nets:
                in_map = False
                words = line.split(None, 1)
                header[words[0]] = words[1].strip() if len(words) > 1 else ""
    if not nets:
        raise ViewError(f"{path}: no *D_NET")
    return header, nets


def check_spef(path, design, layout):
    header, nets = read_spef(path)
    problems = []
    if header.get("*DESIGN", "").strip('"') != design:
        problems.append(f"*DESIGN {header.get('*DESIGN')}, expected {design}")
    for key, value in (("*C_UNIT", "1 PF"), ("*R_UNIT", "1 OHM")):
        if header.get(key) != value:
            problems.append(f"{key} {header.get(key)}, expected {value}")
    routed = {name for name, wired in layout.nets.items() if wired}
    for name in sorted(set(nets) - set(layout.nets)):
        problems.append(f"net {name} not in the DEF")
    for name in sorted(routed - set(nets)):
        problems.append(f"routed net {name} not extracted")
    total = sum(nets.values())
    return problems, total, (f"{len(nets)} nets, every routed net of the DEF ({len(routed)}), "
                             f"total {total:.2f} pF")


# ----------------------------------------------------------------------------
# Liberty view and port report
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s+|\\\s*\n|/\*.*?\*/|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"\\]+)', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = Path(path).read_text()
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise ViewError(f"{path}: unparsed text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        token = match.group(1) or match.group(2) or match.group(3)
        if token is not None:
            tokens.append(token)
    if position != len(text):
        raise ViewError(f"{path}: unparsed text at offset {position}")

    def strip(token):
        return token[1:-1] if token.startswith('"') else token

    def arguments(index):
        values = []
        while tokens[index] != ")":
            if tokens[index] != ",":
                values.append(strip(tokens[index]))
            index += 1
        return values, index + 1

    def body(group, index):
        while tokens[index] != "}":
            name = tokens[index]
            if tokens[index + 1] == ":":
                end = tokens.index(";", index)
                group.attributes[name] = " ".join(strip(token) for token in tokens[index + 2:end])
                index = end + 1
            elif tokens[index + 1] == "(":
                values, index = arguments(index + 2)
                if tokens[index] == "{":
                    child = Group(name, values)
                    index = body(child, index + 1)
                    group.groups.append(child)
                elif tokens[index] == ";":
                    group.complex.setdefault(name, []).append(values)
                    index += 1
                else:
                    raise ViewError(f"{path}: unparsed statement {name}")
            else:
                raise ViewError(f"{path}: unparsed statement at {name}")
        return index + 1

    try:
        if tokens[1] != "(":
            raise ViewError(f"{path}: no library group")
        values, index = arguments(2)
        library = Group(tokens[0], values)
        index = body(library, index + 1)
    except (IndexError, ValueError) as fault:
        raise ViewError(f"{path}: unparsed Liberty ({fault})")
    if index != len(tokens):
        raise ViewError(f"{path}: text after the library group")
    return library


def table_value(table, templates, point):
    """Bilinear value of a table at a point of named variables."""
    template = templates.get(table.name(), {"variables": [], "indices": []})
    indices = list(template["indices"])
    for number in (1, 2):
        key = f"index_{number}"
        if key in table.complex:
            while len(indices) < number:
                indices.append([])
            indices[number - 1] = [float(value) for value in table.complex[key][0][0].split(",")]
    rows = [[float(value) for value in row.split(",")] for row in table.complex["values"][0]]
    if not indices:
        return rows[0][0]
    if len(indices) == 1:
        line = [value for row in rows for value in row]
        return interpolate(indices[0], line, point[template["variables"][0]])
    first, second = indices
    column = [interpolate(second, row, point[template["variables"][1]]) for row in rows]
    return interpolate(first, column, point[template["variables"][0]])


def interpolate(axis, values, at):
    if len(axis) != len(values):
        raise ViewError("table and index differ in length")
    if len(axis) == 1:
        return values[0]
    step = 1
    while step < len(axis) - 1 and at > axis[step]:
        step += 1
    low, high = axis[step - 1], axis[step]
    return values[step - 1] + (values[step] - values[step - 1]) * (at - low) / (high - low)


def read_port_report(path):
    """Worst path of each port, as the rows of its report."""
    row = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v] )?\s*(.+?)\s*$")
    lone = re.compile(r"^\s*(-?\d+\.\d+)\s+([\^v] )?\s*(.+?)\s*$")
    ports = {}
    port = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            found = re.match(r"^Port: (\S+) \((input|output)\)$", line)
            if found:
                port = {"direction": found.group(2), "path": None, "rows": []}
                ports[found.group(1)] = port
                continue
            if port is None:
                if line.strip():
                    raise ViewError(f"{path}:{number}: unparsed line before the first port")
                continue
            stripped = line.strip()
            if not stripped or set(stripped) == {"-"} or stripped.split() == ["Delay", "Time", "Description"]:
                continue
            if stripped == "No paths found.":
                port["path"] = "none"
            elif stripped.startswith("Startpoint:"):
                port["path"] = "found"
                port["start"] = stripped
            elif stripped.startswith("Endpoint:"):
                port["end"] = stripped
            elif stripped.startswith("(") and stripped.endswith(")"):
                port["end" if "end" in port else "start"] += " " + stripped
            elif stripped.startswith("Path Group:"):
                port["group"] = stripped.split(":", 1)[1].strip()
            elif stripped.startswith("Path Type:"):
                port["type"] = stripped.split(":", 1)[1].strip()
            elif row.match(line):
                delay, time, edge, text = row.match(line).groups()
                port["rows"].append((float(delay), float(time), (edge or "").strip(), text))
            elif lone.match(line):
                time, edge, text = lone.match(line).groups()
                port["rows"].append((None, float(time), (edge or "").strip(), text))
            else:
                raise ViewError(f"{path}:{number}: unparsed line: {stripped[:80]}")
    if not ports:
        raise ViewError(f"{path}: no port")
    for name, port in ports.items():
        if port["path"] is None:
            raise ViewError(f"{path}: port {name} has neither a path nor 'No paths found'")
    return ports


def path_figure(name, port):
    """Setup time or clock-to-output of a clocked path, in ns, with its arc."""
    if port.get("type") != "max":
        raise ViewError(f"port {name}: path type {port.get('type')}, expected max")
    rows = port["rows"]
    edges = [(index, re.match(r"clock (\S+) \((rise|fall) edge\)", text)) for index, (_, _, _, text) in
             enumerate(rows)]
    edges = [(index, found) for index, found in edges if found]
    arrival = next(time for _, time, _, text in rows if text == "data arrival time")
    if port["direction"] == "output":
        if len(edges) != 2 or not any(text == f"{name} (out)" for _, _, _, text in rows):
            raise ViewError(f"port {name}: path is no clocked path to the port")
        launch_index, launch = edges[0]
        kind = "rising_edge" if launch.group(2) == "rise" else "falling_edge"
        return launch.group(1), kind, arrival - rows[launch_index][1]
    if len(edges) != 2:
        raise ViewError(f"port {name}: path is no clocked path from the port")
    capture_index, capture = edges[1]
    start = next(time for _, time, _, text in rows if text == f"{name} (in)")
    network = next((delay for delay, _, _, text in rows[capture_index:] if text.startswith("clock network delay")), 0.0)
    setup = next((delay for delay, _, _, text in rows[capture_index:] if text == "library setup time"), None)
    if setup is None:
        raise ViewError(f"port {name}: path ends in no setup check")
    kind = "setup_rising" if capture.group(2) == "rise" else "setup_falling"
    return capture.group(1), kind, (arrival - start) - setup - network


def check_liberty(path, report_path, design, layout, loads):
    library = read_liberty(path)
    report = read_port_report(report_path)
    cells = [cell for cell in library.children("cell") if cell.name() == design]
    if len(cells) != 1:
        raise ViewError(f"{path}: no cell {design}")
    templates = {}
    for template in library.children("lu_table_template"):
        variables = [template.attributes[key] for key in ("variable_1", "variable_2") if key in template.attributes]
        indices = [[float(value) for value in template.complex[key][0][0].split(",")]
                   for key in ("index_1", "index_2") if key in template.complex]
        templates[template.name()] = {"variables": variables, "indices": indices}
    pins = {}
    for group in cells[0].groups:
        for pin in ([group] if group.kind == "pin" else group.children("pin") if group.kind == "bus" else []):
            pins[pin.name()] = pin

    problems = []
    signals = {name: pin for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(signals) ^ set(pins)):
        problems.append(f"pin {name} only in the {'DEF' if name in signals else 'Liberty view'}")
    clocks = {name for name, pin in pins.items() if pin.attributes.get("clock") == "true"}
    for name in sorted(set(signals) - set(report) - clocks):
        problems.append(f"pin {name} missing from the port report")

    compared = {"input": [], "output": []}
    skipped = []
    unpathed = 0
    for name, port in sorted(report.items()):
        pin = pins.get(name)
        if pin is None:
            continue
        kinds = ("setup_rising", "setup_falling") if port["direction"] == "input" else ("rising_edge", "falling_edge")
        arcs = [timing for timing in pin.children("timing") if timing.attributes.get("timing_type") in kinds]
        if port["path"] == "none":
            unpathed += 1
            if arcs:
                problems.append(f"{name}: no path in the report, but {len(arcs)} arcs in the view")
            continue
        if "clocked by" not in port.get("start" if port["direction"] == "input" else "end", ""):
            skipped.append(f"{name} ({port['group']})")
            continue
        clock, kind, figure = path_figure(name, port)
        matching = [timing for timing in arcs if timing.attributes.get("related_pin") == clock
                    and timing.attributes.get("timing_type") == kind and "sdf_cond" not in timing.attributes]
        if not matching:
            problems.append(f"{name}: no {kind} arc to {clock} in the view")
            continue
        # The model gives an output the capacitance of its own wire, and a
        # parent's timer adds the pin to the net, so the table is read at the
        # port's load plus that capacitance.
        load = loads.get(name, 0.0) + float(pin.attributes.get("capacitance", 0.0))
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                 "input_net_transition": 0.0, "total_output_net_capacitance": load}
        tables = ("rise_constraint", "fall_constraint") if port["direction"] == "input" else ("cell_rise", "cell_fall")
        values = [table_value(table, templates, point) for timing in matching
                  for table in timing.groups if table.kind in tables]
        if not values:
            problems.append(f"{name}: {kind} arc has no table")
            continue
        difference = (max(values) - figure) * 1000.0
        compared[port["direction"]].append((abs(difference), name))
        if abs(difference) > TOLERANCE_PS:
            problems.append(f"{name}: {kind} {max(values):.4f} ns in the view, {figure:.4f} ns routed "
                            f"({difference:+.1f} ps)")

    for direction in ("input", "output"):
        if not compared[direction]:
            problems.append(f"no {direction} compared")
    worst = {direction: max(compared[direction], default=(0.0, "none")) for direction in compared}
    summary = (f"setup of {len(compared['input'])} inputs (worst {worst['input'][0]:.1f} ps, {worst['input'][1]}), "
               f"clock-to-output of {len(compared['output'])} outputs (worst {worst['output'][0]:.1f} ps, "
               f"{worst['output'][1]}) within {TOLERANCE_PS:g} ps; {unpathed} ports without paths, "
               f"not compared: {', '.join(skipped) or 'none'}")
    return problems, summary


def port_loads(sdc_path):
    loads = {}
    for command in read_sdc(sdc_path):
        found = re.match(r"set_load (?:-pin_load )?([-0-9.]+) \[get_ports " + PORTS, command)
        if found:
            for name in (found.group(2) or found.group(3)).split():
                loads[name] = float(found.group(1))
    return loads


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def check_gds(path, design, layout):
    data = Path(path).read_bytes()
    defined = set()
    referenced = set()
    position = 0
    ended = False
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4:
            raise ViewError(f"{path}: bad record at byte {position}")
        if kind in (0x06, 0x12):
            name = data[position + 4:position + length].rstrip(b"\0").decode()
            (defined if kind == 0x06 else referenced).add(name)
        elif kind == 0x04:
            ended = True
            break
        position += length
    if not ended:
        raise ViewError(f"{path}: no ENDLIB record")
    problems = []
    tops = sorted(defined - referenced)
    if tops != [design]:
        problems.append(f"top cells {' '.join(tops[:5]) or 'none'}, expected {design} alone")
    masters = set(layout.components.values())
    for master in sorted(masters - defined):
        problems.append(f"master {master} has no layout")
    return problems, f"{len(defined)} cells, top {' '.join(tops[:3])}, all {len(masters)} masters of the DEF laid out"


# ----------------------------------------------------------------------------
# Technology set-up
# ----------------------------------------------------------------------------

def physical_only(tech_path):
    text = Path(tech_path).read_text()
    masters = set()
    for key in ("decap", "fill", "tap"):
        found = re.search(rf"^set ::tech\({key}\)\s+\{{?([^}}\n]+)\}}?\s*$", text, re.M)
        if not found:
            raise ViewError(f"{tech_path}: no tech({key})")
        masters.update(found.group(1).split())
    return masters


def tech_corners(tech_path):
    text = Path(tech_path).read_text()
    corners = {}
    for key in ("slow", "fast", "typical"):
        found = re.search(rf"^set ::tech\(corner_{key}\)\s+(\S+)", text, re.M)
        if not found:
            raise ViewError(f"{tech_path}: no tech(corner_{key})")
        corners[key] = found.group(1)
    return corners


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compares the hand-off views with the routed block.")
    parser.add_argument("--design", default="ofu")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True, help="tech.tcl of the technology set-up")
    parser.add_argument("--limits", required=True, help="sign-off limits, for the clock periods")
    parser.add_argument("--corners", nargs="+", required=True, help="corners with a Liberty view")
    parser.add_argument("--spef-corners", nargs="+", required=True, help="corners with SPEF only")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    options = parser.parse_args()

    views = Path(options.views)
    design = options.design
    failed = False

    def item(name, check):
        nonlocal failed
        try:
            problems, summary = check()
        except (OSError, ViewError, KeyError, ValueError, StopIteration) as fault:
            problems, summary = [f"{type(fault).__name__}: {fault}"], "cannot run"
        failed = failed or bool(problems)
        print(f"{name:<26} {'FAIL' if problems else 'PASS'}  {summary}")
        for problem in problems[:SHOWN_PROBLEMS]:
            print(f"    {problem}")
        if len(problems) > SHOWN_PROBLEMS:
            print(f"    and {len(problems) - SHOWN_PROBLEMS} more")

    # Files
    expected = [views / f"{design}.lef", views / f"{design}.v", views / f"{design}_power.v"]
    expected += [views / f"{design}_{mode}.sdc" for mode in options.modes]
    expected += [views / f"{design}_{corner}.spef" for corner in options.corners + options.spef_corners]
    expected += [views / f"{design}_{corner}{suffix}" for corner in options.corners
                 for suffix in (".lib", "_ports.rpt")]
    expected += [Path(options.def_path), Path(options.gds), Path(options.tech), Path(options.limits)]

    def check_files():
        problems = [f"{path}: missing or empty" for path in expected
                    if not path.is_file() or path.stat().st_size == 0]
        return problems, f"{len(expected) - len(problems)} of {len(expected)} views and inputs present"

    item("files", check_files)

    # Routed block
    try:
        layout = Def(options.def_path)
    except (OSError, ViewError) as fault:
        print(f"{'routed DEF':<26} FAIL  cannot read: {fault}")
        print("FAIL")
        return 1
    excluded = set()
    try:
        excluded = physical_only(options.tech)
    except (OSError, ViewError) as fault:
        print(f"{'technology set-up':<26} FAIL  cannot read: {fault}")
        failed = True

    # Abstract
    lef = {}

    def load_lef():
        lef.update(read_lef(views / f"{design}.lef", design, layout.dbu))
        return check_lef_size(lef, layout)

    item("lef size", load_lef)
    item("lef pins", lambda: check_lef_pins(lef, layout) if lef else (["no abstract read"], "cannot run"))
    item("lef obstructions", lambda: check_lef_obstructions(lef, layout) if lef else (["no abstract read"], "cannot run"))

    # Netlists
    item("netlist", lambda: check_netlist(views / f"{design}.v", design, layout, excluded)
         if excluded else (["no physical-only cell list"], "cannot run"))
    item("netlist with supplies", lambda: check_netlist(views / f"{design}_power.v", design, layout, set()))

    # Constraints
    limits = {}
    try:
        with open(options.limits, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as fault:
        print(f"{'limits':<26} FAIL  cannot read: {fault}")
        failed = True
    for mode in options.modes:
        item(f"sdc {mode}", lambda mode=mode: check_sdc(views / f"{design}_{mode}.sdc", mode, limits)
             if mode in MODE_CASES else ([f"no case analysis known for mode {mode}"], "cannot run"))

    # Parasitics
    totals = {}

    def spef_item(corner):
        problems, total, summary = check_spef(views / f"{design}_{corner}.spef", design, layout)
        totals[corner] = total
        return problems, summary

    for corner in options.corners + options.spef_corners:
        item(f"spef {corner}", lambda corner=corner: spef_item(corner))

    def check_spef_order():
        names = tech_corners(options.tech)
        order = [names["fast"], names["typical"], names["slow"]]
        missing = [corner for corner in order if corner not in totals]
        if missing:
            return [f"no total for {' '.join(missing)}"], "cannot run"
        values = [totals[corner] for corner in order]
        problems = [] if values[0] < values[1] < values[2] else ["capacitance does not rise from fast to slow rules"]
        return problems, " < ".join(f"{corner} {totals[corner]:.2f} pF" for corner in order)

    item("spef corners", check_spef_order)

    # Timing views
    loads = {}
    try:
        loads = port_loads(views / f"{design}_{options.modes[0]}.sdc")
    except (OSError, ViewError) as fault:
        print(f"{'port loads':<26} FAIL  cannot read: {fault}")
        failed = True
    for corner in options.corners:
        item(f"liberty {corner}", lambda corner=corner: check_liberty(
            views / f"{design}_{corner}.lib", views / f"{design}_{corner}_ports.rpt", design, layout, loads))

    # Layout
    item("gds", lambda: check_gds(options.gds, design, layout))

    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
