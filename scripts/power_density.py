#!/usr/bin/env python3
# Standard-cell power density of a signed-off layout

import argparse
import math
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_check import Layout, ParseError, complete_lefs, default_lefs, footprint, read_lefs, say  # noqa: E402

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FINISHED = "SCRIPT FINISHED"
FILL_CLASSES = ("CORE SPACER", "CORE WELLTAP")
SHOWN = 5


def read_power(folder):
    """Read sign-off's power per leaf instance, in watts, after checking that its run finished."""
    log = os.path.join(folder, "power.log")
    table = os.path.join(folder, "instances.tsv")
    for path in (log, table):
        if not os.path.isfile(path):
            raise ParseError(f"{path} is missing")
    lines = open(log).read().splitlines()
    if FINISHED not in lines or any(line.startswith("Error:") for line in lines):
        raise ParseError(f"{log} does not end with {FINISHED}, so the power report is incomplete")

    power = {}
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise ParseError(f"{table}:1: header {header}, not {HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER) or not line.endswith("\n"):
                raise ParseError(f"{table}:{number}: cannot parse {line.strip()[:120]}")
            try:
                watts = float(fields[5])
            except ValueError:
                raise ParseError(f"{table}:{number}: total {fields[5]} is not a number")
            if not math.isfinite(watts) or watts < 0:
                raise ParseError(f"{table}:{number}: total {fields[5]} W")
            if fields[0] in power:
                raise ParseError(f"{table}:{number}: {fields[0]} is listed twice")
            power[fields[0]] = (fields[1], watts)
    if not power:
        raise ParseError(f"{table}: no instances")
    return power


def main():
    parser = argparse.ArgumentParser(description="sum sign-off's power per instance into square bins of the die")
    parser.add_argument("--power", required=True, help="sign-off power folder (instances.tsv and power.log)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that sign-off read")
    parser.add_argument("--lef", nargs="+", help="LEFs of the cells (default: the kit's L, R and SL libraries, "
                                                 "and the platform's LEF of each macro)")
    parser.add_argument("--bin", type=float, default=20.0, help="bin edge in um, from the die's origin")
    args = parser.parse_args()
    started = time.time()

    try:
        say(f"reading {args.power}")
        power = read_power(args.power)
        say(f"  {len(power)} instances in {time.time() - started:.1f} s")
        say("reading LEFs")
        masters = read_lefs(args.lef or default_lefs())
        say(f"reading {args.def_file}")
        layout = Layout(args.def_file)
        masters = complete_lefs(masters, {value[0] for value in layout.components.values()})
        say(f"  {len(layout.components)} components in {time.time() - started:.1f} s")

        # match the report to the layout
        # Sign-off drops the DEF's escapes from the names, and Layout does the same, so the two must list the same cells
        unplaced = [name for name, value in layout.components.items() if value[2] is None]
        if unplaced:
            raise ParseError(f"{len(unplaced)} components are not placed, such as {unplaced[0]}")
        missing = sorted(set(layout.components) - set(power))
        if missing:
            raise ParseError(f"{len(missing)} components of the DEF are not in the power report, such as {missing[0]}")
        extra = sorted(set(power) - set(layout.components))
        if extra:
            raise ParseError(f"{len(extra)} instances of the power report are not in the DEF, such as {extra[0]}")
        changed = [name for name, (cell, _) in power.items() if layout.components[name][0] != cell]
        if changed:
            name = changed[0]
            raise ParseError(f"{len(changed)} instances have another master in the DEF, such as {name} "
                             f"({power[name][0]} against {layout.components[name][0]})")
    except (ParseError, OSError, ValueError) as problem:
        say(f"power-density FAIL: {problem}")
        return 1

    # sum the standard cells by the bin of their centre
    say("binning")
    die = layout.die
    size = args.bin
    columns = math.ceil((die[2] - die[0]) / size - 1e-9)
    rows = math.ceil((die[3] - die[1]) / size - 1e-9)
    bins = [[0.0] * columns for _ in range(rows)]
    covered = set()
    cells = 0
    cell_watts = 0.0
    macro_watts = 0.0
    macro_area = 0.0
    for name, (master, status, x, y, orient) in layout.components.items():
        box = footprint(masters, master, x, y, orient)
        watts = power[name][1]
        if masters[master]["class"].startswith("BLOCK"):
            macro_watts += watts
            macro_area += (box[2] - box[0]) * (box[3] - box[1])
            for row in range(rows):
                for column in range(columns):
                    left, bottom = die[0] + column * size, die[1] + row * size
                    if box[0] < left + size and box[2] > left and box[1] < bottom + size and box[3] > bottom:
                        covered.add((row, column))
            continue
        column = min(columns - 1, max(0, int(((box[0] + box[2]) / 2 - die[0]) // size)))
        row = min(rows - 1, max(0, int(((box[1] + box[3]) / 2 - die[1]) // size)))
        bins[row][column] += watts
        cell_watts += watts
        if masters[master]["class"] not in FILL_CLASSES:
            cells += 1

    # print the bins, north at the top
    core, _ = layout.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    say("")
    say(f"Standard-cell power of {layout.design} in {size:g} x {size:g} um bins (mW), from {args.power} "
        f"and {args.def_file}. A bin that a macro overlaps is marked *; the macros' own power is left out.")
    say("")
    width = 7
    rule = " ".join(["=" * 9] + ["=" * width] * columns)
    say(rule)
    say(" ".join(["y \\ x".ljust(9)] + [f"{die[0] + column * size:>{width}.0f}" for column in range(columns)]))
    say(rule)
    for row in reversed(range(rows)):
        cells_shown = []
        for column in range(columns):
            mark = "*" if (row, column) in covered else " "
            cells_shown.append(f"{bins[row][column] * 1e3:>{width - 1}.3f}{mark}")
        say(" ".join([f"{die[1] + row * size:<9.0f}"] + cells_shown))
    say(rule)
    say("")

    # summarize
    ranked = sorted(((bins[row][column], row, column) for row in range(rows) for column in range(columns)), reverse=True)
    free_area = core_area - macro_area
    say(f"standard cells: {cell_watts * 1e3:.2f} mW in {cells} cells besides fill, decap and tap cells, "
        f"{cell_watts / free_area * 1e6:.2f} W/mm2 over the {free_area:.0f} um2 of the core that the macros leave")
    say(f"macros: {macro_watts * 1e3:.2f} mW of Liberty power, not binned")
    say("densest bins:")
    for watts, row, column in ranked[:SHOWN]:
        left, bottom = die[0] + column * size, die[1] + row * size
        area = (min(left + size, die[2]) - left) * (min(bottom + size, die[3]) - bottom)
        mark = ", overlapped by a macro" if (row, column) in covered else ""
        say(f"  x = {left:.0f} to {left + size:.0f} um, y = {bottom:.0f} to {bottom + size:.0f} um: "
            f"{watts * 1e3:.3f} mW, {watts / area * 1e6:.2f} W/mm2{mark}")
    say(f"power-density: done in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
