#!/usr/bin/env python3
# ============================================================================
# cell_census.py             cell count and area by function
# ============================================================================

import argparse
import csv
import glob
import os
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
DEFAULT_LIBERTY = os.path.join(
    PDK_ROOT, "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")
DEFAULT_LEFS = sorted(glob.glob(os.path.join(PDK_ROOT, "sky130A/libs.ref/sky130_sram_macros/lef/*.lef")))

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

CLASSES = [
    ("logic",      "logic"),
    ("scan",       "scan flip-flops"),
    ("flop",       "other flip-flops and latches"),
    ("gate",       "clock gates"),
    ("macro",      "SRAM macros"),
    ("tie",        "tie cells"),
    ("tree",       "clock tree buffers and inverters"),
    ("hold",       "hold buffers"),
    ("setup",      "setup repair (rebuffer, remap, clone)"),
    ("electrical", "slew, capacitance and fanout repair"),
    ("port",       "port buffers"),
    ("antenna",    "antenna diodes and repair cells"),
    ("spare",      "spare cells"),
    ("other",      "taps, decap and filler"),
]

# Instance names, first match wins. Names kept from synthesis are classed by
# their master below. The region buffers of the clock tree stage and the
# tree builder's copies of them are clock tree cells, so clone_* is split.
NAME_RULES = [
    (r"spare_\S+",                "spare"),
    (r"_\d+_",                    "synthesized"),
    (r"u_\S+",                    "synthesized"),
    (r"hold\d+",                  "hold"),
    (r"clkbuf_\S+",               "tree"),
    (r"clkload\d+",               "tree"),
    (r"clk_\w+_buffer",           "tree"),
    (r"clone_\d+_clk_\w+_buffer", "tree"),
    (r"clone_\d+_u_\S+",           "synthesized"),
    (r"clone_?\d+",               "setup"),
    (r"rebuffer\d+",              "setup"),
    (r"remap\d+",                 "setup"),
    (r"load_slew\d+",             "electrical"),
    (r"max_length\d+",            "electrical"),
    (r"max_cap\d+",               "electrical"),
    (r"wire\d+",                  "electrical"),
    (r"input\d+",                 "port"),
    (r"input_port\d+",            "port"),
    (r"output\d+",                "port"),
    (r"ANTENNA_\d+",              "antenna"),
    (r"test_mode_diode_\d+",      "antenna"),
    (r"antbuf\d+",                "antenna"),
    (r"antload\d+",               "antenna"),
    (r"FILL_\S+",                 "physical"),
    (r"TAP_\S+",                  "physical"),
]

CELL = r"sky130_fd_sc_hd__"

# Masters of synthesized names
MASTER_RULES = [
    (r"sky130_sram_\w+",                   "macro"),
    (CELL + r"se?df\w+_\d+",               "scan"),
    (CELL + r"s?dlclkp_\d+",               "gate"),
    (CELL + r"(df|edf|dlx|dlr)\w+_\d+",    "flop"),
    (CELL + r"conb_\d+",                   "tie"),
    (CELL + r"\w+",                        "logic"),
]

# Masters allowed under the names of taps, decap and filler
PHYSICAL_MASTERS = CELL + r"(tapvpwrvgnd|decap|fill)\w*"


def compile_rules(rules):
    return [(re.compile(pattern + r"\Z"), result) for pattern, result in rules]


NAME_PATTERNS = compile_rules(NAME_RULES)
MASTER_PATTERNS = compile_rules(MASTER_RULES)
PHYSICAL_PATTERN = re.compile(PHYSICAL_MASTERS + r"\Z")


class CensusError(Exception):
    pass


# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

def read_liberty_areas(path):
    with open(path) as handle:
        text = handle.read()
    areas = {}
    cells = list(re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text, re.M))
    for index, match in enumerate(cells):
        end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
        area = re.search(r"^\s*area\s*:\s*([-+0-9.eE]+)\s*;", text[match.end():end], re.M)
        if area:
            areas[match.group(1)] = float(area.group(1))
    if not areas:
        raise CensusError(f"no cell with an area in {path}")
    return areas


