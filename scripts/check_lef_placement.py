#!/usr/bin/env python3
# ============================================================================
# check_lef_placement.py    Reserved M7 tracks of a placed abstract
# ============================================================================

import argparse
import re
import sys

# Block's reserved M7 tracks from its origin, and the M7 wire rules
BLOCK_FIRST = 0.144
BLOCK_PITCH = 0.192
M7_HALF_WIDTH = 0.016
M7_SPACING = 0.032

# Orientations that keep M7 vertical, and whether they mirror x
MIRRORS_X = {"N": False, "FS": False, "S": True, "FN": True}
ODB_NAMES = {"R0": "N", "MX": "FS", "R180": "S", "MY": "FN"}


class Unreadable(Exception):
    pass


def to_units(value, units, what):
    scaled = value * units
    if abs(scaled - round(scaled)) > 1e-6:
        raise Unreadable(f"{what} {value} is off the {1 / units:g} um database grid")
    return round(scaled)


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

def read_abstract(path, macro_name):
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot open {path}: {error.strerror}")

    units = None
    macro = None
    size = None
    origin = (0.0, 0.0)
    ended = False
    owner = None
    layer = None
    shapes = []
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            keyword = words[0]

            if keyword == "DATABASE" and len(words) >= 3 and words[1] == "MICRONS":
                units = int(float(words[2]))
            elif keyword == "MACRO":
                if macro is None and (macro_name is None or words[1] == macro_name):
                    macro = words[1]
                elif macro is not None and macro_name is None:
                    raise Unreadable(f"line {number}: a second MACRO {words[1]}; name one with --macro")
            elif macro is None or ended:
                continue
            elif keyword == "SIZE":
                match = re.match(r"\s*SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)", line)
                if not match:
                    raise Unreadable(f"line {number}: SIZE not read: {line.strip()}")
                size = (float(match.group(1)), float(match.group(2)))
            elif keyword == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                owner = f"pin {words[1]}"
                layer = None
            elif keyword == "OBS":
                owner = "obstruction"
                layer = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "END" and len(words) > 1 and words[1] == macro:
                ended = True
            elif keyword == "VIA" or (keyword in ("RECT", "POLYGON", "PATH") and layer == "M7"):
                if keyword != "RECT":
                    raise Unreadable(f"line {number}: {keyword} in {owner} is not read by this check")
                values = words[1:]
                if values and values[0] == "MASK":
                    values = values[2:]
                try:
                    x1, y1, x2, y2 = (float(value) for value in values[:4])
                except ValueError:
                    raise Unreadable(f"line {number}: RECT not read: {line.strip()}")
                shapes.append((min(x1, x2), max(x1, x2), owner, number))

    if units is None:
        raise Unreadable("no UNITS DATABASE MICRONS")
    if macro is None:
        raise Unreadable(f"no MACRO {macro_name or ''}".rstrip())
    if size is None:
        raise Unreadable(f"MACRO {macro} has no SIZE")
    if not ended:
        raise Unreadable(f"MACRO {macro} has no END, so the file is cut short")

    # Shapes are taken relative to the lower-left corner of the macro's box,
    # so a shifted origin is refused rather than guessed at
    if origin != (0.0, 0.0):
        raise Unreadable(f"MACRO {macro} has ORIGIN {origin[0]:g} {origin[1]:g}, which this check does not read")
    shapes = [(to_units(low, units, "M7 shape edge"), to_units(high, units, "M7 shape edge"), owner, number)
              for low, high, owner, number in shapes]
    width = to_units(size[0], units, "SIZE")
    return macro, units, width, shapes


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

def placed(x_low, x_high, orient, x, width):
    if MIRRORS_X[orient]:
        return x + width - x_high, x + width - x_low
    return x + x_low, x + x_high


def check_placement(orient, x, width, shapes, grid):
    units = grid["units"]
    first, pitch = grid["block_first"], grid["block_pitch"]
    origin, top_pitch, reach = grid["origin"], grid["pitch"], grid["reach"]
    faults = {"off": [], "open": [], "blocked": []}

    # Block's reserved tracks on top reserved tracks
    reserved = range(first, width, pitch)
    for track in reserved:
        position, _ = placed(track, track, orient, x, width)
        if (position - origin) % top_pitch:
            faults["off"].append(f"block track {track / units:.3f} lands at {position / units:.3f}, "
                                 f"off the top's reserved tracks")

    # Top reserved tracks over the instance are the block's reserved ones
    start = x + (origin - x) % top_pitch
    crossing = range(start, x + width + 1, top_pitch)
    for position in crossing:
        local = x + width - position if MIRRORS_X[orient] else position - x
        if (local - first) % pitch:
            faults["open"].append(f"top track {position / units:.3f} crosses the block at {local / units:.3f}, "
                                  f"which the block does not leave open")

    # No M7 shape within wire spacing of a top reserved track
    for low, high, owner, number in shapes:
        left, right = placed(low, high, orient, x, width)
        nearest = left - reach + 1
        track = nearest + (origin - nearest) % top_pitch
        if track < right + reach:
            faults["blocked"].append(f"{owner} (line {number}) at x {left / units:.3f} to {right / units:.3f} "
                                     f"blocks top track {track / units:.3f}")
    return len(reserved), len(crossing), faults


