#!/usr/bin/env python3
# ============================================================================
# drc_markers.py    Markers of the detailed router by type, layer and place
# ============================================================================

"""Summarize a marker report of the detailed router (-output_drc).

Counts the markers by type and layer, the markers that touch a supply net
(VDD or VSS among their sources), and the densest bins of the die. A line
that the parser does not know stops it with an error, so a changed report
format is never read as a clean one.

    python3 scripts/drc_markers.py REPORT [--bin 20] [--top 10]
"""

import argparse
import collections
import re
import sys

TYPE = re.compile(r"^\s*violation type:\s*(.+?)\s*$")
SOURCES = re.compile(r"^\s*srcs:\s*(.*)$")
BOX = re.compile(r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)\s*$")
COMMENT = re.compile(r"^\s*(congestion information:.*|comment:.*|)$")
SUPPLIES = {"VDD", "VSS"}


def read(path):
    markers = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if match := TYPE.match(line):
                current = {"type": match.group(1), "sources": [], "box": None, "layer": None}
                markers.append(current)
            elif match := SOURCES.match(line):
                if current is None:
                    sys.exit(f"drc_markers: {path}:{number}: sources before any marker")
                current["sources"] = match.group(1).split()
            elif match := BOX.match(line):
                if current is None:
                    sys.exit(f"drc_markers: {path}:{number}: box before any marker")
                current["box"] = tuple(float(value) for value in match.groups()[:4])
                current["layer"] = match.group(5)
            elif not COMMENT.match(line):
                sys.exit(f"drc_markers: {path}:{number}: unknown line: {line.rstrip()}")
    for index, marker in enumerate(markers):
        if marker["box"] is None:
            sys.exit(f"drc_markers: {path}: marker {index} ({marker['type']}) has no box")
    return markers


def supply(marker):
    return any(source.split(":")[-1] in SUPPLIES for source in marker["sources"])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=20.0, help="bin size in um")
    parser.add_argument("--top", type=int, default=10, help="densest bins to list")
    arguments = parser.parse_args()

    markers = read(arguments.report)
    print(f"{len(markers)} markers in {arguments.report}")

    table = collections.Counter((marker["type"], marker["layer"]) for marker in markers)
    layers = sorted({layer for _, layer in table}, key=lambda name: (len(name), name))
    types = sorted({kind for kind, _ in table})
    print("type".ljust(22) + "".join(layer.rjust(8) for layer in layers))
    for kind in types:
        print(kind.ljust(22) + "".join(str(table[(kind, layer)]).rjust(8) for layer in layers))

    with_supply = collections.Counter(marker["layer"] for marker in markers if supply(marker))
    print("touching VDD or VSS".ljust(22) + "".join(str(with_supply[layer]).rjust(8) for layer in layers))

    bins = collections.Counter()
    for marker in markers:
        x0, y0, x1, y1 = marker["box"]
        bins[(int((x0 + x1) / 2 // arguments.bin), int((y0 + y1) / 2 // arguments.bin))] += 1
    print(f"densest {arguments.bin:g} um bins (lower left corner in um: markers)")
    for (bx, by), count in bins.most_common(arguments.top):
        print(f"  ({bx * arguments.bin:g}, {by * arguments.bin:g}): {count}")


if __name__ == "__main__":
    main()
