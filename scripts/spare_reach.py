#!/usr/bin/env python3
# ============================================================================
# spare_reach.py             spare counts and reach from a DEF
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

import numpy as np


def read_settings(path):
    text = open(path).read()

    def value(name):
        match = re.search(rf"^set {name}\s+(\S+)", text, re.M)
        if not match:
            sys.exit(f"spare_reach: no {name} in {path}")
        return match.group(1)

    def mix(name):
        match = re.search(rf"^set {name} \{{(.*?)\}}", text, re.M | re.S)
        if not match:
            sys.exit(f"spare_reach: no {name} in {path}")
        words = match.group(1).split()
        if len(words) % 2:
            sys.exit(f"spare_reach: {name} in {path} is not master/count pairs")
        return {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}

    groups = {"cluster": (float(value("spare_reach")), mix("spare_mix")),
              "tap": (float(value("spare_tap_reach")), mix("spare_tap_mix"))}
    return value("spare_prefix"), groups


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = None
    rows = []
    components = []
    in_components = False
    pending = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "ROW":
            # ROW name site x y orient DO nx BY ny STEP sx sy
            x, y = float(words[3]), float(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x = float(words[11])
            if count_y != 1:
                sys.exit(f"spare_reach: row {words[1]} is not one site high")
            rows.append((x, y, count_x, step_x))
        elif words[0] == "COMPONENTS":
            in_components = True
        elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            in_components = False
        elif in_components:
            pending += " " + line.strip()
            if pending.rstrip().endswith(";"):
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 pending)
                if match:
                    components.append((match.group(1), match.group(2), float(match.group(3)),
                                       float(match.group(4))))
                pending = ""
    if units is None or not rows:
        sys.exit(f"spare_reach: {path} has no UNITS or no ROW")
    return units, rows, components


def main():
    parser = argparse.ArgumentParser(description="Spare cell counts and reach")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--site-step", type=int, default=2, help="every Nth site is sampled")
    parser.add_argument("--without-cluster", help="leave out one cluster's cells, to see the check fail")
    args = parser.parse_args()

    prefix, groups = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    units, rows, components = read_def(args.def_path)

    spares = defaultdict(list)
    members = {"cluster": set(), "tap": set()}
    for name, master, x, y in components:
        if not name.startswith(prefix):
            continue
        if args.without_cluster is not None and name.startswith(f"{prefix}{args.without_cluster}_"):
            continue
        if master not in sizes:
            sys.exit(f"spare_reach: no LEF size for {master}")
        match = re.match(re.escape(prefix) + r"(t?)(\d+)_", name)
        if not match:
            sys.exit(f"spare_reach: spare {name} has no cluster or tap number")
        group = "tap" if match.group(1) else "cluster"
        members[group].add(match.group(2))
        width, height = sizes[master]
        spares[(group, master)].append((x / units + width / 2, y / units + height / 2))
    if args.without_cluster is not None:
        print(f"spare_reach: cluster {args.without_cluster} left out")
        members["cluster"].add(args.without_cluster)

    # Taps serve the design's registers, so their reach is measured from
    # every register; a cluster's from every site
    registers = []
    for name, master, x, y in components:
        if name.startswith(prefix) or not re.search(r"__s?df", master):
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        registers.append((x / units + width / 2, y / units + height / 2))
    if not registers:
        sys.exit("spare_reach: no registers in the DEF")
    registers = np.array(registers)

    samples = []
    for x, y, count, step in rows:
        xs = x / units + (np.arange(0, count, args.site_step) + 0.5) * step / units
        samples.append(np.column_stack([xs, np.full(xs.shape, y / units)]))
    sites = np.concatenate(samples)
    sites[:, 1] += 1.36

    failures = 0
    print(f"spare_reach: {len(members['cluster'])} clusters, {len(members['tap'])} taps, {len(sites)} sites "
          f"sampled, {len(registers)} registers")
    print(f"  {'group':8s} {'master':30s} {'count':>6s} {'planned':>8s} {'reach (um)':>11s} {'D (um)':>7s}  result")
    for group, (reach_limit, mix) in groups.items():
        for master in sorted(mix):
            planned = mix[master] * len(members[group])
            places = np.array(spares.get((group, master), []))
            if len(places) == 0:
                print(f"  {group:8s} {master:30s} {0:6d} {planned:8d} {'-':>11s} {reach_limit:7.0f}  FAIL")
                failures += 1
                continue
            reach = 0.0
            points = sites if group == "cluster" else registers
            for start in range(0, len(points), 50000):
                chunk = points[start:start + 50000]
                distance = (np.abs(chunk[:, None, 0] - places[None, :, 0])
                            + np.abs(chunk[:, None, 1] - places[None, :, 1])).min(axis=1)
                reach = max(reach, float(distance.max()))
            passed = len(places) == planned and reach <= reach_limit
            failures += 0 if passed else 1
            print(f"  {group:8s} {master:30s} {len(places):6d} {planned:8d} {reach:11.1f} {reach_limit:7.0f}  "
                  f"{'pass' if passed else 'FAIL'}")
    unknown = sorted(f"{group} {master}" for group, master in spares if master not in groups[group][1])
    if unknown:
        print(f"  spares of masters outside the mix: {unknown}")
        failures += 1

    total = sum(len(v) for v in spares.values())
    print(f"spare_reach: {total} spare cells; {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