def offsets_by_orient(entries, orients):
    offsets = {}
    common = None
    for entry in entries:
        if "=" in entry:
            orient, value = entry.split("=", 1)
            orient = orient.strip().upper()
            offsets[ODB_NAMES.get(orient, orient)] = float(value)
        else:
            common = float(entry)
    for orient in orients:
        if orient not in offsets:
            if common is None:
                raise Unreadable(f"no x offset for orientation {orient}")
            offsets[orient] = common
    return offsets


def main():
    parser = argparse.ArgumentParser(description="Check that an abstract's reserved M7 tracks land on the "
                                                 "top level's reserved tracks on a placement grid.")
    parser.add_argument("lef", help="abstract LEF of the block")
    parser.add_argument("--origin", type=float, required=True,
                        help="x of one top reserved M7 track, top coordinates (um)")
    parser.add_argument("--pitch", type=float, required=True, help="pitch of the top reserved tracks (um)")
    parser.add_argument("--step", type=float, required=True, help="x step between allowed placements (um)")
    parser.add_argument("--x-offset", action="append", default=[], metavar="[ORIENT=]X",
                        help="x of one allowed placement point, for every or one orientation (um)")
    parser.add_argument("--orient", default="N,FS", help="orientations to check (default N,FS)")
    parser.add_argument("--macro", help="macro name, where the LEF holds several")
    arguments = parser.parse_args()

    try:
        orients = [orient.strip().upper() for orient in arguments.orient.split(",") if orient.strip()]
        orients = [ODB_NAMES.get(orient, orient) for orient in orients]
        for orient in orients:
            if orient not in MIRRORS_X:
                raise Unreadable(f"orientation {orient} turns M7 east-west, across the top's bus")
        if not arguments.x_offset:
            raise Unreadable("no --x-offset")
        offsets = offsets_by_orient(arguments.x_offset, orients)

        macro, units, width, shapes = read_abstract(arguments.lef, arguments.macro)
        grid = {
            "units": units,
            "block_first": to_units(BLOCK_FIRST, units, "block track"),
            "block_pitch": to_units(BLOCK_PITCH, units, "block pitch"),
            "origin": to_units(arguments.origin, units, "--origin"),
            "pitch": to_units(arguments.pitch, units, "--pitch"),
            "reach": to_units(M7_HALF_WIDTH + M7_SPACING, units, "M7 reach"),
        }
        step = to_units(arguments.step, units, "--step")
        if grid["pitch"] <= 0 or step <= 0:
            raise Unreadable("--pitch and --step must be positive")
        offsets = {orient: to_units(value, units, f"--x-offset {orient}") for orient, value in offsets.items()}
    except (Unreadable, ValueError, IndexError) as error:
        print(f"check_lef_placement: FAIL, {error}")
        sys.exit(2)

    print(f"{macro}: {width / units:.3f} um wide, {len(shapes)} M7 shapes")
    failed = []
    for orient in orients:

        # The first two grid points; the rest repeat them
        for index in (0, 1):
            x = offsets[orient] + index * step
            tracks, crossing, faults = check_placement(orient, x, width, shapes, grid)
            count = sum(len(found) for found in faults.values())
            print(f"{'FAIL' if count else 'ok  '}  {orient:2} at x {x / units:.3f}: "
                  f"{tracks - len(faults['off'])} of {tracks} block tracks on top tracks, "
                  f"{crossing - len(faults['open'])} of {crossing} top tracks open, "
                  f"{len(faults['blocked'])} of {len(shapes)} M7 shapes on top tracks")
            for found in faults.values():
                for fault in found[:3]:
                    print(f"        {fault}")
            if count:
                failed.append(orient)
                misplaced = bool(faults["off"] or faults["open"])
                break

        # Where the grids can agree, say on which x they do
        if orient in failed and misplaced and grid["pitch"] == grid["block_pitch"]:
            track = width - grid["block_first"] if MIRRORS_X[orient] else grid["block_first"]
            phase = (grid["origin"] - track) % grid["pitch"]
            print(f"        {orient} needs x = {phase / units:.3f} + n * {grid['pitch'] / units:.3f} um, "
                  f"and a step that is a multiple of {grid['pitch'] / units:.3f} um")

    if failed:
        print(f"check_lef_placement: FAIL in {', '.join(failed)}")
        sys.exit(1)
    placements = ", ".join(f"{orient} at x {offsets[orient] / units:.3f}" for orient in orients)
    print(f"check_lef_placement: PASS, {placements}, step {step / units:.3f} um")


if __name__ == "__main__":
    main()
