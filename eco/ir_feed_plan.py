#!/usr/bin/env python3
# ============================================================================
# ir_feed_plan.py    Supply feeds for open rail ends, planned from DEF
# ============================================================================
"""Plan the via stacks of the IR-drop ECO from the routed DEF.

A rail end that lies more than --reach um from the nearest grid stack of its
net gets a new stack near it. Where an M9 strap of the net passes within the
halo beyond the end, the rail is extended under it and a full stack is
dropped (kind m9). Otherwise the stack rises to M8 and an M8 bar carries it to the
nearest M8 strap of the net, which is lengthened to reach it where needed
(kind m8). Below M8 every new shape stays within 0.2 um, as the grid's own
stack landings do. A stack is accepted only where every new
shape keeps its layer's clearance from the routed wires and from the other
net's supply shapes, so that no cell and no signal wire moves. On M8 it
keeps the deck's spacing, which grows with its edges' lengths, from the
net's own shapes too, unless it overlaps one with no short step in their
outline.

Writes the plan as JSON for eco/ir_feeds.tcl and prints a summary. Exits 1
on a line of the DEF that it cannot read.
"""

import argparse
import json
import math
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 80}

# Clearance kept around every new shape, in DEF units (nm), across the
# layer's direction and along it: the minimum spacing across, and the
# end-of-line and end-to-end rules of the technology LEF along
VERTICAL = {"M1", "M3", "M5", "M7", "M9"}
SPACING = {"M2": (18, 40), "M3": (18, 40), "M4": (24, 45), "M5": (24, 45), "M6": (32, 45),
           "M7": (32, 45), "M8": (40, 40)}
CLEARANCE = {layer: (across, end) if layer in VERTICAL else (end, across)
             for layer, (across, end) in SPACING.items()}

# New M8 shapes are short, and the M8 spacing of the sign-off deck depends
# on the lengths of the edges at the gap (m8_spacing). A new M8 shape keeps
# it from every M8 shape, of its own net too, since a gap of a few
# nanometres between two shapes of one net is a notch. A shape of the net
# that overlaps a new one must leave no step or stub shorter than M8_STEP
# along the outline of the two (merges_cleanly), so that the outline has no
# edge short enough to raise the spacing that its neighbours need. A bar may
# stand out of its own strap by the minimum edge length (M8.L.1), since the
# lengths of its edges there are kept with it and its neighbours keep the
# spacing that they ask (bar_edges).
M8_STEP = 80
M8_BAR_STEP = 40
M8_REACH = 80


def m8_spacing(facing, lengths):
    """Spacing that the deck's M8.S.1 to S.5 ask of a gap between two edges
    that face each other along 'facing' nm, beside rectangles with the edge
    lengths 'lengths': 40 nm, 46 nm where they face along less than 80 nm
    (the deck measures the facing parts of the edges, S.3), and 60 or 80 nm
    where an edge at the gap is 60 to 80 or 80 to 120 nm long (S.4, S.5).
    Every edge of both rectangles is counted for the last two. M8.S.6 (120
    nm where an edge is 120 to 500 nm long) is broken by the kit's own
    blocks, as the grid's stacks break it, and is not kept."""
    need = 40
    if facing < 80:
        need = 46
    if any(60 <= length < 80 for length in lengths):
        need = 60
    if any(80 <= length < 120 for length in lengths):
        need = 80
    return need


def m8_clear(new, old, merged, edges=()):
    """True where two disjoint M8 rectangles keep the deck's spacing. The
    deck measures between edges that face each other (projection), and the
    old rectangle is taken with the shapes of its net that overlap it
    ('merged', their bounding box), since the deck sees them merged. The
    part of it that stands out of them keeps its own edges, so both sizes
    count for the spacing that edge lengths raise, with the edges that a bar
    has where it stands out of its strap ('edges')."""
    lengths = (new[2] - new[0], new[3] - new[1], old[2] - old[0], old[3] - old[1],
               merged[2] - merged[0], merged[3] - merged[1]) + tuple(edges)
    if new[0] < old[2] and old[0] < new[2]:
        need = m8_spacing(min(new[2], merged[2]) - max(new[0], merged[0]), lengths)
        if max(old[1] - new[3], new[1] - old[3]) < need:
            return False
    if new[1] < old[3] and old[1] < new[3]:
        need = m8_spacing(min(new[3], merged[3]) - max(new[1], merged[1]), lengths)
        if max(old[0] - new[2], new[0] - old[2]) < need:
            return False
    return True

