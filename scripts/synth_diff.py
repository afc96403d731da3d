#!/usr/bin/env python3
# ============================================================================
# synth_diff.py              cell counts of two netlists by unit
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}
MACRO = re.compile(r"sky130_sram_\w+")
FLOP = re.compile(r"sky130_fd_sc_hd__(s?e?df|dlx|dlr)\w*_\d+")
ANONYMOUS = re.compile(r"_\d+_")
TOP = "top"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

DECLARATIONS = {"wire", "input", "output", "inout", "assign", "reg", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*\Z", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


class NetlistError(Exception):
    pass


class Cell:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.outputs = [net for pin, net in pins if pin in OUTPUT_PINS]
        self.inputs = [net for pin, net in pins if pin not in OUTPUT_PINS]


def net_name(text):
    return text.strip().lstrip("\\") if text else None


def read_cells(path, module):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    found = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(module), text, re.S)
    if not found:
        raise NetlistError(f"{path}: no module {module}")
    body = found.group(1)

    cells = []
    for statement in body[body.find(";") + 1:].split(";"):
        if not statement.strip():
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "assign":
            raise NetlistError(f"{path}: assign statements are not followed: "
                               f"{' '.join(statement.split())[:120]}")
        if keyword in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"{path}: statement not read: {' '.join(statement.split())[:120]}")
        pins = [(pin, net_name(net)) for pin, net in PIN.findall(match.group(3))]
        cells.append(Cell(match.group(2).lstrip("\\"), match.group(1), pins))
    if not cells:
        raise NetlistError(f"{path}: module {module} holds no instance")
    return cells


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def unit_of_name(name):
    if ANONYMOUS.fullmatch(name):
        return None
    head = name.split(".", 1)[0]
    return head if "." in name and head.startswith("u_") else None


# Anonymous cells are given the unit of their loads, and failing that of
# their drivers. A cell whose loads lie in several units goes to the unit
# that most of them are in, and a tie goes to the first name in order.
def assign_units(cells):
    units = {}
    drivers = {}
    loads = defaultdict(list)
    for index, cell in enumerate(cells):
        for net in cell.outputs:
            if net:
                drivers[net] = index
        for net in cell.inputs:
            if net:
                loads[net].append(index)

    for index, cell in enumerate(cells):
        unit = unit_of_name(cell.name)
        if unit is None:
            named = [unit_of_name(net) for net in cell.outputs if net]
            named = [unit for unit in named if unit]
            unit = min(named) if named else None
        if unit:
            units[index] = unit

    def vote(neighbours):
        tally = Counter(units[other] for other in neighbours if other in units)
        if not tally:
            return None
        best = max(tally.values())
        return min(unit for unit, count in tally.items() if count == best)

    for direction in ("loads", "drivers"):
        changed = True
        while changed:
            changed = False
            for index, cell in enumerate(cells):
                if index in units:
                    continue
                if direction == "loads":
                    neighbours = [other for net in cell.outputs if net for other in loads[net]]
                else:
                    neighbours = [drivers[net] for net in cell.inputs if net in drivers]
                unit = vote(neighbours)
                if unit:
                    units[index] = unit
                    changed = True

    return [units.get(index, TOP) for index in range(len(cells))]


def census(path, module):
    cells = read_cells(path, module)
    units = assign_units(cells)
    by_unit = Counter()
    by_master = Counter()
    by_unit_master = Counter()
    flops = set()
    for cell, unit in zip(cells, units):
        if MACRO.fullmatch(cell.master):
            continue
        by_unit[unit] += 1
        by_master[cell.master] += 1
        by_unit_master[unit, cell.master] += 1
        if FLOP.match(cell.master):
            flops.add(cell.name)
    return by_unit, by_master, by_unit_master, flops


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def print_rows(title, keys, base, other, least):
    print(title)
    print(f"{'':<24} {'base':>8} {'other':>8} {'change':>8}")
    for key in keys:
        change = other[key] - base[key]
        if abs(change) >= least:
            print(f"{key:<24} {base[key]:>8} {other[key]:>8} {change:>+8}")
    total_base = sum(base.values())
    total_other = sum(other.values())
    print(f"{'total':<24} {total_base:>8} {total_other:>8} {total_other - total_base:>+8}")
    print()


def short(master):
    return master.replace("sky130_fd_sc_hd__", "")


def function_of(master):
    return re.sub(r"_\d+\Z", "", short(master))


def main():
    parser = argparse.ArgumentParser(description="Compare two netlists' cells by unit and master.")
    parser.add_argument("base", metavar="BASE")
    parser.add_argument("other", metavar="OTHER")
    parser.add_argument("--module", default="ofu")
    parser.add_argument("--unit", action="append", default=[],
                        help="also list this unit's masters")
    parser.add_argument("--least", type=int, default=1, metavar="N",
                        help="list rows that move by N cells or more (0 lists all)")
    arguments = parser.parse_args()

    try:
        base = census(arguments.base, arguments.module)
        other = census(arguments.other, arguments.module)
    except (NetlistError, OSError) as error:
        print(f"synth_diff: {error}", file=sys.stderr)
        return 1

    print(f"base   {arguments.base}")
    print(f"other  {arguments.other}")
    print("Macros are left out. Unnamed cells are counted in the unit of their loads.")
    print()

    units = sorted(set(base[0]) | set(other[0]))
    print_rows("cells by unit", units, base[0], other[0], 0)

    functions = [Counter(), Counter()]
    for side, result in enumerate((base, other)):
        for master, count in result[1].items():
            functions[side][function_of(master)] += count
    names = sorted(set(functions[0]) | set(functions[1]))
    print_rows("cells by function, all drive strengths", names, functions[0], functions[1],
               arguments.least)

    masters = sorted(set(base[1]) | set(other[1]))
    base_masters = Counter({short(key): value for key, value in base[1].items()})
    other_masters = Counter({short(key): value for key, value in other[1].items()})
    print_rows("cells by master", [short(key) for key in masters], base_masters, other_masters,
               arguments.least)

    for unit in arguments.unit:
        keys = sorted({short(master) for (name, master) in set(base[2]) | set(other[2])
                       if name == unit})
        first = Counter({short(master): value for (name, master), value in base[2].items()
                         if name == unit})
        second = Counter({short(master): value for (name, master), value in other[2].items()
                          if name == unit})
        print_rows(f"cells of {unit} by master", keys, first, second, arguments.least)

    only_base = sorted(base[3] - other[3])
    only_other = sorted(other[3] - base[3])
    print(f"registers  base {len(base[3])}  other {len(other[3])}  "
          f"only in base {len(only_base)}  only in other {len(only_other)}")
    for name in only_base:
        print(f"  only in base   {name}")
    for name in only_other:
        print(f"  only in other  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
