#!/usr/bin/env python3
# ============================================================================
# sram_power.py              SRAM port clock duty and view power
# ============================================================================
"""Reads a sign-off folder's activity and power tables and checks the SRAM
port clock gates: each port's clock must toggle in its selected cycles and
once after each run of them, and the SRAMs' view power must meet the
expected figure."""

import argparse
import csv
import re
import sys
from pathlib import Path

ACTIVITY = re.compile(r'^set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    activity = {}
    for line in path.read_text().splitlines():
        match = ACTIVITY.match(line)
        if match:
            activity[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return activity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="sign-off output folder of one configuration")
    parser.add_argument("--period", type=float, required=True, help="clk_pix period in ns")
    parser.add_argument("--expected-mw", type=float, required=True,
                        help="clock power of the SRAM views that the specification derives")
    parser.add_argument("--tolerance", type=float, default=0.10)
    parser.add_argument("--baseline-mw", type=float, help="SRAM view power before the gates")
    parser.add_argument("--least-saving-mw", type=float, default=0.0)
    parser.add_argument("--duty-tolerance", type=float, default=0.01,
                        help="allowed difference of measured and expected duty")
    args = parser.parse_args()

    activity_file = args.folder / "activity" / "activity.tcl"
    power_file = args.folder / "power" / "instances.tsv"
    for path in (activity_file, power_file):
        if not path.is_file():
            print(f"sram_power: {path} is missing")
            print("SRAM POWER FAIL")
            return 1
    activity = read_activity(activity_file)
    frequency = 1e9 / args.period

    # View power of the macros
    macros = {}
    with power_file.open() as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["cell"].startswith("sky130_sram_"):
                macros[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["total_w"]))
    if len(macros) != 9:
        print(f"sram_power: {len(macros)} SRAM instances in {power_file}, 9 expected")
        print("SRAM POWER FAIL")
        return 1

    faults = []

    # Port duty: selected cycles plus one edge after each run of them
    print(f"{'port':<44} {'selected':>9} {'expected':>9} {'measured':>9}")
    for instance in sorted(macros):
        for port in ("0", "1"):
            keys = [f"{instance}.clk{port}", f"{instance}.csb{port}"]
            missing = [key for key in keys if key not in activity]
            if missing:
                faults.append(f"no activity for {', '.join(missing)}")
                continue
            clock_rate, _ = activity[keys[0]]
            select_rate, deselected = activity[keys[1]]
            selected = 1.0 - deselected
            expected = selected + select_rate / 2.0 / frequency
            measured = clock_rate / 2.0 / frequency
            print(f"{instance + '.clk' + port:<44} {selected:9.4f} {expected:9.4f} {measured:9.4f}")
            if abs(measured - expected) > args.duty_tolerance:
                faults.append(f"{instance}.clk{port} duty {measured:.4f} against {expected:.4f}")

    # View power against the derivation
    internal_mw = sum(internal for _, internal, _ in macros.values()) * 1e3
    total_mw = sum(total for _, _, total in macros.values()) * 1e3
    for cell in sorted({cell for cell, _, _ in macros.values()}):
        part = [total for kind, _, total in macros.values() if kind == cell]
        print(f"{cell:<44} {len(part)} macros {sum(part) * 1e3:8.2f} mW")
    print(f"SRAM view power {total_mw:.2f} mW, of it clock pins {internal_mw:.2f} mW, "
          f"expected {args.expected_mw:.2f} mW within {args.tolerance:.0%}")
    if abs(internal_mw - args.expected_mw) > args.tolerance * args.expected_mw:
        faults.append(f"clock power {internal_mw:.2f} mW against {args.expected_mw:.2f} mW")
    if args.baseline_mw is not None:
        saving = args.baseline_mw - total_mw
        print(f"saving {saving:.2f} mW against {args.baseline_mw:.2f} mW, at least {args.least_saving_mw:.2f} mW")
        if saving < args.least_saving_mw:
            faults.append(f"saving {saving:.2f} mW under {args.least_saving_mw:.2f} mW")

    for fault in faults:
        print(f"sram_power: {fault}")
    print("SRAM POWER FAIL" if faults else "SRAM POWER PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
