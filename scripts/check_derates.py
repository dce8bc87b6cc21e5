#!/usr/bin/env python3
# ============================================================================
# check_derates.py              Aging and OCV derates in sign-off constraints
# ============================================================================

import argparse
import re
import sys
from itertools import product
from pathlib import Path

MODES   = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
MACROS  = ("fakeregfile_64x64", "fakeram7_128x64", "fakeram7_64x28", "fakeram7_64x21")

# Late derates by corner
EXPECTED = {
    "SS": {"cell_late": 1.134, "net_late": 1.05, "macro_late": 1.247},
    "TT": {"cell_late": 1.05,  "net_late": 1.05, "macro_late": 1.155},
    "FF": {"cell_late": 1.05,  "net_late": 1.05, "macro_late": 1.155},
}
CELL_EARLY  = 0.95
NET_EARLY   = 0.95
MACRO_EARLY = 0.855
AGING       = 1.08
TOLERANCE   = 5e-6

TYPES      = ("cell_delay", "cell_check", "net_delay")
SIDES      = ("early", "late")
PATHS      = ("clk", "data")
TRANSITION = ("rise", "fall")
FLAGS      = {"-" + name for name in TYPES + SIDES + TRANSITION} | {"-clock", "-data"}
LIB_CELLS  = re.compile(r"^\[get_lib_cells \{([^{}]*)\}\]$")

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL: derates: {text}", flush=True)


def same(value, expected):
    return value is not None and abs(value - expected) <= TOLERANCE


# ----------------------------------------------------------------------------
# SDC reader
# ----------------------------------------------------------------------------

# The state follows OpenSTA: without a type flag a design derate covers cell
# and net delay and a lib cell derate covers cell delay only, and without
# -clock/-data or -rise/-fall it covers both.
def read_derates(path):
    design = {}
    lib_cells = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] != "set_timing_derate":
            continue
        where = f"{path}:{number}"

        target = None
        match = re.search(r"\s(\[.*\])\s*$", line)
        if match:
            objects = LIB_CELLS.match(match.group(1))
            if not objects:
                fail(f"{where}: derate on objects other than lib cells: {line.strip()}")
                continue
            target = objects.group(1).split()
            words = line[:match.start()].split()

        flags = [word for word in words[1:] if word.startswith("-")]
        values = [word for word in words[1:] if not word.startswith("-")]
        unknown = [flag for flag in flags if flag not in FLAGS]
        if unknown or len(values) != 1:
            fail(f"{where}: unparsed line: {line.strip()}")
            continue
        try:
            value = float(values[0])
        except ValueError:
            fail(f"{where}: unparsed value: {line.strip()}")
            continue

        sides = [side for side in SIDES if "-" + side in flags]
        if len(sides) != 1:
            fail(f"{where}: neither or both of -early and -late: {line.strip()}")
            continue
        types = [kind for kind in TYPES if "-" + kind in flags]
        if not types:
            types = ["cell_delay"] if target else ["cell_delay", "net_delay"]
        paths = [name for name, flag in (("clk", "-clock"), ("data", "-data")) if flag in flags] or list(PATHS)
        edges = [edge for edge in TRANSITION if "-" + edge in flags] or list(TRANSITION)

        if target:
            tables = []
            for name in target:
                cell = name.split("/")[-1]
                if cell not in MACROS:
                    fail(f"{where}: derate on lib cell {name}, which is no macro of the block")
                    continue
                tables.append(lib_cells.setdefault(cell, {}))
        else:
            tables = [design]
        for table, kind, path_type, edge in product(tables, types, paths, edges):
            table[(kind, sides[0], path_type, edge)] = value
    return design, lib_cells


# The value that holds on every path type and edge, or None when they differ
# or one is unset.
def uniform(table, kind, side):
    values = {table.get((kind, side, path_type, edge)) for path_type, edge in product(PATHS, TRANSITION)}
    return values.pop() if len(values) == 1 else None


