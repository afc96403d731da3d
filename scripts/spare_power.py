#!/usr/bin/env python3
# ============================================================================
# spare_power.py             spare cells' share of the block power
# ============================================================================

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
COMPONENTS = ("internal_w", "switching_w", "leakage_w")
KINDS = ("registers", "combinational", "diodes", "ties", "tap buffers")
SHARES = {
    "leaf": "leaf nets, own pin capacitance",
    "pins": "all levels, own pin capacitance",
    "split": "all levels, wire split by pin load",
}
ACTIVITY = re.compile(r'^set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}')


def fail(message):
    sys.exit(f"spare_power: {message}")


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Technology set-up and Liberty
# ----------------------------------------------------------------------------

def read_setup(tech):
    path = tech / "setup.tcl"
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    corner = re.search(r"^set typical_corner\s+(\S+)", text, re.M)
    libs = re.search(r"^set typical_libs\s+\{(.*?)\}", text, re.M)
    if not corner or not libs:
        fail(f"no typical_corner or typical_libs in {path}")

    # Paths in the set-up are relative to the project, two levels above it;
    # the build folder may be a link, so the path is not resolved
    root = tech.absolute().parent.parent
    paths = [Path(word) if word.startswith("/") else root / word for word in libs.group(1).split()]
    return corner.group(1), paths


def read_liberty(paths):
    cells = {}
    voltage = None
    for path in paths:
        if not path.is_file():
            fail(f"Liberty {path} is missing")
        depth = 0
        cell = pin = None
        for line in path.open():
            if depth == 1:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "sequential": False})
                match = re.match(r"\s*nom_voltage\s*:\s*([0-9.eE+-]+)", line)
                if match and voltage is None:
                    voltage = float(match.group(1))
            elif depth == 2 and cell is not None:
                match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                pin = cell["pins"].setdefault(match.group(1), {}) if match else None
                if re.match(r"\s*(ff|latch)\s*\(", line):
                    cell["sequential"] = True
            elif depth == 3 and pin is not None:
                match = re.match(r"\s*(direction|capacitance|rise_capacitance|fall_capacitance)\s*:\s*\"?([^\";]+)\"?",
                                 line)
                if match:
                    pin[match.group(1)] = match.group(2).strip()
            depth += line.count("{") - line.count("}")
    if voltage is None:
        fail("no nom_voltage in the Liberty")
    return cells, voltage


# The timer loads a net with the larger of a pin's rise and fall capacitance
def pin_capacitance(cells, master, pin):
    try:
        data = cells[master]["pins"][pin]
        return max(float(data[key]) for key in ("capacitance", "rise_capacitance", "fall_capacitance")
                   if key in data)
    except (KeyError, ValueError):
        fail(f"no Liberty capacitance for {master} {pin}")


def pin_direction(cells, master, pin):
    try:
        return cells[master]["pins"][pin]["direction"]
    except KeyError:
        fail(f"no Liberty direction for {master} {pin}")


# ----------------------------------------------------------------------------
# Layout connections
# ----------------------------------------------------------------------------

def read_def(path):
    if not path.is_file():
        fail(f"{path} is missing")
    masters = {}
    nets = {}
    section = None
    header = None
    name = None
    for line in path.open():
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            masters[plain(words[1])] = words[2]
        elif section == "NETS":
            if words[0] == "-":
                name = plain(words[1])
                header = words[2:]
            elif header is not None:
                header += words
            else:
                continue
            if "+" in header or ";" in header:
                cut = min(header.index(mark) for mark in ("+", ";") if mark in header)
                tokens = header[:cut]
                pins = []
                for i in range(0, len(tokens) - 3, 4):
                    if tokens[i] != "(" or tokens[i + 3] != ")":
                        fail(f"cannot read the connections of net {name} in {path}")
                    pins.append((plain(tokens[i + 1]), tokens[i + 2]))
                nets[name] = pins
                header = None
    if not masters or not nets:
        fail(f"no COMPONENTS or NETS in {path}")
    return masters, nets


def read_spef_caps(path, wanted):
    if not path.is_file():
        fail(f"{path} is missing")
    names = {}
    caps = {}
    scale = None
    in_map = False
    for line in path.open():
        words = line.split()
        if not words:
            continue
        if words[0] == "*NAME_MAP":
            in_map = True
        elif in_map and len(words) == 2 and words[0][1:].isdigit():
            names[words[0]] = words[1]
        elif words[0] == "*C_UNIT":
            scale = float(words[1]) * {"PF": 1e-12, "FF": 1e-15}[words[2].upper()]
        elif words[0] == "*D_NET":
            in_map = False
            net = plain(names.get(words[1], words[1]))
            if net in wanted:
                caps[net] = float(words[2]) * scale
        elif words[0].startswith("*") and not words[0][1:].isdigit():
            in_map = False
    missing = sorted(wanted - set(caps))
    if scale is None or missing:
        fail(f"{path} gives no capacitance for {len(missing)} nets, {missing[:3]} among them")
    return caps


