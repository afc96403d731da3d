#!/usr/bin/env python3
# ============================================================================
# hold_correlation.py        hold through the ECO against sign-off
# ============================================================================
"""Joins, per end, the ECO's hold record (eco/hold_steps.tsv), the
timing sessions of scripts/hold_session.tcl and sign-off's own slack list
(timing/MODE/CORNER/sta.tsv), and prints by class and corner the hold lost
inside the ECO after its repair and the difference between the flow's
final reading and sign-off's, with the sessions that split it."""

import argparse
import collections
import csv
import os
import re
import statistics
import sys

CORNERS = {"ff": "ff_n40C_1v95", "tt": "tt_025C_1v80"}
CLASSES = ["spare", "scan hop", "FIFO entry", "synchronizer", "port input", "port output", "SRAM pin",
           "removal", "functional"]

# Session chain from the flow's final reading to sign-off's: each step
# changes one thing
CHAIN = [
    ("final", "A_flow3", "flow's final reading, reopened"),
    ("A_flow3", "B_func3", "constraints: flow mode to func"),
    ("B_func3", "C_func1", "session: three corners to one"),
    ("C_func1", "D_func1p", "order: parasitics before the constraints"),
    ("D_func1p", "E_so", "parasitics: the flow's to sign-off's"),
    ("E_so", "signoff", "timer: session to sign-off's report"),
]


def end_class(end, start):
    pin = end.rsplit("/", 1)[-1]
    names = (end, start)
    if pin == "RESET_B" or pin == "SET_B":
        return "removal"
    if any(name.startswith("spare_") for name in names):
        return "spare"
    if pin == "SCD" and "/" in start:
        return "scan hop"
    if any(name.startswith("u_egress_fifo.g_entry") for name in names):
        return "FIFO entry"
    if any(re.search(r"(^|\.)u_\w*sync", name) for name in names):
        return "synchronizer"
    if "/" not in end:
        return "port output"
    if "/" not in start:
        return "port input"
    if ".u_macro/" in end:
        return "SRAM pin"
    return "functional"


def read_session(path):
    slacks = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["kind"] != "hold":
                continue
            corner = row["corner"]
            slacks[(corner, row["end"])] = (float(row["slack"]), row["start"])
    if not slacks:
        sys.exit(f"hold_correlation: no ends in {path}")
    return slacks


def read_signoff(folder, mode):
    slacks = {}
    for corner in CORNERS.values():
        path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
        if not os.path.exists(path):
            sys.exit(f"hold_correlation: no sign-off slack list at {path}")
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or fields[1] != "min":
                    continue
                slacks[(corner, fields[5])] = (float(fields[4]), fields[6] if len(fields) > 6 else "")
    if not slacks:
        sys.exit(f"hold_correlation: no hold rows in {folder}")
    return slacks


def read_steps(path):
    steps = collections.OrderedDict()
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            key = (row["corner"], row["end"])
            steps.setdefault(row["label"], {})[key] = (float(row["slack"]), row["start"])
    if not steps:
        sys.exit(f"hold_correlation: no steps in {path}")
    return steps


def summary(values):
    if not values:
        return "      -       -       -     0"
    return "%7.1f %7.1f %7.1f %5d" % (min(values), statistics.mean(values), max(values), len(values))


