#!/usr/bin/env python3
# GDS stream of the final layout

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
    parser.add_argument("--allow-empty", default="^fake", help="cells that may have no layout")
    args = parser.parse_args()

    # take the reader options and layer map from the technology
    # LEF paths are given absolute, because the technology's own list counts from the DEF's folder and loses the vias
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.read_all_layers = False
    config.macro_resolution_mode = 2
    print(f"reader options from {os.path.basename(args.tech)}, {len(config.lef_files)} LEF files", flush=True)
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"read {args.def_file}: top cell {top.name}, {top.child_instances()} instances", flush=True)

    # bring in the cell layouts
    # Only LEF macros need a layout; the reader builds the via cells itself
    macros = set()
    for path in args.lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", open(path).read(), re.M))
    placed = {layout.cell(index).name for index in top.each_child_cell()} & macros
    found = set()
    for path in args.cells:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name not in placed or cell.name in found:
                continue
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            found.add(cell.name)
        print(f"merged {path}: {len(found)} of {len(placed)} placed cells have layouts", flush=True)

    # check cells without a layout
    missing = sorted(placed - found)
    allowed = [name for name in missing if re.search(args.allow_empty, name)]
    refused = [name for name in missing if name not in allowed]
    if refused:
        print(f"error: no layout for {len(refused)} cells, such as {refused[:5]}", flush=True)
        return 1
    for name in allowed:
        layout.cell(name).clear()
    print(f"left empty: {', '.join(allowed) or 'none'}", flush=True)

    # write the stream
    layout.write(args.gds)
    print(f"wrote {args.gds}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