CUT_LAYERS = {"V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"}
ROUTING = ["M2", "M3", "M4", "M5", "M6", "M7", "M8"]

# Block M7 tracks (the others belong to the top) and M6 tracks, from the die
# origin
M7_TRACKS = (16, 80)
M7_PITCH = 192
M6_FIRST = 16
M6_PITCH = 64
M4_FIRST = 12
M4_PITCH = 48

# Stack parts, as eco/ir_feeds.tcl draws them
M4_PAD_HALF = 42
M5_REACH = 42
M6_BAR_HALF = 36
M7_REACH = 35
M8_PAD_HALF = 94
TILE = 2000


def parse_lef_vias(paths):
    vias = {}
    for path in paths:
        name = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                name = words[1]
                vias[name] = []
            elif words[0] == "END" and name and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT" and layer not in CUT_LAYERS:
                x0, y0, x1, y1 = (round(float(value) * 1000) for value in words[1:5])
                vias[name].append((layer, x0, y0, x1, y1))
    return vias


def parse_lef_sizes(paths):
    """Size of every macro and cell, and the cells that have M2 shapes."""
    sizes = {}
    with_m2 = set()
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif macro and words[:2] == ["LAYER", "M2"]:
                with_m2.add(macro)
    return sizes, with_m2


def def_via(line):
    """Shapes of a via of the DEF's VIAS section, generated by a rule."""
    name = line.split()[1]
    fields = dict(re.findall(r"\+ (\w+) ([^+;]+)", line))
    if "LAYERS" not in fields:
        return name, []
    bottom, _, top = fields["LAYERS"].split()
    cut_x, cut_y = (int(value) for value in fields["CUTSIZE"].split())
    space_x, space_y = (int(value) for value in fields["CUTSPACING"].split())
    bx, by, tx, ty = (int(value) for value in fields["ENCLOSURE"].split())
    rows, columns = (int(value) for value in fields.get("ROWCOL", "1 1").split())
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    return name, [(bottom, -half_x - bx, -half_y - by, half_x + bx, half_y + by),
                  (top, -half_x - tx, -half_y - ty, half_x + tx, half_y + ty)]


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

