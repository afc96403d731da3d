#!/usr/bin/env python3
# ============================================================================
# tree_plan.py               clock tree size, insertion and power estimate
# ============================================================================

import argparse
import math
import re
import statistics
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

CLOCKS = {"clk_pix": 10.716, "clk_fab": 11.11}
SUPPLY_TT = 1.80
BUFFERS = ["sky130_fd_sc_hd__clkbuf_4", "sky130_fd_sc_hd__clkbuf_8", "sky130_fd_sc_hd__clkbuf_16"]
LEAF = "sky130_fd_sc_hd__clkbuf_8"
TRUNK = "sky130_fd_sc_hd__clkbuf_16"
GATE = "sky130_fd_sc_hd__sdlclkp_4"

# The builder aims its leaves at 4/5 of the sink slew limit on estimated
# wires, and its upper levels at 9/10 of it.
LEAF_AIM = 0.8
TREE_AIM = 0.9
BRANCHING = 4
LEAF_LIMIT = 24


def tech_paths(path):
    paths = {}
    for line in path.read_text().splitlines():
        match = re.match(r"set ::tech\((\w+)\)\s+(.*)$", line)
        if match:
            paths[match.group(1)] = match.group(2).strip("{}").split()
    return paths


def wire_rc(path):
    """Mean R (kohm/um) and C (pF/um) of the clock layers of an RC file."""
    layers = {}
    clock_layers = []
    for line in path.read_text().splitlines():
        match = re.match(r"set_layer_rc -layer (\S+)\s+-capacitance (\S+) -resistance (\S+)", line)
        if match:
            layers[match.group(1)] = (float(match.group(3)), float(match.group(2)))
        match = re.match(r"set_wire_rc -clock\s+-layers \{(.*)\}", line)
        if match:
            clock_layers = match.group(1).split()
    resistance = statistics.mean(layers[name][0] for name in clock_layers)
    capacitance = statistics.mean(layers[name][1] for name in clock_layers)
    return resistance, capacitance


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Table:
    def __init__(self, index_1, index_2, values):
        self.index_1 = index_1
        self.index_2 = index_2
        self.values = values

    def __call__(self, slew, load):
        def bracket(axis, value):
            for i in range(len(axis) - 2):
                if value < axis[i + 1]:
                    return i
            return len(axis) - 2
        i = bracket(self.index_1, slew)
        j = bracket(self.index_2, load)
        x = (slew - self.index_1[i]) / (self.index_1[i + 1] - self.index_1[i])
        y = (load - self.index_2[j]) / (self.index_2[j + 1] - self.index_2[j])
        v = self.values
        return ((1 - x) * (1 - y) * v[i][j] + x * (1 - y) * v[i + 1][j]
                + (1 - x) * y * v[i][j + 1] + x * y * v[i + 1][j + 1])


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def cell_text(library, name):
    start = library.find(f'cell ("{name}")')
    if start < 0:
        raise SystemExit(f"tree_plan: {name} is not in the library")
    depth = 0
    for position in range(library.index("{", start), len(library)):
        if library[position] == "{":
            depth += 1
        elif library[position] == "}":
            depth -= 1
            if depth == 0:
                return library[start:position]
    raise SystemExit(f"tree_plan: {name} does not end")


def table(text, kind):
    match = re.search(kind + r' \("[^"]*"\) \{\s*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);\s*values\((.*?)\);',
                      text, re.S)
    index_1 = numbers(match.group(1))
    index_2 = numbers(match.group(2))
    flat = numbers(match.group(3))
    rows = [flat[i * len(index_2):(i + 1) * len(index_2)] for i in range(len(index_1))]
    return Table(index_1, index_2, rows)


class Cell:
    def __init__(self, library, name, input_pin, output_pin):
        text = cell_text(library, name)
        pin_start = text.find(f'pin ("{input_pin}")')
        self.input_cap = float(re.search(r"capacitance : ([0-9.]+)", text[pin_start:]).group(1))
        out = text[text.find(f'pin ("{output_pin}")'):]
        timing = out[out.find("timing ()"):]
        self.rise = table(timing, "cell_rise")
        self.fall = table(timing, "cell_fall")
        self.rise_slew = table(timing, "rise_transition")
        self.fall_slew = table(timing, "fall_transition")
        power = out[out.find("internal_power ()"):out.find("timing ()")]
        self.rise_energy = table(power, "rise_power")
        self.fall_energy = table(power, "fall_power")

    def delay(self, slew, load):
        return max(self.rise(slew, load), self.fall(slew, load))

    def slew(self, slew, load):
        return max(self.rise_slew(slew, load), self.fall_slew(slew, load))

    def energy(self, slew, load):
        return self.rise_energy(slew, load) + self.fall_energy(slew, load)


