#!/usr/bin/env python3
# Spare-cell list of the routed layout

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_check import Layout, ParseError, complete_lefs, default_lefs, footprint, read_lefs, say, spare_groups, union  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="list the spare-cell groups of a routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", help="cell LEFs (default: the kit's L, R and SL libraries)")
    parser.add_argument("--used", help="list of the spares that a fix in the metal layers uses, one name a line")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef or default_lefs())
        say(f"reading {args.def_file}")
        layout = Layout(args.def_file)
        masters = complete_lefs(masters, {value[0] for value in layout.components.values()})
        used = {line.strip() for line in open(args.used) if line.strip()} if args.used else set()
    except (ParseError, OSError, ValueError) as problem:
        say(f"spare-list FAIL: {problem}")
        return 1
    groups, strays = spare_groups(layout.components)
    if not groups:
        say("spare-list FAIL: no spare groups in the DEF")
        return 1
    unplaced = [name for members in groups.values() for name in members.values() if layout.components[name][2] is None]
    if unplaced:
        say(f"spare-list FAIL: unplaced spares {', '.join(unplaced[:5])}")
        return 1

    # write one line a cell, each with its group's box
    folder = os.path.dirname(args.out)
    if folder:
        os.makedirs(folder, exist_ok=True)
    cells = 0
    with open(args.out, "w", newline="") as handle:
        handle.write("# Written by make spare-list from the routed layout's DEF by scripts/spare_list.py\n")
        handle.write(f"# {layout.design}: {len(groups)} spare groups, coordinates in um, x and y are each cell's "
                     "DEF origin; use is free, used by a fix, or tie\n")
        writer = csv.writer(handle)
        writer.writerow(["group", "group_x0", "group_y0", "group_x1", "group_y1", "instance", "master", "x", "y",
                         "orientation", "use"])
        for group, members in groups.items():
            places = {name: layout.components[name] for name in members.values()}
            box = union([footprint(masters, master, x, y, orient) for master, status, x, y, orient in places.values()])
            for name, (master, status, x, y, orient) in sorted(places.items(), key=lambda item: (item[1][3], item[1][2])):
                use = "used" if name in used else "tie" if "_tie_" in name else "free"
                writer.writerow([group, *(f"{value:.3f}" for value in box), name, master, f"{x:.3f}", f"{y:.3f}", orient,
                                 use])
                cells += 1
    if strays:
        say(f"  not listed, named like spares but outside the pattern: {', '.join(strays)}")
    missing = used - {name for members in groups.values() for name in members.values()}
    if missing:
        say(f"spare-list FAIL: listed as used but not in the layout: {', '.join(sorted(missing))}")
        return 1
    say(f"spare-list: {len(groups)} groups, {cells} cells ({len(used)} used by a fix) written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