def compare_final(steps, signoff):
    final = steps[list(steps)[-1]]
    by_class = collections.defaultdict(list)
    for key, (slack, start) in final.items():
        if key in signoff:
            by_class[(end_class(key[1], start), key[0])].append((signoff[key][0] - slack, slack, signoff[key][0]))
    print("Final record against sign-off, ps (sign-off minus flow), ends under the record's threshold")
    print(f"  {'class':12s} corner  ends     min     max   flow worst ns  sign-off worst ns")
    for (cls, corner), values in sorted(by_class.items(), key=lambda item: (CLASSES.index(item[0][0]), item[0][1])):
        deltas = [value[0] * 1000.0 for value in values]
        print(f"  {cls:12s} {corner[:2]:6s} {len(values):5d} {min(deltas):7.1f} {max(deltas):7.1f}"
              f"   {min(value[1] for value in values):+.4f}        {min(value[2] for value in values):+.4f}")
    for corner in CORNERS.values():
        worst = min(value[0] for key, value in signoff.items() if key[0] == corner)
        print(f"  sign-off worst hold at {corner}: {worst:+.4f} ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trace", required=True, help="draw's trace folder (eco/, sess/)")
    parser.add_argument("--signoff", required=True, help="sign-off items folder of the draw")
    parser.add_argument("--watch", type=float, default=0.12, help="ends under this at any ECO step (ns)")
    parser.add_argument("--margin", type=float, default=0.09, help="the ECO's repair target (ns)")
    parser.add_argument("--detail", help="write the ends that differ by more than 5 ps here")
    parser.add_argument("--final-only", action="store_true",
                        help="a build without sessions: the ECO's final record against sign-off, by class")
    args = parser.parse_args()

    steps = read_steps(os.path.join(args.trace, "eco", "hold_steps.tsv"))
    signoff = read_signoff(args.signoff, "func")
    if args.final_only:
        compare_final(steps, signoff)
        return
    sessions = {}
    for name in os.listdir(os.path.join(args.trace, "sess")):
        if name.endswith(".tsv"):
            sessions[name[:-4]] = read_session(os.path.join(args.trace, "sess", name))

    def reading(source, key):
        corner = key[0]
        short = [s for s, c in CORNERS.items() if c == corner][0]
        if source == "signoff":
            return signoff.get(key, (None,))[0]
        if source == "final":
            return steps["final"].get(key, (None,))[0]
        for name in (source, f"{source}_{short}"):
            if name in sessions:
                return sessions[name].get(key, (None,))[0]
        return None

    watched = {}
    for label, ends in steps.items():
        for key, (slack, start) in ends.items():
            if key[0] in CORNERS.values() and slack < args.watch:
                watched[key] = start
    print(f"{args.trace}: {len(watched)} ends under {args.watch} ns at ff or tt at some ECO step")

    # Readings through the ECO, by class and corner
    labels = list(steps)
    offline = {label: f"S{index:02d}_{label}" for index, label in enumerate(labels, 1)}
    print("\nLoss inside the ECO, ps (later reading minus the repair's own), min mean max count")
    by_class = collections.defaultdict(list)
    for key, start in watched.items():
        by_class[(end_class(key[1], start), key[0])].append(key)
    detail = []
    for (cls, corner), keys in sorted(by_class.items(), key=lambda item: (CLASSES.index(item[0][0]), item[0][1])):
        print(f"  {cls} at {corner}, {len(keys)} ends")
        for label in labels[1:]:
            values = []
            for key in keys:
                base = steps["repair"].get(key, (None,))[0]
                later = steps[label].get(key, (None,))[0]
                if label in offline and offline[label] in sessions:
                    later_offline = sessions[offline[label]].get(key, (None,))[0]
                else:
                    later_offline = None
                if base is None or later is None:
                    continue
                values.append((later - base) * 1000.0)
            print(f"    {label:26s} session {summary(values)}")
            if label in offline and offline[label] in sessions:
                values = []
                for key in keys:
                    base = steps["repair"].get(key, (None,))[0]
                    later = sessions[offline[label]].get(key, (None,))[0]
                    if base is None or later is None:
                        continue
                    values.append((later - base) * 1000.0)
                print(f"    {label + ' (extracted)':26s}         {summary(values)}")
        for before, after, text in CHAIN + [("final", "signoff", "flow's final reading to sign-off's")]:
            values = []
            for key in keys:
                first = reading(before, key)
                second = reading(after, key)
                if first is None or second is None:
                    continue
                delta = (second - first) * 1000.0
                values.append(delta)
                if before == "final" and after == "signoff" and abs(delta) > 5.0:
                    detail.append((delta, key, cls))
            print(f"    {text:40s} {summary(values)}")
        worst = []
        for key in keys:
            value = reading("signoff", key)
            final = reading("final", key)
            repair = steps["repair"].get(key, (None,))[0]
            if value is not None:
                worst.append((value, key[1], final, repair))
        if worst:
            value, end, final, repair = min(worst)
            print(f"    worst at sign-off {value:+.4f} ns, final {final if final is None else '%+.4f' % final},"
                  f" repair {repair if repair is None else '%+.4f' % repair}: {end}")
    # One line a class and corner: the worst in-ECO loss on extracted
    # readings, the flow-to-sign-off difference and its parts
    print("\nSummary, ps: ends, in-ECO worst, final to sign-off min/mean/max,"
          " of which parasitics min/max, order mean, constraints mean, session max, timer max; worst sign-off ns")
    for (cls, corner), keys in sorted(by_class.items(), key=lambda item: (CLASSES.index(item[0][0]), item[0][1])):
        loss = []
        for label in labels[2:]:
            source = offline.get(label) if offline.get(label) in sessions else None
            for key in keys:
                base = steps["repair"].get(key, (None,))[0]
                if source:
                    later = sessions[source].get(key, (None,))[0]
                elif label.endswith("extracted") or label == "final":
                    later = steps[label].get(key, (None,))[0]
                else:
                    continue
                if base is not None and later is not None:
                    loss.append((later - base) * 1000.0)
        parts = {}
        for before, after, _ in CHAIN + [("final", "signoff", "")]:
            values = []
            for key in keys:
                first, second = reading(before, key), reading(after, key)
                if first is not None and second is not None:
                    values.append((second - first) * 1000.0)
            parts[(before, after)] = values
        total = parts[("final", "signoff")]
        para = parts[("D_func1p", "E_so")]
        order = parts[("C_func1", "D_func1p")]
        cons = parts[("A_flow3", "B_func3")]
        sess = parts[("B_func3", "C_func1")]
        timer = parts[("E_so", "signoff")]
        worst = [reading("signoff", key) for key in keys if reading("signoff", key) is not None]
        def fmt(values, how):
            return "%6.1f" % how(values) if values else "     -"
        print(f"  {cls:12s} {corner[:2]} {len(keys):5d} {fmt(loss, min)}"
              f" {fmt(total, min)} {fmt(total, statistics.mean)} {fmt(total, max)}"
              f" {fmt(para, min)} {fmt(para, max)} {fmt(order, statistics.mean)} {fmt(cons, statistics.mean)}"
              f" {fmt([abs(v) for v in sess], max)} {fmt([abs(v) for v in timer], max)}"
              f" {min(worst) if worst else float('nan'):+.4f}")
    if args.detail:
        with open(args.detail, "w") as handle:
            for delta, key, cls in sorted(detail):
                handle.write(f"{key[0]} {key[1]}\n")


if __name__ == "__main__":
    main()