class Shapes:
    """Rectangles by layer in tiles, each with its net."""

    def __init__(self):
        self.tiles = defaultdict(list)
        self.keep = None

    def add(self, layer, net, box, edges=()):
        """'edges' are the lengths of outline edges that the box has once
        merged with the strap that it joins (a stack's M8 bar)."""
        x0, y0, x1, y1 = box
        for tx in range(int(x0 // TILE), int(x1 // TILE) + 1):
            for ty in range(int(y0 // TILE), int(y1 // TILE) + 1):
                if self.keep is None or (tx, ty) in self.keep:
                    self.tiles[(layer, tx, ty)].append((x0, y0, x1, y1, net, tuple(edges)))

    def conflicts(self, layer, net, box, clearance, joined=None, edges=()):
        """First shape within clearance of the box: of another net, or on M8
        a shape of the net that does not merge cleanly with it. 'joined' is
        the strap that the box joins, lengthened: shapes of the net inside
        its y range are part of it, and a shape of the net that merges
        cleanly with it is clear of the box too."""
        cx, cy = clearance
        x0, y0, x1, y1 = box[0] - cx, box[1] - cy, box[2] + cx, box[3] + cy
        near = []
        for tx in range(int(x0 // TILE), int(x1 // TILE) + 1):
            for ty in range(int(y0 // TILE), int(y1 // TILE) + 1):
                for shape in self.tiles.get((layer, tx, ty), ()):
                    sx0, sy0, sx1, sy1, other, _ = shape
                    if sx0 < x1 and sx1 > x0 and sy0 < y1 and sy1 > y0:
                        if layer != "M8" and other != net:
                            return other
                        near.append(shape)
        if layer != "M8":
            return None
        for sx0, sy0, sx1, sy1, other, old_edges in near:
            if joined and other == net and joined[1] <= sy0 and sy1 <= joined[3]:
                continue
            old = (sx0, sy0, sx1, sy1)
            overlaps = box[0] < sx1 and sx0 < box[2] and box[1] < sy1 and sy0 < box[3]
            merged = [sx0, sy0, sx1, sy1]
            for tx0, ty0, tx1, ty1, owner, _ in near:
                if owner == other and tx0 < sx1 and sx0 < tx1 and ty0 < sy1 and sy0 < ty1:
                    merged = [min(merged[0], tx0), min(merged[1], ty0), max(merged[2], tx1), max(merged[3], ty1)]
            if not overlaps and m8_clear(box, old, merged, edges + old_edges):
                continue
            if other != net:
                return other
            # A piece of the strap is clear of what merges with the whole
            # strap; a bar or a pad is not
            piece = joined and joined[1] <= box[1] and box[3] <= joined[3]
            if not merges_cleanly(box, old) and not (piece and merges_cleanly(joined, old)):
                return other
        return None


def merges_cleanly(new, old, step=M8_STEP):
    """True where two M8 rectangles of one net overlap and their outline has
    no step shorter than 'step'. At each side, in each direction, their
    edges must line up or lie 'step' apart, unless the inner edge is
    covered by the other rectangle (a bar ending inside a strap)."""
    if not (new[0] < old[2] and old[0] < new[2] and new[1] < old[3] and old[1] < new[3]):
        return False
    for axis in (0, 1):
        across = 1 - axis
        for side, inward in ((axis, 1), (axis + 2, -1)):
            offset = abs(new[side] - old[side])
            if offset == 0 or offset >= step:
                continue
            inner, outer = (new, old) if (new[side] - old[side]) * inward > 0 else (old, new)
            if outer[across] <= inner[across] and inner[across + 2] <= outer[across + 2]:
                continue
            return False
    return True


def path_box(start, end, width, extension):
    half = width / 2
    x0, x1 = sorted((start[0], end[0]))
    y0, y1 = sorted((start[1], end[1]))
    if y0 == y1:
        return (x0 - extension, y0 - half, x1 + extension, y1 + half)
    return (x0 - half, y0 - extension, x1 + half, y1 + extension)


def read_def(path, lef_vias, sizes, shapes, sections, vias=None, with_m2=(), macro_names=()):
    """Macro boxes, supply geometry and routed shapes of the given sections."""
    units = 1000
    vias = dict(lef_vias) if vias is None else vias
    macros = []
    supply = {"VDD": defaultdict(list), "VSS": defaultdict(list)}
    section = None
    net = None
    special = False
    layer = None
    width = 0
    point = None
    statement = ""
    for number, line in enumerate(open(path), 1):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            units = int(stripped.split()[3])
            if units != 1000:
                sys.exit(f"ir_feed_plan: DEF units {units}, expected 1000")
            continue
        for name in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
            if stripped.startswith(name + " "):
                section = name if name in sections else "skip"
        if stripped.startswith("END "):
            section = None
            continue
        if section == "VIAS" and stripped.startswith("- "):
            statement = stripped
        elif section == "VIAS" and statement:
            statement += " " + stripped
        if section == "VIAS" and statement.endswith(";"):
            name, rects = def_via(statement)
            vias[name] = rects
            statement = ""
            continue
        if section == "COMPONENTS" and stripped.startswith("- "):
            words = stripped.split()
            if words[2] in macro_names or words[2] in with_m2:
                match = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if not match:
                    sys.exit(f"ir_feed_plan: line {number}: {words[1]} without a place")
                x, y, orient = int(match.group(1)), int(match.group(2)), match.group(3)
                w, h = sizes[words[2]]
                if orient in ("E", "W", "FE", "FW"):
                    w, h = h, w
                if words[2] in macro_names:
                    macros.append((words[1], (x, y, x + w, y + h)))
                else:
                    # The placer keeps cells with M2 shapes from under any
                    # supply M2 shape but the rails
                    shapes.add("M2", "cell " + words[1], (x, y, x + w, y + h))
            continue
        if section not in ("SPECIALNETS", "NETS"):
            continue
        if stripped.startswith("- "):
            net = stripped.split()[1]
            special = section == "SPECIALNETS"
            layer = None
            point = None
        tokens = re.findall(r"\(|\)|[^\s()]+", stripped)
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                layer = tokens[index + 1]
                point = None
                index += 2
                if special and index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
                    width = int(tokens[index])
                    index += 1
                else:
                    width = WIDTH.get(layer, 0)
                continue
            if token == "RECT" and index + 1 < len(tokens) and tokens[index + 1] == "(" and point:
                close = tokens.index(")", index + 2)
                dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:close])
                shapes.add(layer, net, (point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1))
                index = close + 1
                continue
            if token == "(" and layer is not None:
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None and width:
                    extension = 0 if special else width / 2
                    if len(values) > 2:
                        extension = int(values[2])
                    box = path_box(point, (x, y), width, extension)
                    shapes.add(layer, net, box)
                    if special and net in supply:
                        supply[net][layer].append(box)
                point = (x, y)
                index = close + 1
                continue
            if point is not None and token in vias:
                for via_layer, x0, y0, x1, y1 in vias[token]:
                    shapes.add(via_layer, net, (point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1))
                if special and net in supply and token == "VIA23":
                    supply[net]["stack"].append(point)
                index += 1
                continue
            if token in ("+", "SHAPE", "STRIPE", "FOLLOWPIN", "DRCFILL", "COREWIRE", "BLOCKRING",
                         "RING", "PADRING", "BLOCKWIRE", "FILLWIRE", "IOWIRE", ";", "USE", "POWER",
                         "GROUND", "SIGNAL", "CLOCK", "-", "NONDEFAULTRULE", "SOURCE", "TIMING",
                         "DIST", "NETLIST", "PIN", "*", "VIRTUAL", "MASK") or section and point is None:
                index += 1
                continue
            if re.fullmatch(r"-?\d+", token):
                index += 1
                continue
            sys.exit(f"ir_feed_plan: line {number}: cannot read '{token}'")
    return macros, supply, vias


# ----------------------------------------------------------------------------
# Planning
# ----------------------------------------------------------------------------

def block_tracks(low, high):
    low, high = math.ceil(low), math.floor(high)
    tracks = []
    start = (low // M7_PITCH - 1) * M7_PITCH
    for base in range(start, high + M7_PITCH, M7_PITCH):
        for offset in M7_TRACKS:
            if low <= base + offset <= high:
                tracks.append(base + offset)
    return sorted(tracks)


def nearest_m6_track(y):
    return M6_FIRST + round((y - M6_FIRST) / M6_PITCH) * M6_PITCH


def landings(y):
    """M4 heights for a stack on the rail at y: the rail itself, as the
    grid's stacks have it, then the M4 tracks within 0.1 um, reached by an
    M3 bar where a wire runs along the rail on M4."""
    y = int(y)
    tracks = [M4_FIRST + k * M4_PITCH for k in range((y - 100 - M4_FIRST) // M4_PITCH,
                                                       (y + 100 - M4_FIRST) // M4_PITCH + 2)]
    return [y] + sorted((t for t in tracks if abs(t - y) <= 90 and t != y), key=lambda t: abs(t - y))


def stack_shapes(x, y, top, kind, strap_x, y4=None):
    """New shapes of one stack, by layer, as eco/ir_feeds.tcl draws them.
    Shapes on M3 to M7 stay within 0.2 um, as the grid's own landings do,
    and the stack reaches its strap on M8."""
    y4 = y if y4 is None else y4
    y6 = nearest_m6_track(y4)
    shapes = [
        ("M2", (x - 14, y - 9, x + 14, y + 9)),
        ("M3", (x - 9, min(y, y4) - 17, x + 9, max(y, y4) + 17)),
        ("M4", (x - M4_PAD_HALF, y4 - 12, x + M4_PAD_HALF, y4 + 12)),
        ("M5", (x - 12, min(y4, y6) - M5_REACH, x + 12, max(y4, y6) + M5_REACH)),
        ("M6", (x - M6_BAR_HALF, y6 - 16, x + M6_BAR_HALF, y6 + 16)),
        ("M7", (x - 16, y6 - M7_REACH, x + 16, y6 + M7_REACH)),
    ]
    if kind == "m9":
        shapes.append(("M8", (min(x, strap_x) - M8_PAD_HALF, min(y6, y) - 20, max(x, strap_x) + M8_PAD_HALF, max(y6, y) + 20)))
    else:
        shapes.append(("M8", (x - 27, min(y6, top) - 20, x + 27, max(y6, top) + 20)))
    return shapes, y4, y6


def open_ends(supply, reach):
    ends = []
    for net in ("VDD", "VSS"):
        rails = [box for box in supply[net]["M2"] if box[3] - box[1] <= 20 and box[2] - box[0] > 1000]
        stacks = defaultdict(list)
        for x, y in supply[net]["stack"]:
            stacks[y].append(x)
        m9 = [box for box in supply[net]["M9"] if box[3] - box[1] > 100000]
        m8 = [box for box in supply[net]["M8"] if box[2] - box[0] > 1000 and box[3] - box[1] >= 100]
        other_m8 = [box for box in supply["VSS" if net == "VDD" else "VDD"]["M8"]
                    if box[2] - box[0] > 1000 and box[3] - box[1] >= 100]
        for x0, y0, x1, y1 in rails:
            y = (y0 + y1) // 2
            own = sorted(x for x in stacks.get(y, []) if x0 <= x <= x1)
            for side, end in (("west", x0), ("east", x1)):
                distance = min((abs(x - end) for x in own), default=math.inf)
                if distance <= reach:
                    continue
                ends.append({"net": net, "y": y, "end": end, "side": side, "distance": distance})
    ends.sort(key=lambda entry: -entry["distance"])
    return ends


def bar_edges(bar, strap):
    """Lengths of the vertical outline edges of an M8 bar where it stands out
    of the strap that it joins."""
    return tuple(length for length in (strap[1] - bar[1], bar[3] - strap[3]) if length > 0)


def blocked_by(shapes, net, new, reasons, joined=None, edges=None):
    """First new shape that lacks clearance, counted by layer. 'edges' maps
    a shape's index to the lengths of its outline edges once merged."""
    for index, (layer, box) in enumerate(new):
        clearance = (M8_REACH, M8_REACH) if layer == "M8" else CLEARANCE[layer]
        extra = (edges or {}).get(index, ())
        if shapes.conflicts(layer, net, box, clearance, joined, extra) is not None:
            reasons[layer] += 1
            return layer
    return None


def plan(macros, supply, shapes, ends, halo):
    feeds = []
    reasons = defaultdict(int)

    for entry in ends:
        net, y, end, side = entry["net"], entry["y"], entry["end"], entry["side"]
        outward = -1 if side == "west" else 1
        choice = None

        # An M9 strap of the net in the halo beyond the end
        beyond = (end, end + outward * halo)
        low, high = min(beyond), max(beyond)
        for sx0, sy0, sx1, sy1 in supply[net]["M9"]:
            if not (sy0 <= y <= sy1 and sx1 > low and sx0 < high):
                continue
            strap_x = (sx0 + sx1) // 2
            candidates = block_tracks(max(sx0 + 100, low), min(sx1 - 100, high))
            candidates.sort(key=lambda x: abs(x - end))
            for x in candidates:
                if any(mx0 - 200 < x < mx1 + 200 and my0 - 200 < y < my1 + 200 for _, (mx0, my0, mx1, my1) in macros):
                    continue
                for y4 in landings(y):
                    new, y4, y6 = stack_shapes(x, y, y, "m9", strap_x, y4)
                    extension = ("M2", (min(x, end) - 14, y - 9, max(x, end) + 14, y + 9))
                    if blocked_by(shapes, net, new + [extension], reasons) is None:
                        choice = {"kind": "m9", "x": x, "top": y, "strap_x": strap_x, "extend": [min(x, end), max(x, end)],
                                  "shapes": new + [extension], "y4": y4, "y6": y6}
                        break
                if choice:
                    break
            if choice:
                break

        # Otherwise the nearest M8 strap of the net, with no strap of the
        # other net between it and the rail
        if not choice:
            straps = []
            for box in supply[net]["M8"]:
                if box[3] - box[1] < 100:
                    continue
                centre = (box[1] + box[3]) // 2
                if abs(centre - y) > 1080:
                    continue
                between = any(min(centre, y) < (other[1] + other[3]) // 2 < max(centre, y) for other in supply["VSS" if net == "VDD" else "VDD"]["M8"] if other[3] - other[1] >= 100 and other[0] < box[2] and other[2] > box[0])
                if not between:
                    # Of the strap's segments at that height, the one
                    # nearest the end, so that a lengthening stays short
                    reach = 0 if box[0] <= end <= box[2] else min(abs(end - box[0]), abs(end - box[2]))
                    straps.append((abs(centre - y), reach, centre, box))
            straps.sort()
            inward = (end - outward * 100, end - outward * 2000)
            candidates = block_tracks(min(inward), max(inward))
            candidates.sort(key=lambda x: abs(x - end))
            for _, _, centre, box in straps[:1]:
                for x, y4 in ((x, y4) for x in candidates for y4 in landings(y)):
                    new, y4, y6 = stack_shapes(x, y, centre, "m8", x, y4)
                    bar = new[-1][1]
                    lengthen = None
                    strap = tuple(box)
                    checked = new
                    if not box[0] + 27 <= x <= box[2] - 27:
                        lengthen = (min(x - 27, box[0]), box[1], max(x + 27, box[2]), box[3])
                        strap = lengthen
                        # Only the strap's new piece is judged against the
                        # shapes beside the strap
                        piece = (x - 27, box[1], box[0], box[3]) if x - 27 < box[0] else (box[2], box[1], x + 27, box[3])
                        new = new + [("M8", lengthen)]
                        checked = checked + [("M8", piece)]
                    if not merges_cleanly(bar, strap, M8_BAR_STEP):
                        reasons["M8"] += 1
                        continue
                    stub = bar_edges(bar, strap)
                    if blocked_by(shapes, net, checked, reasons, strap, {len(new) - 1 - (lengthen is not None): stub}) is None:
                        choice = {"kind": "m8", "edges": stub, "x": x, "top": centre, "strap": list(box),
                                  "lengthen": list(lengthen) if lengthen else None, "shapes": new, "y4": y4, "y6": y6}
                        break
        if choice:
            for index, (layer, box) in enumerate(choice["shapes"]):
                bar = choice["kind"] == "m8" and layer == "M8" and index == len(choice["shapes"]) - 1 - (choice.get("lengthen") is not None)
                shapes.add(layer, net, box, choice["edges"] if bar else ())
            feeds.append({"net": net, "y": y, "end": end, "side": side, "distance": entry["distance"],
                          **{key: value for key, value in choice.items() if key not in ("shapes", "edges")}})
        else:
            feeds.append({"net": net, "y": y, "end": end, "side": side, "distance": entry["distance"], "kind": None})
    return feeds, reasons


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="technology and macro LEF")
    parser.add_argument("--reach", type=float, default=4.0, help="largest distance in um from a rail end to a stack")
    parser.add_argument("--halo", type=float, default=2.1, help="rail extension beyond an end in um")
    parser.add_argument("--out", required=True, help="plan, JSON")
    arguments = parser.parse_args()

    lef_vias = parse_lef_vias(arguments.lef)
    sizes, with_m2 = parse_lef_sizes(arguments.lef)
    shapes = Shapes()
    macro_names = {name for name in sizes if name.startswith("fakeram")}
    macros, supply, vias = read_def(arguments.def_file, lef_vias, sizes, shapes, ("VIAS", "COMPONENTS", "SPECIALNETS"),
                                    with_m2=with_m2, macro_names=macro_names)
    if len(macros) != 6:
        sys.exit(f"ir_feed_plan: {len(macros)} SRAMs found in the DEF, expected 6")
    for net in ("VDD", "VSS"):
        if not supply[net]["M2"] or not supply[net]["stack"]:
            sys.exit(f"ir_feed_plan: no rails or stacks of {net} in the DEF")
    ends = open_ends(supply, round(arguments.reach * 1000))

    # Routed shapes only in the tiles around the open ends
    shapes.keep = set()
    for entry in ends:
        for tx in range(int((entry["end"] - 3000) // TILE), int((entry["end"] + 3000) // TILE) + 1):
            for ty in range(int((entry["y"] - 1500) // TILE), int((entry["y"] + 1500) // TILE) + 1):
                shapes.keep.add((tx, ty))
    read_def(arguments.def_file, lef_vias, sizes, shapes, ("NETS",), vias)
    feeds, reasons = plan(macros, supply, shapes, ends, round(arguments.halo * 1000))
    for feed in feeds:
        for key, value in feed.items():
            if isinstance(value, float) and value != math.inf:
                feed[key] = round(value)
            elif isinstance(value, list):
                feed[key] = [round(item) for item in value]
    with open(arguments.out, "w") as output:
        json.dump(feeds, output, indent=1)

    for net in ("VDD", "VSS"):
        mine = [feed for feed in feeds if feed["net"] == net]
        counts = {kind: sum(1 for feed in mine if feed["kind"] == kind) for kind in ("m9", "m8", None)}
        print(f"ir_feed_plan: {net}: {len(mine)} rail ends over {arguments.reach} um from a stack, "
              f"{counts['m9']} fed from an M9 strap beyond the end, {counts['m8']} from an M8 strap, "
              f"{counts[None]} without room")
    print("ir_feed_plan: candidates refused by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(reasons.items())))
    for feed in feeds:
        if feed["kind"] is None:
            print(f"no room: {feed['net']} {feed['side']} end at x {feed['end'] / 1000:.3f} y {feed['y'] / 1000:.3f}, "
                  f"{feed['distance'] / 1000:.2f} um from its stack")


if __name__ == "__main__":
    main()