# ----------------------------------------------------------------------------
# Sign-off reports
# ----------------------------------------------------------------------------

def read_instances(path, expected_rows):
    if not path.is_file():
        fail(f"{path} is missing")
    power = {}
    with path.open() as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header is None or any(column not in header for column in COLUMNS):
            fail(f"{path} lacks one of the columns {', '.join(COLUMNS)}")
        index = [header.index(column) for column in COLUMNS]
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                fail(f"{path} line {number} has {len(row)} columns, {len(header)} expected")
            try:
                values = [float(row[i]) for i in index[2:]]
            except ValueError:
                fail(f"{path} line {number} has a value that is not a number")
            power[row[index[0]]] = dict(zip(COLUMNS[2:], values), cell=row[index[1]])

    # A file cut at a line end still parses, so the rows are counted too
    if len(power) != expected_rows:
        fail(f"{path} has {len(power)} instances, the layout {expected_rows}")
    return power


def read_activity(path, wanted):
    if not path.is_file():
        fail(f"{path} is missing")
    activity = {}
    for line in path.open():
        match = ACTIVITY.match(line)
        if match:
            key = plain(match.group(1))
            if key in wanted:
                activity[key] = float(match.group(2))
    missing = sorted(wanted - set(activity))
    if missing:
        fail(f"{path} gives no activity for {missing[:3]}")
    return activity


def read_period(path, clock):
    if not path.is_file():
        fail(f"{path} is missing")
    for line in path.open():
        words = line.split()
        if len(words) == 4 and words[0] == "CLOCK" and words[1] == clock:
            return float(words[2]) * 1e9
    fail(f"{path} gives no period of {clock}")


def read_block_power(path):
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        return float(json.loads(path.read_text())["figures"]["power_mw"])
    except (KeyError, TypeError, ValueError):
        fail(f"{path} gives no figures.power_mw")


def check_power_inputs(path, liberty, spef):
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    libs = re.search(r"set ::so::libs \[list (.*?)\]", text)
    used = re.search(r'set ::so::spef "([^"]*)"', text)
    if not libs or not used:
        fail(f"cannot read the Liberty and SPEF of {path}")
    if str(liberty) not in re.findall(r'"([^"]+)"', libs.group(1)):
        fail(f"the sign-off power did not read {liberty}")
    if Path(used.group(1)).resolve() != spef.resolve():
        fail(f"the sign-off power read {used.group(1)}, not {spef}")


# ----------------------------------------------------------------------------
# Spare instances
# ----------------------------------------------------------------------------

def spare_kind(name, master, cells, prefix):
    if master not in cells:
        fail(f"no Liberty cell {master} for {name}")
    pins = cells[master]["pins"].values()
    inputs = sum(1 for pin in pins if pin.get("direction") == "input")
    outputs = sum(1 for pin in pins if pin.get("direction") == "output")
    if cells[master]["sequential"]:
        return "registers"
    if inputs == 0:
        return "ties"
    if outputs == 0:
        return "diodes"
    if re.match(re.escape(prefix) + r"t\d", name):
        return "tap buffers"
    return "combinational"


# ----------------------------------------------------------------------------
# Clock tree share
# ----------------------------------------------------------------------------

# The tree is walked up from the spare registers' leaf nets through
# single-input cells. A net's level is its height above the leaves, so that
# every net comes after all the nets below it.
def tree_shares(spare_registers, masters, nets, cells):
    net_of = {(inst, pin): net for net, pins in nets.items() for inst, pin in pins}
    driver_of = {}

    leaves = set()
    for inst in spare_registers:
        if (inst, "CLK") not in net_of:
            fail(f"the clock pin of {inst} is not connected")
        leaves.add(net_of[(inst, "CLK")])

    # Ancestors of the leaves
    parent = {}
    seen = set(leaves)
    stops = []
    frontier = sorted(leaves)
    while frontier:
        above = []
        for net in frontier:
            drivers = [inst for inst, pin in nets[net]
                       if inst != "PIN" and pin_direction(cells, masters[inst], pin) == "output"]
            if not drivers:
                continue
            driver = driver_of[net] = drivers[0]
            inputs = [pin for pin, data in cells[masters[driver]]["pins"].items()
                      if data.get("direction") == "input"]
            if len(inputs) != 1:
                stops.append(driver)
                continue
            up = net_of.get((driver, inputs[0]))
            if up is None:
                fail(f"the input of tree cell {driver} is not connected")
            parent[net] = (up, driver, inputs[0])
            if up not in seen:
                seen.add(up)
                above.append(up)
        frontier = above

    # Heights
    level = dict.fromkeys(seen, 0)
    for net in seen:
        height = 0
        while net in parent:
            net = parent[net][0]
            height += 1
            if level[net] >= height:
                break
            level[net] = height
            if height > len(seen):
                fail(f"the clock tree loops at net {net}")
    return net_of, driver_of, leaves, parent, level, stops


