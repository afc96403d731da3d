#!/usr/bin/env python3
# ============================================================================
# draw_table.py              figures of several placement draws side by side
# ============================================================================

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stage_margins  # noqa: E402

SLOW = "ss_100C_1v60"
FAST = "ff_n40C_1v95"
TYPICAL = "tt_025C_1v80"
RESIDUAL_RANGE_NS = 0.5


class Missing(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Missing(f"no {path}")
    with open(path) as handle:
        return handle.read()


def number(pattern, text, path):
    match = re.search(pattern, text, re.M)
    if not match:
        raise Missing(f"no '{pattern}' in {path}")
    return float(match.group(1))


# Rows of the hold buffer table in hold_classes.txt (total column)
HOLD_CLASSES = (("scan", "scan hop"), ("fifo", "FIFO entry"), ("sync", "synchronizer"),
                ("port", "port path"), ("sram", "SRAM pin"), ("functional", "functional"),
                ("all", "all"))


# ----------------------------------------------------------------------------
# Flow reports
# ----------------------------------------------------------------------------

def flow_figures(build):
    figures = {}
    path = os.path.join(build, "route", "grt_gate.rpt")
    text = read(path)
    figures["gr_gcells"] = number(r"^overflowed_gcells\s+(\d+)", text, path)
    figures["gr_setup"] = number(r"^worst_setup_slack\s+(-?[0-9.]+)", text, path)

    path = os.path.join(build, "cts", "cts_clocks.rpt")
    text = read(path)
    figures["tree_mean"] = number(rf"^clock clk_pix\s+{SLOW}\s+registers \d+ .*latency_mean (-?[0-9.]+)", text, path)
    figures["tree_spread"] = number(rf"^clock clk_pix\s+{SLOW}\s+registers \d+ .*spread (-?[0-9.]+)", text, path)
    offsets = [abs(float(value)) for value in
               re.findall(rf"^macro clk_pix\s+{SLOW}\s+\S+ latency \S+ from_mean (\S+)", text, re.M)]
    if not offsets:
        raise Missing(f"no SRAM clock pins in {path}")
    figures["macro_offset"] = max(offsets)

    path = os.path.join(build, "cts", "cts_tree.rpt")
    figures["tree_buffers"] = number(r"Total number of Buffers Inserted:\s+(\d+)", read(path), path)

    path = os.path.join(build, "routed", "routed_timing.rpt")
    text = read(path)
    figures["routed_pix"] = number(rf"^timing clk_pix\s+{SLOW}\s+setup_wns (-?[0-9.]+)", text, path)
    figures["routed_fab"] = number(rf"^timing clk_fab\s+{SLOW}\s+setup_wns (-?[0-9.]+)", text, path)

    path = os.path.join(build, "hold", "hold_classes.txt")
    text = read(path)
    for key, label in HOLD_CLASSES:
        figures[f"hold_buffers_{key}"] = number(rf"^{label}\s+\d+\s+\d+\s+\d+\s+(\d+)\s*$", text, path)

    synthesis = os.path.join(os.path.dirname(build.rstrip("/")), "ofu", "synth", "paths.txt")
    readings = {
        "synthesis": stage_margins.figure(synthesis, stage_margins.synthesis_wns),
        "placement": stage_margins.figure(os.path.join(build, "place", "place.log"), stage_margins.placement_wns),
        "cts": stage_margins.figure(os.path.join(build, "cts", "cts_timing_func.rpt"), None),
    }
    for stage, value in readings.items():
        figures[f"residual_{stage}"] = value - figures["routed_pix"]
    return figures


# ----------------------------------------------------------------------------
# Sign-off items
# ----------------------------------------------------------------------------

def item_value(checks, group, name, path):
    for item in checks.get(group, {}).get("items", []):
        if item["name"] == name:
            match = re.match(r"(-?[0-9.]+(?:e-?\d+)?)", item["text"])
            if match:
                return float(match.group(1))
    raise Missing(f"no item {group} {name} in {path}")


def signoff_figures(folder):
    path = os.path.join(folder, "report.json")
    report = json.loads(read(path))
    checks = report["checks"]
    figures = {
        "setup_func": item_value(checks, "slack", f"setup/func/{SLOW}", path),
        "setup_shift": item_value(checks, "slack", f"setup/shift/{SLOW}", path),
        "reset_shift": item_value(checks, "slack", f"recovery/shift/{SLOW}", path),
        "recovery_func": item_value(checks, "slack", f"recovery/func/{SLOW}", path),
        "removal_ff": item_value(checks, "slack", f"removal/func/{FAST}", path),
        "removal_tt": item_value(checks, "slack", f"removal/func/{TYPICAL}", path),
        "hold_ff": item_value(checks, "slack", f"hold/func/{FAST}", path),
        "hold_tt": item_value(checks, "slack", f"hold/func/{TYPICAL}", path),
        "slew_tt": item_value(checks, "clocks", f"slew/func/{TYPICAL}", path),
    }
    power = checks.get("power", {}).get("figures", {})
    for key, name in (("power_mw", "power_total"), ("clock_power_mw", "power_clock")):
        if key not in power:
            raise Missing(f"no power figure {key} in {path}")
        figures[name] = power[key]["value"]
    figures["power_other"] = figures["power_total"] - figures["power_clock"]
    return figures


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

ROWS = (
    ("gr_gcells", "global route, gcells over capacity", "{:.0f}"),
    ("gr_setup", "global route, setup (ns)", "{:+.3f}"),
    ("tree_mean", "clk_pix insertion, tree stage, ss (ns)", "{:.3f}"),
    ("tree_spread", "register spread, tree stage, ss (ns)", "{:.3f}"),
    ("macro_offset", "largest SRAM pin offset, ss (ns)", "{:.3f}"),
    ("tree_buffers", "tree buffers", "{:.0f}"),
    ("routed_pix", "routed clk_pix, flow (ns)", "{:+.3f}"),
    ("routed_fab", "routed clk_fab, flow (ns)", "{:+.3f}"),
    ("residual_synthesis", "synthesis minus routed (ns)", "{:+.3f}"),
    ("residual_placement", "placement minus routed (ns)", "{:+.3f}"),
    ("residual_cts", "tree stage minus routed (ns)", "{:+.3f}"),
    ("setup_func", "sign-off setup, func, ss (ns)", "{:+.3f}"),
    ("setup_shift", "sign-off setup, shift, ss (ns)", "{:+.3f}"),
    ("reset_shift", "reset bound path, shift, ss (ns)", "{:+.3f}"),
    ("recovery_func", "recovery, func, ss (ns)", "{:+.3f}"),
    ("removal_ff", "removal, func, ff (ns)", "{:+.3f}"),
    ("removal_tt", "removal, func, tt (ns)", "{:+.3f}"),
    ("hold_ff", "hold, func, ff (ns)", "{:+.3f}"),
    ("hold_tt", "hold, func, tt (ns)", "{:+.3f}"),
    ("slew_tt", "register clock slew, tt (ps)", "{:.1f}"),
    ("power_clock", "clock power, tt (mW)", "{:.2f}"),
    ("power_total", "total power, tt (mW)", "{:.1f}"),
    ("power_other", "total less clock power, tt (mW)", "{:.2f}"),
) + tuple((f"hold_buffers_{key}", f"hold buffers, {label}", "{:.0f}") for key, label in HOLD_CLASSES)


def main():
    parser = argparse.ArgumentParser(description="figures of placement draws side by side")
    parser.add_argument("--outline", default="wide")
    parser.add_argument("--margins", help="stage margins to judge on every draw")
    parser.add_argument("--signoff", default="signoff-items", help="sign-off folder inside each build")
    parser.add_argument("builds", nargs="+", help="[LABEL=]BUILD[:SIGNOFF_FOLDER]")
    args = parser.parse_args()

    columns = []
    faults = []
    for entry in args.builds:
        label, _, rest = entry.rpartition("=")
        build, _, folder = rest.partition(":")
        label = label or os.path.basename(build.rstrip("/"))
        folder = folder or os.path.join(build, args.signoff)
        figures = {}
        try:
            figures.update(flow_figures(build))
        except (Missing, stage_margins.Unusable) as fault:
            faults.append(f"{build}: {fault}")
        if os.path.isdir(folder):
            try:
                figures.update(signoff_figures(folder))
            except Missing as fault:
                faults.append(f"{build}: {fault}")
        else:
            faults.append(f"{build}: no sign-off items in {folder}")
        columns.append((label, figures))

    width = max(len(label) for _, label, _ in ROWS) + 2
    print(f"Draws of the {args.outline} outline")
    print(" " * width + "".join(f"{name:>14}" for name, _ in columns))
    for key, label, style in ROWS:
        cells = [style.format(figures[key]) if key in figures else "-" for _, figures in columns]
        print(f"{label:<{width}}" + "".join(f"{cell:>14}" for cell in cells))

    status = 0
    if args.margins:
        margins = stage_margins.read_margins(args.margins)
        print()
        print(f"{'stage':<11}{'margin':>8}{'least':>9}{'most':>9}{'range':>8}  result")
        for stage in stage_margins.STAGES:
            values = [figures.get(f"residual_{stage}") for _, figures in columns]
            if None in values:
                print(f"{stage:<11}{margins[stage]:>8.2f}  residual missing on a draw  miss")
                status = 1
                continue
            least, most = min(values), max(values)
            fits = all(abs(value - margins[stage]) <= stage_margins.LIMIT_NS for value in values)
            narrow = most - least <= RESIDUAL_RANGE_NS
            result = "ok" if fits and narrow else "miss"
            status |= result == "miss"
            print(f"{stage:<11}{margins[stage]:>8.2f}{least:>+9.3f}{most:>+9.3f}{most - least:>8.3f}  {result}")

    for fault in faults:
        print(f"draw_table: {fault}")
    if faults:
        status = 1
    print("draw_table: " + ("PASS" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