def pin_caps(library):
    """Capacitance of every pin named CLK, clk0 or clk1, by cell."""
    caps = {}
    for match in re.finditer(r'cell \("([^"]+)"\)', library):
        name = match.group(1)
        text = library[match.end():match.end() + 200000]
        end = text.find('\n    cell (')
        text = text[:end if end > 0 else len(text)]
        for pin in ("CLK", "clk0", "clk1"):
            found = re.search(r'pin \("' + pin + r'"\) \{[^}]*?capacitance : ([0-9.]+)', text, re.S)
            if found:
                caps[(name, pin)] = float(found.group(1))
    return caps


# ----------------------------------------------------------------------------
# Placed sinks
# ----------------------------------------------------------------------------

def read_def(path):
    text = path.read_text()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = numbers(re.search(r"DIEAREA (.*?);", text).group(1))
    width, height = (die[2] - die[0]) / unit, (die[3] - die[1]) / unit
    places = {}
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components, re.M | re.S):
        found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(3))
        if found:
            places[match.group(1)] = (match.group(2), int(found.group(1)) / unit, int(found.group(2)) / unit)
    ports = {}
    pins = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"- (\S+) \+ NET.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pins, re.S):
        ports[match.group(1)] = (int(match.group(2)) / unit, int(match.group(3)) / unit)
    nets = {}
    body = text[text.index("\nNETS"):text.index("END NETS")]
    for match in re.finditer(r"^\s*- (\S+)(.*?);", body, re.M | re.S):
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    return width, height, places, ports, nets


def clock_groups(clock, places, nets):
    """Sinks of a clock by the gate that feeds them: {gate or None: [(cell, pin, x, y)]}"""
    by_pin = {}
    for name, terms in nets.items():
        for term in terms:
            by_pin[term] = name
    groups = {None: []}
    gates = []
    for instance, pin in nets[clock]:
        if instance == "PIN":
            continue
        master, x, y = places[instance]
        if "dlclkp" in master:
            gates.append(instance)
        groups[None].append((instance, master, pin, x, y))
    for gate in gates:
        net = by_pin.get((gate, "GCLK"))
        groups[gate] = []
        for instance, pin in nets.get(net, []):
            if instance == gate or instance == "PIN":
                continue
            master, x, y = places[instance]
            groups[gate].append((instance, master, pin, x, y))
    return groups


