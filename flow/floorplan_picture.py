#!/usr/bin/env python3
# Floorplan picture of the placed block

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts"))
from check_floorplan import FILL_CLASSES, MACRO_PATHS, box_of, read_def, read_lefs  # noqa: E402

UNIT_NAMES = {
    "u_template.u_ref_mem": "Reference memory",
    "u_template.u_tmpl_mem_0": "Templates 0",
    "u_template.u_tmpl_mem_1": "Templates 1",
    "u_window.u_bank_0": "Target bank 0",
    "u_window.u_bank_1": "Target bank 1",
    "u_window.u_bank_2": "Target bank 2",
    "u_window.u_bank_3": "Target bank 3",
    "u_sched.u_patch_mem": "Patch memory",
    "u_vote.u_outq_mem": "Output queue",
}

# name the pins by interface
INTERFACES = [
    ("m_axi_", "AXI4 manager (m_axi_*)"),
    ("s_axil_", "AXI4-Lite (s_axil_*)"),
    ("irq", "irq"),
    ("clk", "clk"),
    ("cfg_clk", "cfg_clk"),
    ("rst_n", "resets"),
    ("cfg_rst_n", "resets"),
    ("test_mode", "test controls"),
    ("scan_en", "test controls"),
    ("scan_", "scan data"),
]

# fill, frame and dither pattern of each layer
STYLES = {
    "cells": ("#c8c8c8", "#c8c8c8", 0),
    "spares": ("#2e8b57", "#006400", 0),
    "fence": ("#f4a460", "#c05000", 1),
    "macros": ("#9ec5e8", "#1f4e79", 0),
    "keepout": ("#f08080", "#b00000", 5),
    "pins": ("#000000", "#000000", 0),
    "die": ("#ffffff", "#000000", 1),
    "text": ("#000000", "#000000", 0),
}


def add_text(shapes, text, centre, size, vertical=False):
    label = db.DText(text, db.DTrans(db.DTrans.R90 if vertical else db.DTrans.R0, db.DVector(*centre)))
    label.size = size
    label.halign = db.HAlign.HAlignCenter
    label.valign = db.VAlign.VAlignCenter
    shapes.insert(label)


# The picture's font is about 0.85 of its size wide a character
def fitted_size(text, length, largest):
    return min(largest, 0.9 * length / (0.85 * len(text)))


def main():
    parser = argparse.ArgumentParser(description="Draw the placed block with its units, fence, keep-out and pin sides.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    # read the placed block
    print(f"reading {arguments.def_file}", flush=True)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "R", "SL")]
    lefs += [os.path.join(platform, name + ".lef") for name in sorted(set(MACRO_PATHS.values()))]
    masters = read_lefs(lefs)
    design = read_def(arguments.def_file)
    die = design["die"]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(STYLES)}

    # draw cells and macros
    macros = {}
    for name, (master, place) in design["components"].items():
        if place is None or masters[master]["class"].startswith(FILL_CLASSES):
            continue
        box = box_of(name, design, masters)
        if masters[master]["class"].startswith("BLOCK"):
            macros[name] = box
            top.shapes(layers["macros"]).insert(db.DBox(*box))
        else:
            top.shapes(layers["cells"]).insert(db.DBox(*box))

    # mark each spare group by its outline, grown so that it shows at the picture's scale
    groups = {}
    for name, (master, place) in design["components"].items():
        found = re.match(r"spare_(g\d+)_", name)
        if place is None or not found:
            continue
        box = box_of(name, design, masters)
        old = groups.get(found.group(1), box)
        groups[found.group(1)] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    for left, bottom, right, upper in groups.values():
        x, y = (left + right) / 2, (bottom + upper) / 2
        top.shapes(layers["spares"]).insert(db.DBox(x - 1.6, y - 1.6, x + 1.6, y + 1.6))
    missing = [path for path in MACRO_PATHS if path + ".u_macro" not in macros]
    if missing:
        print(f"macros not found: {missing}")
        return 1

    # name each macro along its long side
    text = top.shapes(layers["text"])
    for path, label in UNIT_NAMES.items():
        left, bottom, right, upper = macros[path + ".u_macro"]
        vertical = upper - bottom > right - left
        length = max(upper - bottom, right - left)
        add_text(text, label, ((left + right) / 2, (bottom + upper) / 2), fitted_size(label, length, 4.0), vertical)

    # draw the fence and the keep-out
    for boxes in design["regions"].values():
        for box in boxes:
            top.shapes(layers["fence"]).insert(db.DBox(*box))
            add_text(text, "Register file", ((box[0] + box[2]) / 2, box[3] + 3.5), 3.5)
    for kind, box in design["blockages"]:
        if kind == "PLACEMENT":
            top.shapes(layers["keepout"]).insert(db.DBox(*box))
            add_text(text, "Keep-out", ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2), fitted_size("Keep-out", box[2] - box[0], 3.5))

    # mark the pins and label each edge with the interfaces found on it
    # Each pin is drawn as a tick into the die, because its own shape is too small to see
    edges = {}
    for name, pin in sorted(design["pins"].items(), key=lambda item: item[1]["place"] or (0, 0)):
        if not pin["place"] or pin["net"] in ("VDD", "VSS"):
            continue
        x, y = pin["place"]
        distances = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
        side = min(distances, key=distances.get)
        if side in ("south", "north"):
            tick = db.DBox(x - 0.3, max(die[1], y - 2.5), x + 0.3, min(die[3], y + 2.5))
        else:
            tick = db.DBox(max(die[0], x - 2.5), y - 0.3, min(die[2], x + 2.5), y + 0.3)
        top.shapes(layers["pins"]).insert(tick)
        interface = next(label for prefix, label in INTERFACES if name == prefix or name.startswith(prefix) and prefix.endswith("_"))
        places, labels = edges.setdefault(side, ([], []))
        places.append(x if side in ("south", "north") else y)
        if interface not in labels:
            labels.append(interface)
    top.shapes(layers["die"]).insert(db.DBox(*die))
    margin = 9.0
    for side, (places, labels) in edges.items():
        label = ", ".join(labels)
        along = (min(places) + max(places)) / 2
        if side in ("south", "north"):
            along = min(max(along, die[0] + 0.45 * len(label) * 4.0), die[2] - 0.45 * len(label) * 4.0)
            across = die[1] - margin / 2 if side == "south" else die[3] + margin / 2
            add_text(text, label, (along, across), fitted_size(label, die[2] - die[0], 4.0))
        else:
            along = min(max(along, die[1] + 0.45 * len(label) * 4.0), die[3] - 0.45 * len(label) * 4.0)
            across = die[0] - margin / 2 if side == "west" else die[2] + margin / 2
            add_text(text, label, (across, along), fitted_size(label, die[3] - die[1], 4.0), vertical=True)

    # render the picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.clear_layers()
    for name, (fill, frame, pattern) in STYLES.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(STYLES).index(name) + 1}/0"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = pattern
        properties.width = 2 if name in ("die", "fence", "macros", "keepout") else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    frame = db.DBox(die[0] - margin, die[1] - margin, die[2] + margin, die[3] + margin)
    view.zoom_box(frame)
    height = round(arguments.width * frame.height() / frame.width())
    view.save_image(arguments.image, arguments.width, height)
    print(f"wrote {arguments.image}, {arguments.width} x {height} px", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
