#!/usr/bin/env python3
# ============================================================================
# ir_feed_prune.py    Drop supply stacks that the router's checker flags
# ============================================================================
"""Read the plan and a report of the router's own checker (drt::check_drc)
on the database with the stacks, and drop every stack that has a marker
within 0.2 um of it (of its M8 strap extension, a marker on M8). Markers away from every stack are left to the
sign-off routing check, which repeats the checker on the whole block.

With --strict the plan is not rewritten, and the script fails when any
stack still has a marker beside it.
"""

import argparse
import json
import re
import sys

NEAR = 200


def stack_box(feed):
    low = min(feed["y"], feed["y4"], feed["top"], feed["y6"]) - NEAR
    high = max(feed["y"], feed["y4"], feed["top"], feed["y6"]) + NEAR
    west = feed["x"] - NEAR
    east = feed["x"] + NEAR
    if feed["kind"] == "m9":
        west = min(west, feed["extend"][0] - NEAR, feed["strap_x"] - NEAR)
        east = max(east, feed["extend"][1] + NEAR, feed["strap_x"] + NEAR)
    boxes = [(None, west, low, east, high)]
    if feed["kind"] == "m8" and feed.get("lengthen"):
        x0, y0, x1, y1 = feed["lengthen"]
        boxes.append(("M8", x0 - NEAR, y0 - NEAR, x1 + NEAR, y1 + NEAR))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("plan")
    parser.add_argument("report")
    parser.add_argument("--out")
    parser.add_argument("--strict", action="store_true")
    arguments = parser.parse_args()

    feeds = json.load(open(arguments.plan))
    text = open(arguments.report).read()
    markers = []
    for entry in text.split("violation type: ")[1:]:
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", entry)
        if not match:
            sys.exit(f"ir_feed_prune: cannot read marker '{entry.splitlines()[0]}'")
        x0, y0, x1, y1 = (round(float(value) * 1000) for value in match.groups()[:4])
        markers.append((entry.splitlines()[0].strip(), match.group(5), x0, y0, x1, y1))

    dropped = 0
    for feed in feeds:
        if not feed["kind"]:
            continue
        hits = [marker for layer, west, low, east, high in stack_box(feed) for marker in markers
                if layer in (None, marker[1])
                and marker[2] <= east and marker[4] >= west and marker[3] <= high and marker[5] >= low]
        if hits:
            dropped += 1
            print(f"ir_feed_prune: {feed['net']} {feed['kind']} stack at x {feed['x'] / 1000:.3f} "
                  f"y {feed['y'] / 1000:.3f}: {hits[0][0]} on {hits[0][1]}")
            feed["kind"] = None
            feed["dropped"] = "checker marker"
    kept = sum(1 for feed in feeds if feed["kind"])
    print(f"ir_feed_prune: {len(markers)} markers, {dropped} stacks with a marker beside them, {kept} stacks kept")
    if arguments.strict:
        sys.exit(1 if dropped else 0)
    with open(arguments.out, "w") as output:
        json.dump(feeds, output, indent=1)


if __name__ == "__main__":
    main()
