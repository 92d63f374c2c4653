#!/usr/bin/env python3
# Cell census of the routed layout

import argparse
import csv
import os
import re
import sys
import time
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_check import SPARE_NAME, Layout, ParseError, complete_lefs, default_lefs, read_lefs, say  # noqa: E402

ROWS = [
    ("functional", "functional cells, all"),
    ("registers", "  registers"),
    ("clock_buffers", "  clock tree buffers"),
    ("clock_gates", "  clock gates"),
    ("logic", "  other logic"),
    ("spare", "spare cells, all"),
    ("spare_logic", "  spare logic"),
    ("spare_ties", "  spare tie cells"),
    ("decap", "decoupling cells"),
    ("filler", "filler cells"),
    ("tap", "tap cells"),
    ("macro", "macros"),
]
REGISTER = re.compile(r"(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_BUFFER = re.compile(r"(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"ICG")


def classify(name, master, kind, clock_drivers):
    if kind.startswith("BLOCK"):
        return "macro", None
    if not kind.startswith("CORE"):
        raise ParseError(f"{name} is {master} of class {kind or 'none'}, which the census does not sort")
    if master.startswith("DECAP"):
        return "decap", None
    if master.startswith("FILLER"):
        return "filler", None
    if master.startswith("TAPCELL"):
        return "tap", None
    if kind in ("CORE SPACER", "CORE WELLTAP"):
        raise ParseError(f"{name} is {master} of class {kind}, but not a DECAP, FILLER or TAPCELL master")
    spare = SPARE_NAME.fullmatch(name)
    if spare:
        return "spare", "spare_ties" if spare.group(2).startswith("tie_") else "spare_logic"
    if CLOCK_GATE.match(master):
        return "functional", "clock_gates"
    if REGISTER.match(master):
        return "functional", "registers"
    if name in clock_drivers and CLOCK_BUFFER.match(master):
        return "functional", "clock_buffers"
    return "functional", "logic"


def decap_totals(path, decaps):
    """Total the decap cells' leakage (uW) and capacitance (pF) at each corner of a make decap-spice table."""
    rows = {}
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(lines):
        rows[(f"{row['cell']}_ASAP7_75t_{row['flavor']}", row["corner"])] = row
    corners = sorted({corner for _, corner in rows})
    if not corners:
        raise ValueError(f"no rows in {path}")
    totals = {}
    for corner in corners:
        leakage = capacitance = 0.0
        for master, count in decaps.items():
            row = rows.get((master, corner))
            if row is None:
                raise KeyError(f"{master} at {corner} is not in {path}")
            leakage += count * float(row["leakage_na"]) * 1e-9 * float(row["voltage_v"]) * 1e6
            capacitance += count * float(row["capacitance_ff"]) * 1e-3
        totals[corner] = (leakage, capacitance)
    return totals


def main():
    parser = argparse.ArgumentParser(description="count and measure the cells of a routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", help="LEFs of the cells (default: the kit's L, R and SL libraries, "
                                                 "and the platform's LEF of each macro)")
    parser.add_argument("--csv", help="write the table here too")
    parser.add_argument("--decap-spice", help="decap leakage and capacitance by make decap-spice, to total them")
    args = parser.parse_args()
    started = time.time()

    try:
        masters = read_lefs(args.lef or default_lefs())
        say(f"reading {args.def_file}")
        layout = Layout(args.def_file, nets=True)
        masters = complete_lefs(masters, {value[0] for value in layout.components.values()})
        say(f"  {len(layout.components)} components, {len(layout.clock_nets)} clock nets in {time.time() - started:.1f} s")

        # find the cells that drive clock nets
        clock_drivers = set()
        for connections in layout.clock_nets.values():
            for instance, pin in connections:
                if instance == "PIN" or instance not in layout.components:
                    continue
                direction = masters[layout.components[instance][0]]["pins"].get(pin)
                if direction == "OUTPUT":
                    clock_drivers.add(instance)

        counts = Counter()
        areas = Counter()
        decaps = Counter()
        decap_areas = Counter()
        for name, (master, status, x, y, orient) in layout.components.items():
            width, height = masters[master]["size"]
            group, part = classify(name, master, masters[master]["class"], clock_drivers)
            for key in (group, part):
                if key:
                    counts[key] += 1
                    areas[key] += width * height
            if group == "decap":
                decaps[master] += 1
                decap_areas[master] += width * height
        core, row_height = layout.core()
    except (ParseError, OSError, ValueError, KeyError) as problem:
        say(f"cell-census FAIL: {problem}")
        return 1

    # area shares
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = areas["macro"]
    placeable = core_area - macro_area
    used = areas["functional"] + areas["spare"]
    table = [(label, counts[key], areas[key], 100 * areas[key] / placeable if key != "macro" else 100 * areas[key] / core_area)
             for key, label in ROWS]

    say(f"{'category':<26} {'cells':>9} {'area um2':>12} {'share %':>8}")
    for label, count, area, share in table:
        say(f"{label:<26} {count:>9} {area:>12.2f} {share:>8.2f}")
    say("")
    for master in sorted(decaps):
        say(f"decap {master:<24} {decaps[master]:>9} {decap_areas[master]:>12.2f}")
    if not decaps:
        say("decap: none in the layout")
    totals = {}
    if args.decap_spice:
        try:
            totals = decap_totals(args.decap_spice, decaps)
        except (OSError, ValueError, KeyError) as problem:
            say(f"cell-census FAIL: {problem}")
            return 1
        for corner, (leakage, capacitance) in totals.items():
            say(f"decap estimate at {corner} (make decap-spice, not from Liberty): leakage {leakage:.3f} uW, "
                f"capacitance {capacitance:.1f} pF")
    say("")
    say(f"core area {core_area:.2f} um2 ({core[0]:.3f}, {core[1]:.3f}) to ({core[2]:.3f}, {core[3]:.3f}) um, from the rows")
    say(f"macro area {macro_area:.2f} um2 ({100 * macro_area / core_area:.2f}% of the core)")
    say(f"standard-cell utilization {100 * used / placeable:.2f}% (functional and spare cells over the core less the macros, "
        f"{placeable:.2f} um2)")
    say("shares are of the core less the macros, the macros' of the whole core")

    if args.csv:
        folder = os.path.dirname(args.csv)
        if folder:
            os.makedirs(folder, exist_ok=True)
        with open(args.csv, "w", newline="") as handle:
            handle.write(f"# Written by scripts/cell_census.py from {args.def_file}\n")
            writer = csv.writer(handle)
            writer.writerow(["category", "master", "cells", "area_um2", "share_percent"])
            for (key, label), (_, count, area, share) in zip(ROWS, table):
                writer.writerow([key, "", count, f"{area:.3f}", f"{share:.3f}"])
            for master in sorted(decaps):
                writer.writerow(["decap", master, decaps[master], f"{decap_areas[master]:.3f}",
                                 f"{100 * decap_areas[master] / placeable:.3f}"])
            writer.writerow(["core_area", "", "", f"{core_area:.3f}", ""])
            writer.writerow(["macro_area", "", "", f"{macro_area:.3f}", f"{100 * macro_area / core_area:.3f}"])
            writer.writerow(["utilization", "", "", f"{used:.3f}", f"{100 * used / placeable:.3f}"])
            for corner, (leakage, capacitance) in totals.items():
                writer.writerow([f"decap_leakage_uw_{corner}", "", "", f"{leakage:.4f}", ""])
                writer.writerow([f"decap_capacitance_pf_{corner}", "", "", f"{capacitance:.2f}", ""])
        say(f"wrote {args.csv}")
    say(f"cell-census done in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