def spacing(points):
    """Median distance from each point to its nearest neighbour."""
    if len(points) < 2:
        return 0.0
    cell = 50.0
    grid = {}
    for x, y in points:
        grid.setdefault((int(x // cell), int(y // cell)), []).append((x, y))
    gaps = []
    for x, y in points:
        best = math.inf
        gx, gy = int(x // cell), int(y // cell)
        for radius in range(0, 8):
            for i in range(gx - radius, gx + radius + 1):
                for j in range(gy - radius, gy + radius + 1):
                    for px, py in grid.get((i, j), []):
                        if (px, py) != (x, y):
                            best = min(best, abs(px - x) + abs(py - y))
            if best < (radius + 1) * cell:
                break
        gaps.append(best)
    return statistics.median(gaps)


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

def stage(cell, slew_in, wire_length, load_pins, r_wire, c_wire):
    """Delay and output slew of a cell driving a wire and pin load."""
    load = c_wire * wire_length + load_pins
    delay = cell.delay(slew_in, load)
    elmore = r_wire * wire_length * (c_wire * wire_length / 2 + load_pins)
    slew = math.hypot(cell.slew(slew_in, load), 2.2 * elmore)
    return delay + elmore, slew, load


def longest_run(cell, next_cap, aim, r_wire, c_wire):
    """Longest wire a cell drives into one more such input within the slew aim."""
    length = 10.0
    while length < 3000.0:
        _, slew, _ = stage(cell, aim, length + 10.0, next_cap, r_wire, c_wire)
        if slew > aim:
            break
        length += 10.0
    return length


def leaf_size(cell, pitch, pin_cap, aim, r_wire, c_wire, slew_in):
    size = 1
    while size < LEAF_LIMIT:
        _, slew, _ = stage(cell, slew_in, (size + 1) * pitch, (size + 1) * pin_cap, r_wire, c_wire)
        if slew > aim:
            break
        size += 1
    return size


def plan_clock(clock, groups, gate_places, port, lib_ss, lib_tt, caps_tt, rc_ss, rc_tt, slew_limit_ss, pitch_floor):
    r_ss, c_ss = rc_ss
    r_tt, c_tt = rc_tt
    leaf_ss, trunk_ss, gate_ss = lib_ss[LEAF], lib_ss[TRUNK], lib_ss[GATE]
    leaf_aim = LEAF_AIM * slew_limit_ss
    tree_aim = TREE_AIM * slew_limit_ss

    # Leaves of each group
    rows = []
    for gate, sinks in groups.items():
        registers = [(x, y) for _, master, pin, x, y in sinks if pin == "CLK" and "dlclkp" not in master]
        if not registers:
            continue
        caps = [caps_tt.get((master, pin), 0.0018) for _, master, pin, _, _ in sinks if pin == "CLK"]
        pin_cap = statistics.mean(caps) if caps else 0.0018
        pitch = max(spacing(registers), pitch_floor)
        size = leaf_size(leaf_ss, pitch, pin_cap, leaf_aim, r_ss, c_ss, tree_aim)
        leaves = math.ceil(len(registers) / size)
        xs = [x for x, _ in registers]
        ys = [y for _, y in registers]
        centre = (statistics.mean(xs), statistics.mean(ys))
        # A gated register is reached through its gate, wherever the gate
        # stands, so its path runs from the port to the gate and on.
        if gate:
            gx, gy = gate_places[gate]
            far = abs(gx - port[0]) + abs(gy - port[1]) + max(abs(x - gx) + abs(y - gy) for x, y in registers)
        else:
            far = max(abs(x - port[0]) + abs(y - port[1]) for x, y in registers)
        rows.append(dict(gate=gate, registers=len(registers), size=size, leaves=leaves, pitch=pitch,
                         pin_cap=pin_cap, centre=centre, far=far))
    leaves = sum(row["leaves"] for row in rows)
    macro_pins = sum(1 for gate, sinks in groups.items() if gate for _, _, pin, _, _ in sinks if pin.startswith("clk"))

    # Branch and trunk cells
    run = longest_run(trunk_ss, trunk_ss.input_cap, tree_aim, r_ss, c_ss)
    tops = len(rows)
    branch = 0
    for row in rows:
        count = row["leaves"]
        while count > 1:
            count = math.ceil(count / BRANCHING)
            branch += count
    trunk_length = max(row["far"] for row in rows)
    trunk = 0
    upper = math.ceil(tops / BRANCHING)
    while upper > 1:
        trunk += upper
        upper = math.ceil(upper / BRANCHING)
    trunk += math.ceil(trunk_length / run)
    buffers = leaves + branch + trunk

    # Latency of the farthest branch at the slow corner
    stage_delay, stage_slew, _ = stage(trunk_ss, tree_aim, run, trunk_ss.input_cap, r_ss, c_ss)
    far_row = max(rows, key=lambda row: row["far"])
    latency = math.ceil(far_row["far"] / run) * stage_delay
    levels = max(1, math.ceil(math.log(max(far_row["leaves"], 2), BRANCHING)))
    spread = math.sqrt(far_row["leaves"]) * far_row["size"] * far_row["pitch"]
    for level in range(levels):
        length = spread / (2 ** (level + 1))
        delay, stage_slew, _ = stage(trunk_ss, stage_slew, length, BRANCHING * leaf_ss.input_cap, r_ss, c_ss)
        latency += delay
    if far_row["gate"]:
        delay, stage_slew, _ = stage(gate_ss, stage_slew, 20.0, BRANCHING * leaf_ss.input_cap, r_ss, c_ss)
        latency += delay
    delay, _, _ = stage(leaf_ss, stage_slew, far_row["size"] * far_row["pitch"],
                        far_row["size"] * far_row["pin_cap"], r_ss, c_ss)
    latency += delay

    # Power at the typical corner with every edge clocked
    frequency = 1e3 / CLOCKS[clock]
    volts2 = SUPPLY_TT ** 2
    leaf_tt, trunk_tt = lib_tt[LEAF], lib_tt[TRUNK]
    leaf_wire = sum(row["leaves"] * row["size"] * row["pitch"] for row in rows)
    leaf_pins = sum(row["registers"] * row["pin_cap"] for row in rows)
    upper_wire = trunk * run + branch * 0.5 * run
    leaf_load = leaf_wire * c_tt + leaf_pins
    upper_load = upper_wire * c_tt + (leaves + branch) * leaf_tt.input_cap
    energy = (leaves * leaf_tt.energy(0.1, leaf_load / max(leaves, 1))
              + (branch + trunk) * trunk_tt.energy(0.1, upper_load / max(branch + trunk, 1)))
    power = frequency * (energy + volts2 * (leaf_load + upper_load)) * 1e-3
    return dict(clock=clock, groups=len(rows), registers=sum(row["registers"] for row in rows),
                macro_pins=macro_pins, leaves=leaves, branch=branch, trunk=trunk, buffers=buffers,
                run=run, far=trunk_length, latency=latency, wire=leaf_wire + upper_wire, power=power,
                sizes=statistics.mean(row["size"] for row in rows),
                pitch=statistics.median(row["pitch"] for row in rows))


def main():
    parser = argparse.ArgumentParser(description="clock tree estimate from a placed DEF")
    parser.add_argument("--def", dest="def_path", default=str(ROOT / "build/ofu/place/ofu.def"))
    parser.add_argument("--tech", default=str(ROOT / "build/tech/tech.tcl"))
    parser.add_argument("--slew", type=float, default=0.135,
                        help="register clock pin slew limit at tt (ns)")
    parser.add_argument("--pitch", type=float, default=5.0,
                        help="least register pitch in a leaf (um)")
    # On draw 1 of release 1.7 the tree's buffers took 6.47 mW of internal
    # power at sign-off on the 72 fps workload, against 16.3 mW from the
    # library's energy at every edge for the same 1,577 cells: most branches
    # sit behind gates that the workload leaves closed.
    parser.add_argument("--workload-scale", type=float, default=0.40,
                        help="clock power on the workload over power with every edge clocked")
    args = parser.parse_args()

    tech = tech_paths(Path(args.tech))
    slow = Path(tech["lib_slow"][0]).read_text()
    typical = Path(tech["lib_typical"][0]).read_text()
    lib_ss = {name: Cell(slow, name, "A", "X") for name in BUFFERS}
    lib_tt = {name: Cell(typical, name, "A", "X") for name in BUFFERS}
    lib_ss[GATE] = Cell(slow, GATE, "CLK", "GCLK")
    caps_tt = pin_caps(typical)
    for path in tech["macro_libs"]:
        caps_tt.update(pin_caps((ROOT / path).read_text()))
    rc_ss = wire_rc(ROOT / tech["rc"][0])
    rc_tt = wire_rc(ROOT / tech["rc_nom"][0])

    # The slew limit holds at tt, while the builder works at ss, where a leaf's
    # edge is slower by the ratio of the two libraries at the leaf's load.
    probe = 0.05
    ratio = lib_ss[LEAF].slew(0.1, probe) / lib_tt[LEAF].slew(0.1, probe)
    slew_limit_ss = args.slew * ratio

    width, height, places, ports, nets = read_def(Path(args.def_path))
    print(f"def {args.def_path}: die {width:.1f} x {height:.1f} um")
    print(f"clock wire R {rc_ss[0]*1e3:.3f} ohm/um, C {rc_ss[1]*1e3:.4f} fF/um (ss)")
    print(f"slew limit {args.slew*1e3:.0f} ps at tt, {slew_limit_ss*1e3:.0f} ps at ss "
          f"(library ratio {ratio:.2f}); leaves aim at {LEAF_AIM:.0%}, upper levels at {TREE_AIM:.0%}")
    print()
    header = (f"{'clock':8} {'groups':>6} {'regs':>6} {'k':>5} {'pitch':>6} {'leaves':>6} {'branch':>6} "
              f"{'trunk':>5} {'buffers':>7} {'run_um':>6} {'far_um':>6} {'ins_ss':>6} {'wire_mm':>7} "
              f"{'p_full':>6} {'p_work':>6}")
    print(header)
    total = 0.0
    for clock in CLOCKS:
        groups = clock_groups(clock, places, nets)
        gate_places = {name: places[name][1:] for name in groups if name}
        row = plan_clock(clock, groups, gate_places, ports[clock], lib_ss, lib_tt, caps_tt, rc_ss, rc_tt,
                         slew_limit_ss, args.pitch)
        work = row["power"] * args.workload_scale
        total += work
        print(f"{clock:8} {row['groups']:6d} {row['registers']:6d} {row['sizes']:5.1f} {row['pitch']:6.1f} "
              f"{row['leaves']:6d} {row['branch']:6d} {row['trunk']:5d} {row['buffers']:7d} "
              f"{row['run']:6.0f} {row['far']:6.0f} {row['latency']:6.3f} {row['wire']/1e3:7.1f} "
              f"{row['power']:6.2f} {work:6.2f}")
    print(f"clock power on the workload, both clocks: {total:.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
