#!/usr/bin/env python3
# ============================================================================
# ir_points.py    Cells above an IR-drop bound, with rail and tap
# ============================================================================
"""List every cell whose supply node drops more than --percent of the supply,
from the voltage file that signoff's IR check writes (ir/NET.voltage.csv),
with the cell's master, its rail segment and the distance along the rail to
the nearest grid stack of the net, read from the routed DEF. Fails on a
voltage file without the expected columns, or a node on no rail."""

import argparse
import bisect
import csv
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_feed_plan import Shapes, parse_lef_sizes, parse_lef_vias, read_def  # noqa: E402

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def masters(def_file):
    found = {}
    inside = False
    for line in open(def_file):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            words = line.split()
            found[words[1].replace("\\", "")] = words[2]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage", help="ir/NET.voltage.csv of a signoff run")
    parser.add_argument("def_file", help="routed DEF of the same layout")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--percent", type=float, default=1.8)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    sizes, _ = parse_lef_sizes(arguments.lef)
    _, supply, _ = read_def(arguments.def_file, parse_lef_vias(arguments.lef), sizes, Shapes(),
                            ("VIAS", "SPECIALNETS"))
    rails = defaultdict(list)
    for x0, y0, x1, y1 in supply[arguments.net]["M2"]:
        if y1 - y0 <= 20:
            rails[round((y0 + y1) / 2)].append((round(x0), round(x1)))
    stacks = defaultdict(list)
    for x, y in supply[arguments.net]["stack"]:
        stacks[y].append(x)
    for y in stacks:
        stacks[y].sort()
    cells = masters(arguments.def_file)

    rows = []
    with open(arguments.voltage) as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            sys.exit(f"ir_points: unexpected columns {reader.fieldnames}")
        for record in reader:
            volts = float(record["Voltage"])
            drop = arguments.supply - volts if arguments.net == "VDD" else volts
            if drop <= arguments.supply * arguments.percent / 100:
                continue
            x = round(float(record["X location"]) * 1000)
            y = round(float(record["Y location"]) * 1000)
            segment = next(((x0, x1) for x0, x1 in rails.get(y, []) if x0 - 20 <= x <= x1 + 20), None)
            if segment is None:
                sys.exit(f"ir_points: {record['Instance']} at {x / 1000:.3f} {y / 1000:.3f} lies on no {arguments.net} rail")
            own = [sx for sx in stacks.get(y, []) if segment[0] <= sx <= segment[1]]
            index = bisect.bisect_left(own, x)
            near = [own[i] for i in (index - 1, index) if 0 <= i < len(own)]
            distance = min((abs(sx - x) for sx in near), default=math.inf)
            name = record["Instance"]
            rows.append((drop, name, cells.get(name.replace("\\", ""), "?"), x, y, segment, distance))

    rows.sort(reverse=True)
    limit = arguments.supply * arguments.percent / 100 * 1000
    print(f"ir_points: {len(rows)} cells of {arguments.net} above {arguments.percent}% ({limit:.1f} mV)")
    print(f"{'drop mV':>8}  {'cell':<40} {'master':<24} {'x um':>8} {'y um':>8}  {'rail segment um':<18} {'tap um':>7}")
    for drop, name, master, x, y, segment, distance in rows:
        print(f"{drop * 1000:8.2f}  {name[:40]:<40} {master[:24]:<24} {x / 1000:8.3f} {y / 1000:8.3f}  "
              f"{segment[0] / 1000:7.3f}-{segment[1] / 1000:<8.3f}  {distance / 1000:7.2f}")


if __name__ == "__main__":
    main()
