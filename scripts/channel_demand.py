#!/usr/bin/env python3
"""Channel demand report."""

import argparse
import os
import re
import sys

# vertical signal layers with their track pitch in um, as the platform's track setup lays them
VERTICAL_PITCH = {"M3": 0.036, "M5": 0.048, "M7": 0.064}
# core straps on the vertical layers: width, pitch of one net, both nets at half that pitch
STRAPS = {"M5": (0.12, 5.4), "M7": (0.544, 13.5)}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        components[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units,
                                      match.group(5))
    nets = []
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in section.split(";"):
        terminals = re.findall(r"\( (\S+) (\S+) \)", block)
        if len(terminals) > 1:
            nets.append(terminals)
    return components, nets


def read_macro_sizes(lef_dir, names):
    sizes = {}
    for name in names:
        text = open(os.path.join(lef_dir, name + ".lef")).read()
        match = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
        sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Count the nets that leave each channel between macros through its mouth.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--adjustment", type=float, default=0.3, help="global-route capacity reduction")
    arguments = parser.parse_args()

    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    print(f"reading {arguments.def_file}", flush=True)
    components, nets = read_def(arguments.def_file)
    macro_names = {"fakeram_256x128", "fakeram7_64x256", "fakeram_256x64", "fakeregfile_128x64"}
    sizes = read_macro_sizes(lef_dir, macro_names)
    macros = {}
    for name, (master, x, y, orientation) in components.items():
        if master in macro_names:
            width, height = sizes[master]
            # pins on the west edge in N, on the east edge mirrored
            face = x + width if orientation in ("FN", "S") else x
            macros[name.replace(".u_macro", "")] = (x, y, x + width, y + height, face)
    if len(macros) != 9:
        sys.exit(f"expected 9 macros, found {len(macros)}")

    # find the channels: gaps between horizontally adjacent macros of the north band
    band = sorted((box for box in macros.values() if box[3] > max(b[3] for b in macros.values()) - 1), key=lambda b: b[0])
    channels = []
    for west, east in zip(band, band[1:]):
        bottom = max(west[1], east[1])
        pins = [name for name, box in macros.items() if west[2] - 0.01 <= box[4] <= east[0] + 0.01]
        reach = (min(west[2] - west[0], east[2] - east[0])) / 2
        channels.append((west[2], bottom, east[0], min(west[3], east[3]), pins, reach))

    print(f"{'channel x (um)':>18} {'width':>6} {'height':>6} {'facing pins of':>46} {'cells':>6} {'nets out':>8} "
          f"{'mouth':>6} {'use':>5} {'+over':>6} {'use':>5}")
    for left, bottom, right, top, facing, reach in channels:
        width = right - left
        inside = set()
        for name, (master, x, y, orientation) in components.items():
            if master in macro_names:
                continue
            if left <= x < right and bottom <= y < top:
                inside.add(name)
        leaving = 0
        for terminals in nets:
            owners = [owner for owner, pin in terminals]
            in_channel = [owner for owner in owners if owner in inside or owner.replace(".u_macro", "") in facing]
            if in_channel and len(in_channel) < len(owners):
                leaving += 1
        # the mouth's vertical tracks, and those of M5 and M7 over the nearer half of each neighbouring macro
        def tracks(span, layers):
            total = 0.0
            for layer in layers:
                pitch = VERTICAL_PITCH[layer]
                blocked = 0.0
                if layer in STRAPS:
                    strap_width, strap_pitch = STRAPS[layer]
                    blocked = span / (strap_pitch / 2) * (strap_width + 2 * pitch)
                total += (span - blocked) / pitch
            return total * (1 - arguments.adjustment)
        mouth = tracks(width, VERTICAL_PITCH)
        over = mouth + tracks(2 * reach, ("M5", "M7"))
        named = ", ".join(name.split(".")[-1] for name in facing) or "none"
        print(f"{left:8.2f}-{right:8.2f} {width:6.2f} {top - bottom:6.2f} {named:>46} {len(inside):6d} {leaving:8d} "
              f"{mouth:6.0f} {100 * leaving / mouth:4.0f}% {over:6.0f} {100 * leaving / over:4.0f}%")


if __name__ == "__main__":
    main()
