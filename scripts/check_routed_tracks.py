#!/usr/bin/env python3
# ============================================================================
# check_routed_tracks.py    Routed signal wires against layers and M7 tracks
# ============================================================================
"""Read the routed DEF and fail on any signal wire above M7, or any M7 wire
or via landing within wire spacing of a reserved track (0.144 um plus
multiples of 0.192 um from the die origin). With --nets FILE, the names of
the nets that have such shapes are written to FILE, one a line."""

import math
import re
import sys

FIRST = 0.144
PITCH = 0.192
HALF_WIDTH = 0.016
REACH = HALF_WIDTH + 0.032


def on_reserved(x_min, x_max):
    index = math.floor((x_min - REACH - FIRST) / PITCH + 1e-9) + 1
    return FIRST + index * PITCH < x_max + REACH - 1e-9


def via_layers(name):
    match = re.match(r"(?:VIA|via)(\d)_?(\d)", name) or re.match(r".*M(\d)_M(\d)", name)
    if not match:
        return None
    return f"M{match.group(1)}", f"M{match.group(2)}"


def main():
    units = 1000.0
    origin = 0.0
    in_nets = False
    layer = None
    point = None
    m7_shapes = 0
    blocked = []
    blocked_nets = set()
    high = []
    net = ""
    arguments = sys.argv[1:]
    net_file = None
    if "--nets" in arguments:
        position = arguments.index("--nets")
        net_file = arguments[position + 1]
        del arguments[position:position + 2]
    for line in open(arguments[0]):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            origin = float(re.findall(r"-?\d+", line)[0]) / units
        elif line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        if not in_nets:
            continue
        if line.lstrip().startswith("- "):
            net = line.split()[1]
            layer = None
            point = None
        tokens = re.findall(r"\(|\)|[^\s()]+", line)
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(tokens):
                layer = tokens[index + 1]
                point = None
                if layer in ("M8", "M9", "Pad"):
                    high.append(net)
                index += 2
                continue
            if token == "RECT" and index + 1 < len(tokens) and tokens[index + 1] == "(":
                index = tokens.index(")", index + 1) + 1
                continue
            if token == "(" and layer is None:
                index = tokens.index(")", index) + 1
                continue
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if point is None:
                    x, y = float(values[0]) / units, float(values[1]) / units
                else:
                    x = point[0] if values[0] == "*" else float(values[0]) / units
                    y = point[1] if values[1] == "*" else float(values[1]) / units
                if point is not None and layer == "M7":
                    m7_shapes += 1
                    low, top = min(point[0], x), max(point[0], x)
                    if on_reserved(low - origin - HALF_WIDTH, top - origin + HALF_WIDTH):
                        blocked.append(f"{net} wire x {low:.3f}-{top:.3f}")
                        blocked_nets.add(net)
                point = (x, y)
                index = close + 1
                continue
            if point is not None and re.match(r"(VIA67|VIA78|.*M6_M7|.*M7_M8|via6_7|via7_8)", token):
                m7_shapes += 1
                if on_reserved(point[0] - origin - HALF_WIDTH, point[0] - origin + HALF_WIDTH):
                    blocked.append(f"{net} via {token} at x {point[0]:.3f}")
                    blocked_nets.add(net)
            # The route goes on in the via's other layer
            layers = via_layers(token)
            if point is not None and layers and layer in layers:
                layer = layers[1] if layer == layers[0] else layers[0]
            index += 1
    if net_file:
        with open(net_file, "w") as output:
            output.writelines(f"{name}\n" for name in sorted(blocked_nets))
    for entry in blocked[:10]:
        print(f"on a reserved track: {entry}")
    for name in sorted(set(high))[:10]:
        print(f"signal wire above M7: {name}")
    if blocked or high:
        print(f"check_routed_tracks: {len(blocked)} M7 shapes on reserved tracks, "
              f"{len(set(high))} nets above M7")
        sys.exit(1)
    print(f"check_routed_tracks: {m7_shapes} M7 wires and vias, reserved tracks clear, no signal above M7")


if __name__ == "__main__":
    main()