def show(value):
    return "unset or split" if value is None else f"{value:.6f}"


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_scenario(mode, corner, path):
    expected = EXPECTED[corner]
    design, lib_cells = read_derates(path)
    scenario = f"{mode}/{corner}"

    # Design-wide derates
    wanted = {
        ("cell_delay", "late"):  expected["cell_late"],
        ("net_delay", "late"):   expected["net_late"],
        ("cell_delay", "early"): CELL_EARLY,
        ("net_delay", "early"):  NET_EARLY,
    }
    for (kind, side), value in wanted.items():
        found = uniform(design, kind, side)
        if not same(found, value):
            fail(f"{scenario}: {side} {kind} is {show(found)}, the specification's is {value:.3f}")

    cell_early = uniform(design, "cell_delay", "early")
    if corner == "SS" and cell_early is not None and cell_early < CELL_EARLY - TOLERANCE:
        fail(f"{scenario}: early cell derate {cell_early:.6f} takes aging credit on hold, below {CELL_EARLY:.2f}")
    cell_late = uniform(design, "cell_delay", "late")
    if corner == "FF" and cell_late is not None and cell_late > AGING * expected["cell_late"] - 10 * TOLERANCE:
        fail(f"{scenario}: late cell derate {cell_late:.6f} carries the {AGING:.2f} aging at the fast corner")

    check_early = uniform(design, "cell_check", "early")
    if check_early is not None and check_early < 1.0 - TOLERANCE:
        fail(f"{scenario}: design-wide early check derate {check_early:.6f} shrinks hold checks")

    # Macros: delay and check, early and late
    for macro in MACROS:
        table = lib_cells.get(macro)
        if table is None:
            fail(f"{scenario}: {macro} has no derate lines")
            continue
        wanted = {
            ("cell_delay", "late"):  expected["macro_late"],
            ("cell_check", "late"):  expected["macro_late"],
            ("cell_delay", "early"): MACRO_EARLY,
            ("cell_check", "early"): expected["macro_late"],
        }
        for (kind, side), value in wanted.items():
            found = uniform(table, kind, side)
            if not same(found, value):
                fail(f"{scenario}: {macro} {side} {kind} is {show(found)}, the specification's is {value:.3f}")
        check_early = uniform(table, "cell_check", "early")
        check_late = uniform(table, "cell_check", "late")
        if check_early is not None and check_late is not None and not same(check_early, check_late):
            fail(f"{scenario}: {macro} early check derate {check_early:.6f} differs from the late {check_late:.6f}")

    return design, lib_cells


def main():
    parser = argparse.ArgumentParser(description="Check the derates of every sign-off scenario.")
    parser.add_argument("signoff_out", type=Path, nargs="?", help="sign-off output folder")
    parser.add_argument("--scenario", nargs=2, metavar=("MODE/CORNER", "SDC"),
                        help="check one constraints file as the given scenario only")
    arguments = parser.parse_args()

    if arguments.scenario:
        mode, _, corner = arguments.scenario[0].partition("/")
        if mode not in MODES or corner not in CORNERS:
            fail(f"unknown scenario {arguments.scenario[0]}")
            return 1
        scenarios = [(mode, corner, Path(arguments.scenario[1]))]
    elif arguments.signoff_out is None or not arguments.signoff_out.is_dir():
        fail(f"no sign-off output folder at {arguments.signoff_out}")
        return 1
    else:
        scenarios = [(mode, corner, arguments.signoff_out / "timing" / mode / corner / "effective.sdc")
                     for mode, corner in product(MODES, CORNERS)]

    print(f"{'scenario':10} {'cell late':>10} {'net late':>9} {'early':>9} {'macro late':>11} {'macro early':>12}")
    for mode, corner, path in scenarios:
        if not path.is_file():
            fail(f"{mode}/{corner}: no constraints at {path}")
            continue
        design, lib_cells = check_scenario(mode, corner, path)
        macro = lib_cells.get(MACROS[0], {})
        print(f"{mode + '/' + corner:10} {show(uniform(design, 'cell_delay', 'late')):>10} "
              f"{show(uniform(design, 'net_delay', 'late')):>9} {show(uniform(design, 'cell_delay', 'early')):>9} "
              f"{show(uniform(macro, 'cell_delay', 'late')):>11} {show(uniform(macro, 'cell_delay', 'early')):>12}")

    if failures:
        print(f"derates: {len(failures)} misses")
        return 1
    print(f"ok:   derates: {len(scenarios)} scenarios match the specification")
    return 0


if __name__ == "__main__":
    sys.exit(main())