def pin_load(net, nets, masters, cells):
    return sum(pin_capacitance(cells, masters[inst], pin) * 1e-12 for inst, pin in nets[net]
               if inst != "PIN" and pin_direction(cells, masters[inst], pin) == "input")


# With the wire split, a net's wire goes to its sinks in proportion to their
# pin capacitance, so that a leaf net that serves spares alone is theirs in
# full. Without it, the spares get only the capacitance of their own pins.
def net_shares(registers, tree, layout, cells, wire, split_wire):
    masters, nets = layout
    net_of, leaves, parent, level = tree
    spare_load = defaultdict(float)
    for name in registers:
        spare_load[net_of[(name, "CLK")]] += pin_capacitance(cells, masters[name], "CLK") * 1e-12
    share = {}
    for net in sorted(level, key=lambda net: level[net]):
        load = pin_load(net, nets, masters, cells) + (0.0 if split_wire else wire[net])
        share[net] = spare_load[net] / load
        if net in parent:
            up, driver, pin = parent[net]
            spare_load[up] += share[net] * pin_capacitance(cells, masters[driver], pin) * 1e-12
    return share


# ----------------------------------------------------------------------------
# One grade
# ----------------------------------------------------------------------------

def grade(folder, args, layout, liberty):
    masters, nets = layout
    cells, voltage, corner, cell_liberty = liberty
    spef = folder / "parasitics" / f"{corner}.spef"
    check_power_inputs(folder / "power" / "power.tcl", cell_liberty, spef)
    power = read_instances(folder / "power" / "instances.tsv", len(masters))
    instances_w = sum(row["total_w"] for row in power.values())

    # The report's block power adds the SRAM arrays, which the views leave out
    block_w = read_block_power(folder / "report.json") * 1e-3

    # Spare power by kind
    spares = sorted(name for name in masters if name.startswith(args.prefix))
    if not spares:
        fail(f"no instance named {args.prefix}* in the layout")
    table = {kind: dict.fromkeys(COMPONENTS + ("count",), 0.0) for kind in KINDS}
    registers = []
    for name in spares:
        if name not in power:
            fail(f"no power of {name} in instances.tsv")
        if power[name]["cell"] != masters[name]:
            fail(f"{name} is {power[name]['cell']} in instances.tsv and {masters[name]} in the layout")
        kind = spare_kind(name, masters[name], cells, args.prefix)
        for component in COMPONENTS:
            table[kind][component] += power[name][component]
        table[kind]["count"] += 1
        if kind == "registers":
            registers.append(name)

    # Tree share
    net_of, driver_of, leaves, parent, level, stops = tree_shares(registers, masters, nets, cells)
    if stops:
        fail(f"the clock of a spare register passes {masters[stops[0]]} ({stops[0]}), "
             f"which the tree share does not follow")
    wire = read_spef_caps(spef, set(level))
    wanted = {f"{driver_of[net]}.{pin}" for net in level if net in driver_of
              for inst, pin in nets[net] if inst == driver_of[net]}
    wanted |= {f"{name}.SCD" for name in registers}
    activity = read_activity(folder / "activity" / "activity.tcl", wanted)

    tree = (net_of, leaves, parent, level)
    share = net_shares(registers, tree, layout, cells, wire, split_wire=True)
    own_pins = net_shares(registers, tree, layout, cells, wire, split_wire=False)

    upstream = dict.fromkeys(SHARES, 0.0)
    alone = 0
    worst_check = 0.0
    for net in level:
        driver = driver_of.get(net)
        if driver is None:
            continue
        row = power[driver]
        driver_w = row["internal_w"] + row["switching_w"]
        if net in leaves:
            upstream["leaf"] += own_pins[net] * driver_w
        upstream["pins"] += own_pins[net] * driver_w
        upstream["split"] += share[net] * driver_w
        alone += share[net] > 0.999

        # The sign-off's switching power of the driver must match the load read here
        out_pin = next(pin for inst, pin in nets[net] if inst == driver)
        load = wire[net] + pin_load(net, nets, masters, cells)
        expected = 0.5 * load * voltage ** 2 * activity[f"{driver}.{out_pin}"]
        worst_check = max(worst_check, abs(row["switching_w"] / expected - 1.0))
    if worst_check > args.load_tolerance:
        fail(f"a tree net's switching power differs by {worst_check:.1%} from its SPEF and Liberty load")

    # Scan inputs of the spare registers load the chain nets of the design
    scan_w = sum(0.5 * pin_capacitance(cells, masters[name], "SCD") * 1e-12 * voltage ** 2
                 * activity[f"{name}.SCD"] for name in registers)

    # Spare registers by clock port
    ports = defaultdict(int)
    for name in registers:
        net = net_of[(name, "CLK")]
        while net in parent:
            net = parent[net][0]
        roots = [pin for inst, pin in nets[net] if inst == "PIN"]
        ports[roots[0] if roots else f"net {net}"] += 1

    return {
        "folder": folder,
        "period": read_period(folder / "power" / "clocks.log", args.clock),
        "block_w": block_w,
        "instances_w": instances_w,
        "table": table,
        "leakage_w": sum(row["leakage_w"] for row in table.values()),
        "clock_pin_w": table["registers"]["internal_w"],
        "other_w": sum(row["internal_w"] + row["switching_w"] for kind, row in table.items())
                   - table["registers"]["internal_w"],
        "upstream": upstream,
        "alone": alone,
        "scan_w": scan_w,
        "ports": dict(ports),
        "nets": (len(leaves), len(level) - len(leaves)),
        "check": worst_check,
    }


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def percent(value_w, block_w):
    return f"   {value_w * 1e6:8.3f} {100 * value_w / block_w:7.4f}"


