#!/usr/bin/env python3
# ============================================================================
# m8_markers.py    Markers of eco/m8_rules.drc by rule
# ============================================================================
"""Count the markers of a KLayout report database by rule and fail on any.

A file that is not a report database, or an item without a rule, stops the
script with an error, so an unread report never counts as a clean one.

    python3 eco/m8_markers.py REPORT.lyrdb
"""

import collections
import re
import sys
import xml.etree.ElementTree as ElementTree


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: m8_markers.py REPORT.lyrdb")
    path = sys.argv[1]
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"m8_markers: cannot read {path}: {error}")
    if root.tag != "report-database" or root.find("items") is None:
        sys.exit(f"m8_markers: {path} is not a KLayout report database")
    counts = collections.Counter()
    places = collections.defaultdict(list)
    for item in root.find("items"):
        category = item.findtext("category")
        if not category:
            sys.exit(f"m8_markers: {path}: an item without a rule")
        rule = category.strip("'")
        counts[rule] += 1
        value = item.findtext("values/value") or ""
        numbers = re.findall(r"-?\d+\.?\d*", value)
        if len(numbers) >= 2:
            places[rule].append(f"({numbers[0]}, {numbers[1]})")
    if not counts:
        print(f"m8_markers: PASS, no M8 marker in {path}")
        return
    for rule, count in sorted(counts.items()):
        print(f"m8_markers: {rule}: {count} at {', '.join(places[rule][:3])}" + (" and more" if count > 3 else ""))
    print(f"m8_markers: FAIL, {sum(counts.values())} M8 markers in {path}")
    sys.exit(1)


if __name__ == "__main__":
    main()