def read_lef_areas(paths):
    areas = {}
    pattern = re.compile(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", re.M | re.S)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in pattern.finditer(text):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
            if size:
                areas[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return areas


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

DECLARATIONS = {"wire", "input", "output", "inout", "assign", "reg", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)


def read_instances(path, module):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    found = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(module), text, re.S)
    if not found:
        raise CensusError(f"{path}: no module {module}")
    body = found.group(1)
    header_end = body.find(";")
    instances = []
    for statement in body[header_end + 1:].split(";"):
        if not statement.strip():
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise CensusError(f"{path}: statement not read: {' '.join(statement.split())[:120]}")
        instances.append((match.group(2).lstrip("\\"), match.group(1)))
    if not instances:
        raise CensusError(f"{path}: module {module} holds no instance")
    return instances


# ----------------------------------------------------------------------------
# Census
# ----------------------------------------------------------------------------

def classify(name, master):
    for pattern, result in NAME_PATTERNS:
        if not pattern.match(name):
            continue
        if result == "synthesized":
            for master_pattern, kind in MASTER_PATTERNS:
                if master_pattern.match(master):
                    return kind
            return None
        if result == "physical":
            return "other" if PHYSICAL_PATTERN.match(master) else None
        return result
    return None


def census(path, module, areas):
    counts = {key: 0 for key, _ in CLASSES}
    area_sums = {key: 0.0 for key, _ in CLASSES}
    unmatched = []
    no_area = set()
    for name, master in read_instances(path, module):
        kind = classify(name, master)
        if kind is None:
            unmatched.append(f"{name} ({master})")
            continue
        if master not in areas:
            no_area.add(master)
            continue
        counts[kind] += 1
        area_sums[kind] += areas[master]
    faults = []
    if unmatched:
        faults.append(f"{path}: {len(unmatched)} instances match no rule, such as "
                      + ", ".join(unmatched[:8]))
    if no_area:
        faults.append(f"{path}: no area for the masters " + ", ".join(sorted(no_area)))
    if faults:
        raise CensusError("\n".join(faults))
    return counts, area_sums


def print_table(path, counts, area_sums):
    total_cells = sum(counts.values())
    total_area = sum(area_sums.values())
    cell_area = total_area - area_sums["macro"]
    print(f"netlist {path}")
    print(f"{'class':<40} {'cells':>8} {'area_um2':>12} {'of_cells':>9} {'of_all':>7}")
    for key, label in CLASSES:
        share = "-" if key == "macro" else f"{100.0 * area_sums[key] / cell_area:.1f}%"
        print(f"{label:<40} {counts[key]:>8} {area_sums[key]:>12.1f} {share:>9} "
              f"{100.0 * area_sums[key] / total_area:>6.1f}%")
    print(f"{'total':<40} {total_cells:>8} {total_area:>12.1f} {'':>9} {100.0:>6.1f}%")
    print(f"{'total without macros':<40} {total_cells - counts['macro']:>8} {cell_area:>12.1f} "
          f"{100.0:>8.1f}%")
    print()


# ----------------------------------------------------------------------------
# Power by class
# ----------------------------------------------------------------------------

# Reads sign-off's per-instance power table (instance, cell, internal,
# switching, leakage and total power in W) and sums it by class.
def power_census(path):
    totals = {key: 0.0 for key, _ in CLASSES}
    unmatched = []
    with open(path) as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0][:2] != ["instance", "cell"] or rows[0][-1] != "total_w":
        raise CensusError(f"{path}: not a power table with instance, cell and total_w columns")
    for row in rows[1:]:
        if len(row) != len(rows[0]):
            raise CensusError(f"{path}: row not read: {row}")
        name, master, total = row[0], row[1], float(row[-1])
        kind = classify(name.replace("\\", ""), master)
        if kind is None:
            unmatched.append(f"{name} ({master})")
            continue
        totals[kind] += total
    if unmatched:
        raise CensusError(f"{path}: {len(unmatched)} instances match no rule, such as "
                          + ", ".join(unmatched[:8]))
    return totals


def print_power(path, totals):
    whole = sum(totals.values())
    print(f"power {path}")
    print(f"{'class':<40} {'mW':>10} {'share':>7}")
    for key, label in CLASSES:
        print(f"{label:<40} {1e3 * totals[key]:>10.3f} {100.0 * totals[key] / whole:>6.1f}%")
    print(f"{'total':<40} {1e3 * whole:>10.3f} {100.0:>6.1f}%")
    print()


def main():
    parser = argparse.ArgumentParser(description="Count cells and cell area by function.")
    parser.add_argument("netlists", nargs="+", metavar="NETLIST")
    parser.add_argument("--module", default="ofu")
    parser.add_argument("--liberty", default=DEFAULT_LIBERTY)
    parser.add_argument("--lef", action="append", help="macro LEF (default: the PDK's SRAM LEFs)")
    parser.add_argument("--csv", metavar="PATH", help="also write the tables as CSV")
    parser.add_argument("--power", action="append", default=[], metavar="TSV",
                        help="sign-off's per-instance power table, summed by class")
    arguments = parser.parse_args()

    try:
        areas = read_lef_areas(arguments.lef or DEFAULT_LEFS)
        areas.update(read_liberty_areas(arguments.liberty))
        results = [(path, *census(path, arguments.module, areas)) for path in arguments.netlists]
        powers = [(path, power_census(path)) for path in arguments.power]
    except (CensusError, OSError, ValueError) as error:
        print(f"cell_census: {error}", file=sys.stderr)
        return 1

    for path, counts, area_sums in results:
        print_table(path, counts, area_sums)
    for path, totals in powers:
        print_power(path, totals)

    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["netlist", "class", "cells", "area_um2"])
            for path, counts, area_sums in results:
                for key, label in CLASSES:
                    writer.writerow([path, label, counts[key], f"{area_sums[key]:.2f}"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