def main():
    parser = argparse.ArgumentParser(description="Spare cells' share of the block power")
    parser.add_argument("signoff", nargs="+", type=Path, help="sign-off output folder of each grade")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="routed layout")
    parser.add_argument("--tech", type=Path, required=True, help="technology set-up folder")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--clock", default="clk_pix", help="clock whose period names the grade")
    parser.add_argument("--share", choices=SHARES, default="leaf", help="tree share in the table")
    parser.add_argument("--load-tolerance", type=float, default=0.05,
                        help="allowed difference of a tree net's switching power from its load")
    args = parser.parse_args()

    corner, liberty_paths = read_setup(args.tech)
    cells, voltage = read_liberty(liberty_paths)
    layout = read_def(args.def_path)
    results = [grade(folder, args, layout, (cells, voltage, corner, liberty_paths[0]))
               for folder in args.signoff]

    for result in results:
        print(f"{result['folder']}  ({args.clock} {result['period']:.3f} ns, block {result['block_w'] * 1e3:.2f} mW, "
              f"instances {result['instances_w'] * 1e3:.2f} mW)")
        print(f"  {'kind':<14} {'cells':>6} {'internal uW':>12} {'switching uW':>13} {'leakage nW':>11}")
        for kind, row in result["table"].items():
            print(f"  {kind:<14} {int(row['count']):6d} {row['internal_w'] * 1e6:12.3f} "
                  f"{row['switching_w'] * 1e6:13.3f} {row['leakage_w'] * 1e9:11.3f}")
        ports = ", ".join(f"{count} on {port}" for port, count in sorted(result["ports"].items()))
        leaf_nets, above_nets = result["nets"]
        print(f"  spare registers:    {ports}")
        print(f"  tree nets:          {leaf_nets} leaf nets, {above_nets} above them, "
              f"{result['alone']} driving spares alone")
        for key, text in SHARES.items():
            print(f"  tree share:         {result['upstream'][key] * 1e6:7.2f} uW  {key:<6} {text}")
        print(f"  scan inputs:        {result['scan_w'] * 1e6:.3f} uW on the chain nets, not in the total")
        print(f"  other spare power:  {result['other_w'] * 1e6:.3f} uW, in the total")
        print(f"  load check:         tree switching power within {result['check']:.3%} of SPEF and Liberty")
        print()

    print(f"upstream tree share: {SHARES[args.share]}")
    print(f"{'grade':<12} {'period':>7} {'block':>8}   {'leakage':>16}   {'clock pins':>16}   "
          f"{'upstream tree':>16}   {'total':>16}")
    print(f"{'':<12} {'ns':>7} {'mW':>8}" + f"   {'uW':>8} {'%':>7}" * 4)
    for result in results:
        block_w = result["block_w"]
        upstream_w = result["upstream"][args.share]
        total_w = result["leakage_w"] + result["clock_pin_w"] + result["other_w"] + upstream_w
        print(f"{result['folder'].name:<12} {result['period']:7.3f} {block_w * 1e3:8.2f}"
              + "".join(percent(value, block_w)
                        for value in (result["leakage_w"], result["clock_pin_w"], upstream_w, total_w)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
