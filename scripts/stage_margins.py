#!/usr/bin/env python3
# ============================================================================
# stage_margins.py           stage clk_pix slack against the routed block
# ============================================================================

import argparse
import os
import re
import sys

CLOCK = "clk_pix"
CORNER = "ss_100C_1v60"
LIMIT_NS = 0.3
STAGES = ("synthesis", "placement", "cts")


class Unusable(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Unusable(f"no report {path}")
    with open(path) as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def stage_line(text):
    """WNS from a line 'timing CLOCK CORNER setup_wns X ...'."""
    pattern = rf"^timing\s+{CLOCK}\s+{CORNER}\s+setup_wns\s+(-?[0-9.]+)"
    found = re.findall(pattern, text, re.M)
    return float(found[-1]) if found else None


def synthesis_wns(text):
    """WNS of the worst path launched by clk_pix in the synthesis path list,
    which is sorted by slack."""
    blocks = re.split(r"^(?=Endpoint )", text, flags=re.M)
    for block in blocks:
        head = re.match(r"Endpoint \S+, slack (-?[0-9.]+)\s*\nStartpoint .*edge of (\S+)", block)
        if head and head.group(2) == CLOCK:
            return float(head.group(1))
    return None


def placement_wns(text):
    """clk_pix WNS from the placement-parasitics slack table of the log."""
    section = re.search(r"^Setup at .*placement parasitics.*?$(.*?)^\S", text, re.M | re.S)
    if not section:
        return None
    row = re.search(rf"^\s+{CLOCK}\s+(-?[0-9.]+)\s", section.group(1), re.M)
    return float(row.group(1)) if row else None


def read_margins(path):
    text = read_text(path)
    margins = {}
    for stage in STAGES:
        match = re.search(rf"^\s*set\s+stage_margin\({stage}\)\s+(-?[0-9.]+)", text, re.M)
        if not match:
            raise Unusable(f"{path} gives no stage_margin({stage})")
        margins[stage] = float(match.group(1))
    return margins


def figure(path, parser):
    text = read_text(path)
    value = stage_line(text)
    if value is None and parser is not None:
        value = parser(text)
    if value is None:
        raise Unusable(f"no {CLOCK} setup WNS at {CORNER} in {path}")
    return value


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="stage clk_pix slack against the extracted route")
    parser.add_argument("--results", default="build/ofu")
    parser.add_argument("--settings", default="flow/outline/wide/margins.tcl")
    parser.add_argument("--synthesis", help="default RESULTS/synth/paths.txt")
    parser.add_argument("--placement", help="default RESULTS/place/place.log")
    parser.add_argument("--cts", help="default RESULTS/cts/cts_timing_func.rpt")
    parser.add_argument("--routed", help="default RESULTS/finish/finish_timing.rpt")
    args = parser.parse_args()

    reports = {
        "synthesis": (args.synthesis or os.path.join(args.results, "synth", "paths.txt"), synthesis_wns),
        "placement": (args.placement or os.path.join(args.results, "place", "place.log"), placement_wns),
        "cts":       (args.cts or os.path.join(args.results, "cts", "cts_timing_func.rpt"), None),
    }
    routed_path = args.routed or os.path.join(args.results, "finish", "finish_timing.rpt")

    try:
        margins = read_margins(args.settings)
        routed = figure(routed_path, None)
        stages = {stage: figure(path, parse) for stage, (path, parse) in reports.items()}
    except Unusable as fault:
        print(f"stage_margins: FAIL, cannot compute: {fault}")
        return 2

    print(f"{CLOCK} setup WNS at {CORNER}, extracted route {routed:+.3f} ns")
    print(f"{'stage':<11}{'WNS':>9}{'margin':>9}{'expected':>10}{'off':>8}  result")
    failed = []
    for stage in STAGES:
        expected = stages[stage] - margins[stage]
        off = expected - routed
        result = "ok" if abs(off) <= LIMIT_NS else "miss"
        if result == "miss":
            failed.append(stage)
        print(f"{stage:<11}{stages[stage]:>+9.3f}{margins[stage]:>9.2f}{expected:>+10.3f}{off:>+8.3f}  {result}")

    if failed:
        print(f"stage_margins: FAIL, {', '.join(failed)} more than {LIMIT_NS} ns off")
        return 1
    print("stage_margins: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
