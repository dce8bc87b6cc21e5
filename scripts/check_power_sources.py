#!/usr/bin/env python3
# ============================================================================
# check_power_sources.py        Bump feed points on the M9 supply straps
# ============================================================================

import argparse
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

LAYER     = "M9"
PITCH     = 50.0
TOLERANCE = 0.0005

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL: power-sources: {text}", flush=True)


def stop(text):
    fail(text)
    sys.exit(1)


def inside(x, y, box, margin=TOLERANCE):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def where(x, y):
    return f"({x:.3f}, {y:.3f})"


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_straps(path):
    if not path.is_file():
        stop(f"no strap list at {path}")
    die = None
    notches = []
    straps = defaultdict(list)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "die" and len(words) == 5:
                die = tuple(map(float, words[1:]))
            elif words[0] == "notch" and len(words) == 5:
                notches.append(tuple(map(float, words[1:])))
            elif words[0] == "strap" and len(words) == 6:
                straps[words[1]].append(tuple(map(float, words[2:])))
            else:
                raise ValueError
        except ValueError:
            stop(f"{path}:{number}: unparsed line: {line}")
    if die is None:
        stop(f"{path} gives no die area")
    if len(notches) != 1:
        stop(f"{path} gives {len(notches)} notches, the die has exactly one at its northeast corner")
    return die, notches[0], straps


def read_sources(path):
    if not path.is_file():
        stop(f"no sources file at {path}")
    try:
        config = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        stop(f"{path} is not valid TOML: {error}")
    sources = config.get("power", {}).get("sources")
    if not sources:
        stop(f"{path} has no [power] sources")
    points = {}
    for net, entries in sources.items():
        points[net] = []
        for entry in entries:
            if (not isinstance(entry, list) or len(entry) != 3 or not isinstance(entry[0], str)
                    or not all(isinstance(value, (int, float)) for value in entry[1:])):
                stop(f"{path}: sources.{net}: unparsed entry {entry!r}, expected [layer, x, y]")
            points[net].append((entry[0], float(entry[1]), float(entry[2])))
    return points


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The bump array starts half a pitch in from the die's southwest corner. Each
# bump lands on the strap of its net nearest to it, so a feed point keeps the
# bump's row exactly but may sit up to a quarter pitch off the bump's column.
def check_net(net, points, die, notch, straps):
    origin_x = die[0] + PITCH / 2
    origin_y = die[1] + PITCH / 2
    own = straps[net]
    others = [(name, box) for name, boxes in straps.items() if name != net for box in boxes]
    taken = {}

    for layer, x, y in points:
        point = where(x, y)
        if layer != LAYER:
            fail(f"{net} {point} is on {layer}, not {LAYER}")
            continue
        if not inside(x, y, die, 0.0):
            fail(f"{net} {point} lies outside the die")
            continue
        if inside(x, y, notch, 0.0):
            fail(f"{net} {point} lies in the notch")
            continue

        holding = [box for box in own if inside(x, y, box)]
        if not holding:
            foreign = [name for name, box in others if inside(x, y, box)]
            detail = f", it is on a {foreign[0]} strap" if foreign else ""
            fail(f"{net} {point} is on no {LAYER} strap of {net}{detail}")
            continue

        row = round((y - origin_y) / PITCH)
        column = round((x - origin_x) / PITCH)
        row_y = origin_y + row * PITCH
        column_x = origin_x + column * PITCH
        if abs(y - row_y) > TOLERANCE:
            same_column = [other_y for _, other_x, other_y in points if abs(other_x - x) <= TOLERANCE and other_y != y]
            spacing = min((abs(other_y - y) for other_y in same_column), default=None)
            detail = f", {spacing:.3f} um from the next point on its strap" if spacing is not None else ""
            fail(f"{net} {point} is off the {PITCH:.0f} um grid, the nearest row is y = {row_y:.3f}{detail}")
            continue

        reach = [box for box in own if box[1] - TOLERANCE <= y <= box[3] + TOLERANCE]
        nearest = min(reach, key=lambda box: abs((box[0] + box[2]) / 2 - column_x))
        nearest_x = (nearest[0] + nearest[2]) / 2
        if abs(x - nearest_x) > TOLERANCE or abs(nearest_x - column_x) > PITCH / 4:
            fail(f"{net} {point} is not on the {net} strap nearest the column at x = {column_x:.3f} "
                 f"(x = {nearest_x:.3f})")
            continue

        if (column, row) in taken:
            fail(f"{net} {point} repeats the grid position of {where(*taken[(column, row)])}")
            continue
        taken[(column, row)] = (x, y)

    # Every grid position outside the notch must be fed.
    expected = 0
    column = 0
    while origin_x + column * PITCH < die[2]:
        row = 0
        while origin_y + row * PITCH < die[3]:
            x = origin_x + column * PITCH
            y = origin_y + row * PITCH
            if not inside(x, y, notch, 0.0):
                expected += 1
                if (column, row) not in taken:
                    fail(f"{net} has no point at the grid position {where(x, y)}")
            row += 1
        column += 1
    return len(taken), expected


def main():
    parser = argparse.ArgumentParser(description="Check the supply feed points against the M9 straps.")
    parser.add_argument("straps", type=Path, help="strap list written by scripts/power_straps.tcl")
    parser.add_argument("--sources", type=Path, default=Path("signoff/prc.toml"),
                        help="TOML holding [power] sources (default: signoff/prc.toml)")
    arguments = parser.parse_args()

    die, notch, straps = read_straps(arguments.straps)
    points = read_sources(arguments.sources)

    for net in sorted(set(points) - set(straps)):
        fail(f"sources.{net} names a net with no {LAYER} strap")
    print(f"Sources: {arguments.sources}")
    print(f"{'net':6} {'points':>7} {'on grid':>8} {'positions':>10}")
    for net in sorted(straps):
        if not points.get(net):
            fail(f"{net} has no source point")
            continue
        placed, expected = check_net(net, points[net], die, notch, straps)
        print(f"{net:6} {len(points[net]):7d} {placed:8d} {expected:10d}")

    if failures:
        print(f"power-sources: {len(failures)} misses")
        return 1
    print(f"ok:   power-sources: every point is on its own {LAYER} strap at a {PITCH:.0f} um pitch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
