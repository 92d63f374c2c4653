#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
FILL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")

# planned macros and their cells
MACRO_PATHS = {
    "u_template.u_ref_mem": "fakeram_256x128",
    "u_template.u_tmpl_mem_0": "fakeram7_64x256",
    "u_template.u_tmpl_mem_1": "fakeram7_64x256",
    "u_window.u_bank_0": "fakeram_256x128",
    "u_window.u_bank_1": "fakeram_256x128",
    "u_window.u_bank_2": "fakeram_256x128",
    "u_window.u_bank_3": "fakeram_256x128",
    "u_sched.u_patch_mem": "fakeram_256x64",
    "u_vote.u_outq_mem": "fakeregfile_128x64",
}


def read_settings(paths):
    # later files take the place of earlier ones, as the flow reads a derivative's settings after the block's
    settings = {}
    for path in [paths] if isinstance(paths, str) else paths:
        for line in open(path):
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_lefs(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def statements(lines):
    buffer = []
    for line in lines:
        buffer.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(buffer).split()
            buffer = []


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "special": [], "nets": {},
              "regions": {}, "groups": {}, "vias": {}, "routes": [], "rows": []}
    sections = defaultdict(list)
    section = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die_raw"] = numbers
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "REGIONS", "GROUPS", "VIAS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        sections[section].append(line)
    dbu = design["dbu"]
    raw = design["die_raw"]
    design["die"] = (raw[0] / dbu, raw[1] / dbu, raw[2] / dbu, raw[3] / dbu)
    design["rows"] = [(x / dbu, y / dbu, count, step / dbu) for x, y, count, step in design["rows"]]

    for words in statements(sections["COMPONENTS"]):
        name = unescape(words[1])
        master = words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (float(words[index + 2]) / dbu, float(words[index + 3]) / dbu, words[index + 5])
        design["components"][name] = (master, place)

    for words in statements(sections["PINS"]):
        name = unescape(words[1])
        pin = {"net": None, "direction": None, "layer": None, "place": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = unescape(words[index + 1])
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED") and pin["place"] is None:
                pin["place"] = (float(words[index + 2]) / dbu, float(words[index + 3]) / dbu)
        design["pins"][name] = pin

    for words in statements(sections["BLOCKAGES"]):
        numbers = [float(value) / dbu for value in points_of(words)]
        kind = words[2] if words[1] == "LAYER" else "PLACEMENT"
        design["blockages"].append((kind, tuple(numbers[:4])))

    for words in statements(sections["VIAS"]):
        layers = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4] if "LAYERS" in words else []
        rects = [words[index + 1] for index, word in enumerate(words) if word == "RECT"]
        design["vias"][words[1]] = [layer for layer in layers + rects if layer in LAYER_ORDER]

    for words in statements(sections["SPECIALNETS"]):
        design["special"].extend(route_shapes(words, dbu))

    for words in statements(sections["NETS"]):
        name = unescape(words[1])
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        design["nets"][name] = connections
        design["routes"].extend((name,) + shape for shape in route_shapes(words, dbu))

    for words in statements(sections["REGIONS"]):
        numbers = [float(value) / dbu for value in points_of(words)]
        design["regions"][words[1]] = [tuple(numbers[index:index + 4]) for index in range(0, len(numbers) - 3, 4)]

    for words in statements(sections["GROUPS"]):
        region = words[words.index("REGION") + 1] if "REGION" in words else None
        members = [unescape(word) for word in words[2:] if word not in ("+", "REGION", ";", region)]
        design["groups"][words[1]] = (region, members)
    return design


def points_of(words):
    return [value for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(words)) for value in pair]


def route_shapes(words, dbu):
    shapes = []
    layer = None
    width = 0.0
    points = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words) and words[index + 1] in LAYER_ORDER:
            layer = words[index + 1]
            width = float(words[index + 2]) / dbu if re.match(r"^\d+$", words[index + 2]) else 0.0
            points = []
            index += 2
            continue
        if word == "(" and layer is not None:
            x = words[index + 1]
            y = words[index + 2]
            x = points[-1][0] if x == "*" else float(x) / dbu
            y = points[-1][1] if y == "*" else float(y) / dbu
            if points:
                (x0, y0) = points[-1]
                half = width / 2
                shapes.append((layer, min(x0, x) - half, min(y0, y) - half, max(x0, x) + half, max(y0, y) + half))
            points.append((x, y))
            index += 3
            continue
        if layer is not None and points and re.match(r"^(via|VIA)", word):
            shapes.append(("via:" + word, points[-1][0], points[-1][1], points[-1][0], points[-1][1]))
        index += 1
    return shapes


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3 and outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3


def box_of(name, design, masters):
    master, place = design["components"][name]
    width, height = masters[master]["size"]
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


class Checker:
    def __init__(self):
        self.failed = 0

    def run(self, name, function):
        try:
            ok, detail = function()
        except Exception as error:
            ok, detail = False, f"could not run: {error!r}"
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if not ok:
            self.failed += 1


def main():
    parser = argparse.ArgumentParser(description="Hold a placed design to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, action="append", help="flow settings, later files overriding")
    parser.add_argument("--utilization-target", type=float, default=0.54, help="the specification's starting utilization")
    parser.add_argument("--die-max", type=float, default=42900.0, help="the specification's largest die in um2")
    parser.add_argument("--final", action="store_true", help="the routed design, held to the final utilization ceiling")
    arguments = parser.parse_args()

    print(f"reading {' and '.join(arguments.settings)} and {arguments.def_file}", flush=True)
    settings = read_settings(arguments.settings)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                                                      "asap7sc7p5t_28_SL_1x_220121a.lef")]
    lefs += [os.path.join(platform, name + ".lef") for name in sorted(set(MACRO_PATHS.values()))]
    masters = read_lefs(lefs)
    design = read_def(arguments.def_file)
    components = design["components"]
    die = design["die"]
    core = tuple(float(value) for value in settings["core_area"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    keep_size = float(settings["keepout_size"][0])
    keepout = (die[2] - keep_size, die[3] - keep_size, die[2], die[3])
    macros = {name: value for name, value in components.items() if masters[value[0]]["class"].startswith("BLOCK")}
    print(f"{len(components)} components, {len(design['nets'])} nets, {len(macros)} macros", flush=True)
    check = Checker()

    def settings_check():
        misses = []
        if float(settings["utilization"][0]) != arguments.utilization_target:
            misses.append(f"utilization is not {arguments.utilization_target}")
        if float(settings["aspect_ratio"][0]) != 1.5:
            misses.append("aspect ratio is not 1.5")
        if keep_size != 20.0:
            misses.append("keep-out is not 20 um")
        for key in ("signal_layers", "clock_layers"):
            low, high = settings[key]
            if LAYER_ORDER.index(high) > LAYER_ORDER.index("M7") or LAYER_ORDER.index(low) < 0:
                misses.append(f"{key} {low}-{high} leave M1 to M7")
        if settings["supply_layers"] != ["M8", "M9"]:
            misses.append("the mesh is not on M8 and M9")
        return not misses, "; ".join(misses) or f"utilization {arguments.utilization_target}, 1.5:1, 20 um keep-out, signals on M1 to M7"
    check.run("settings", settings_check)

    def outline_check():
        misses = []
        aspect = float(settings["aspect_ratio"][0])
        die_width = die[2] - die[0]
        die_height = die[3] - die[1]
        die_ratio = die_width / die_height
        if abs(die_ratio / aspect - 1) > 0.001:
            misses.append(f"die {die_width:.2f} x {die_height:.2f} um is {die_ratio:.3f}:1, not {aspect}:1 within 0.1%")
        planned = tuple(float(value) for value in settings["die_area"])
        if die_width * die_height > arguments.die_max:
            misses.append(f"die {die_width * die_height:.1f} um2 is over {arguments.die_max:.0f} um2")
        if any(abs(value - wanted) > 0.001 for value, wanted in zip(die, planned)):
            misses.append(f"die {die} um is not the settings' {planned} um")
        # read the core from the rows
        rows = design["rows"]
        if not rows:
            misses.append("no rows")
        else:
            heights = sorted({round(row[1], 3) for row in rows})
            row_height = min(upper - lower for lower, upper in zip(heights, heights[1:])) if len(heights) > 1 else 0.0
            span = (min(row[0] for row in rows), heights[0], max(row[0] + row[2] * row[3] for row in rows), heights[-1] + row_height)
            if any(abs(value - wanted) > 0.001 for value, wanted in zip(span, core)):
                misses.append(f"rows span {tuple(round(value, 3) for value in span)} um, not the settings' core {core} um")
        core_ratio = (core[2] - core[0]) / (core[3] - core[1])
        if abs(core_ratio - aspect) >= 0.02:
            misses.append(f"core is {core_ratio:.3f}:1")
        detail = (f"die {die_width:.2f} x {die_height:.2f} um ({die_ratio:.4f}:1, {die_width * die_height:.0f} um2), "
                  f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.2f} um ({core_ratio:.3f}:1, {core_area:.0f} um2)")
        return not misses, "; ".join(misses) or detail
    check.run("outline", outline_check)

    def utilization_check():
        cell_area = 0.0
        for name, (master, place) in components.items():
            kind = masters[master]["class"]
            if kind.startswith(FILL_CLASSES):
                continue
            width, height = masters[master]["size"]
            cell_area += width * height
        share = cell_area / core_area
        if arguments.final:
            ceiling = float(settings["final_utilization"][0])
            return share <= ceiling, f"{100 * share:.1f}% of {core_area:.0f} um2 after routing (at most {100 * ceiling:.0f}%)"
        target = float(settings["utilization"][0])
        tolerance = float(settings["utilization_tolerance"][0])
        return abs(share - target) <= tolerance, f"{100 * share:.1f}% of {core_area:.0f} um2 (target {100 * target:.0f}% +- {100 * tolerance:.0f})"
    check.run("utilization", utilization_check)

    def slvt_check():
        cells = [master for master, place in components.values()
                 if not masters[master]["class"].startswith(FILL_CLASSES + ("BLOCK",))]
        slvt = [master for master in cells if master.endswith("_SL")]
        share = len(slvt) / len(cells)
        cap = float(settings["slvt_cap"][0])
        return share <= cap, f"{len(slvt)} of {len(cells)} cells are SLVT ({100 * share:.1f}%, at most {100 * cap:.0f}%)"
    check.run("SLVT share", slvt_check)

    def keepout_check():
        misses = []
        cells = [name for name, (master, place) in components.items() if place and overlaps(box_of(name, design, masters), keepout)]
        if cells:
            misses.append(f"{len(cells)} cells inside, such as {cells[0]}")
        via_layers = design["vias"]
        low = []
        for shape in design["special"] + [route[1:] for route in design["routes"]]:
            layer = shape[0]
            layers = via_layers.get(layer[4:], re.findall(r"M\d", layer[4:])[:1]) if layer.startswith("via:") else [layer]
            if any(LAYER_ORDER.index(item) <= 3 for item in layers if item in LAYER_ORDER):
                box = shape[1:]
                if box[0] < keepout[2] and keepout[0] < box[2] and box[1] < keepout[3] and keepout[1] < box[3]:
                    low.append(layer)
        if low:
            misses.append(f"{len(low)} shapes below M5, such as on {low[0]}")
        pins = [name for name, pin in design["pins"].items() if pin["place"] and keepout[0] < pin["place"][0] and keepout[1] < pin["place"][1] and pin["layer"] != "M9"]
        if pins:
            misses.append(f"{len(pins)} pins inside")
        for kind in ("PLACEMENT", "M1", "M2", "M3", "M4"):
            if not any(blockage[0] == kind and covers(blockage[1], keepout) for blockage in design["blockages"]):
                misses.append(f"no {kind} blockage over it")
        return not misses, "; ".join(misses) or f"{keepout} um free of cells, pins and M1 to M4 shapes, with blockages"
    check.run("keep-out", keepout_check)

    def pins_check():
        misses = []
        middle = (die[0] + die[2]) / 2
        for name, pin in design["pins"].items():
            if pin["net"] in ("VDD", "VSS") or pin["place"] is None:
                continue
            x, y = pin["place"]
            base = re.sub(r"\[\d+\]$", "", name)
            side = "south" if y <= die[1] + 0.5 else "north" if y >= die[3] - 0.5 else "west" if x <= die[0] + 0.5 else "east"
            if base in ("clk", "cfg_clk"):
                wanted = side == "south" and abs(x - middle) <= 0.05 * (die[2] - die[0])
            elif base.startswith("m_axi_"):
                wanted = side == "south"
            elif base.startswith("s_axil_") or base in ("irq", "rst_n", "cfg_rst_n", "test_mode", "scan_en"):
                wanted = side == "west"
            elif base in ("scan_in", "scan_out"):
                wanted = side == "north" and x < keepout[0]
            else:
                wanted = False
            if not wanted:
                misses.append(f"{name} on the {side} edge at ({x:.2f}, {y:.2f})")
        return not misses, "; ".join(misses[:5]) or f"{len(design['pins'])} pins on their planned edges"
    check.run("pin sides", pins_check)

    def macros_check():
        misses = []
        found = {}
        for path, master in MACRO_PATHS.items():
            names = [name for name in macros if name == path + ".u_macro"]
            if len(names) != 1 or components[names[0]][0] != master:
                misses.append(f"{path} missing or not {master}")
                continue
            found[path] = names[0]
        if len(macros) != len(MACRO_PATHS):
            misses.append(f"{len(macros)} macros, {len(MACRO_PATHS)} planned")
        # Judge by the cells that take the read data, which carry the critical fan-out from the macros
        connected = defaultdict(list)
        for net, connections in design["nets"].items():
            for name, pin in connections:
                if name not in macros or masters[components[name][0]]["pins"].get(pin) != "OUTPUT":
                    continue
                for other, other_pin in connections:
                    if other not in (name, "PIN") and components[other][1]:
                        connected[name].append(box_of(other, design, masters))
        boxes = {path: box_of(name, design, masters) for path, name in found.items()}
        for path, name in found.items():
            box = boxes[path]
            orient = components[name][1][2]
            pins_east = orient in ("FN", "S")
            logic = connected[name]
            if not logic:
                misses.append(f"{path} has no readers")
                continue
            centre_x = sum((item[0] + item[2]) / 2 for item in logic) / len(logic)
            middle = (box[0] + box[2]) / 2
            facing = centre_x > middle if pins_east else centre_x < middle
            if not facing:
                misses.append(f"{path} ({orient}) has its pins {'east' if pins_east else 'west'} but its readers centred at x {centre_x:.1f}")
            if not covers(core, box):
                misses.append(f"{path} leaves the core")
            on_edge = abs(box[0] - core[0]) < 0.01 or abs(box[1] - core[1]) < 0.01 or abs(box[2] - core[2]) < 0.01 or abs(box[3] - core[3]) < 0.01
            for other_path, other in boxes.items():
                if other_path == path:
                    continue
                gap = max(other[0] - box[2], box[0] - other[2], other[1] - box[3], box[1] - other[3])
                spacing = float(settings["macro_spacing"][0])
                if gap < spacing - 0.01 and not on_edge:
                    misses.append(f"{path} is {gap:.2f} um from {other_path} and off the core edge")
        return not misses, "; ".join(misses[:6]) or "9 macros in the core, pins facing their readers, 10 um apart or on the edge"
    check.run("macros", macros_check)

    def fence_check():
        misses = []
        groups = [group for group in design["groups"].values() if group[0] in design["regions"]]
        if len(groups) != 1:
            return False, f"{len(groups)} fenced groups, one planned"
        region, members = groups[0]
        boxes = design["regions"][region]
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        if area > 0.10 * core_area:
            misses.append(f"fence is {100 * area / core_area:.1f}% of the core")
        pattern = settings["fence_members"][0]
        storage = [name for name, (master, place) in components.items()
                   if fnmatch.fnmatchcase(name, pattern) and re.match(r"^(SDF|DFF)", master)]
        if not storage:
            misses.append(f"no storage flops match {pattern}")
        outside = [name for name in storage if name not in members or not any(covers(box, box_of(name, design, masters)) for box in boxes)]
        if outside:
            misses.append(f"{len(outside)} storage flops outside it, such as {outside[0]}")
        return not misses, "; ".join(misses) or f"{len(storage)} storage flops in {area:.0f} um2 ({100 * area / core_area:.1f}% of the core)"
    check.run("register-file fence", fence_check)

    def chains_check():
        loads = defaultdict(list)
        driver = {}
        net_of = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                net_of[(inst, pin)] = net
                if inst == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        driver[net] = (inst, pin)
                    else:
                        loads[net].append((inst, pin))
                    continue
                direction = masters[components[inst][0]]["pins"].get(pin, "INPUT")
                if direction == "OUTPUT":
                    driver[net] = (inst, pin)
                else:
                    loads[net].append((inst, pin))

        def is_buffer(inst):
            return re.match(r"^(BUF|INV|HB|CKINV|CKBUF)", components[inst][0]) is not None

        def clock_of(inst):
            net = net_of.get((inst, "CLK"))
            for _ in range(64):
                source = driver.get(net)
                if source is None:
                    return None
                if source[0] == "PIN":
                    return source[1]
                master = components[source[0]][0]
                net = net_of.get((source[0], "CLK" if master.startswith("ICG") else "A"))
            return None

        def next_stops(net):
            stops = []
            stack = [net]
            seen = set()
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                for inst, pin in loads[current]:
                    if inst == "PIN":
                        if pin.startswith("scan_out"):
                            stops.append(("PIN", pin))
                    elif pin == "SI":
                        stops.append((inst, pin))
                    elif is_buffer(inst):
                        stack.append(net_of.get((inst, "Y")))
            return stops

        chains = int(settings["clk_chains"][0]) + 1
        scan_flops = {name for name, (master, place) in components.items() if master.startswith("SDF")}
        other_flops = [name for name, (master, place) in components.items() if re.match(r"^DFF", master)]
        lengths = []
        seen = set()
        misses = []
        for chain in range(chains):
            wanted = "clk" if chain < chains - 1 else "cfg_clk"
            stops = next_stops(net_of.get(("PIN", f"scan_in[{chain}]")))
            length = 0
            while True:
                flops = [stop for stop in stops if stop[0] != "PIN"]
                ends = [stop for stop in stops if stop[0] == "PIN"]
                if ends == [("PIN", f"scan_out[{chain}]")] and not flops:
                    break
                if len(flops) != 1 or ends:
                    misses.append(f"chain {chain} forks or breaks after {length} flops at {stops[:3]}")
                    break
                flop = flops[0][0]
                if flop in seen:
                    misses.append(f"chain {chain} revisits {flop}")
                    break
                seen.add(flop)
                if clock_of(flop) != wanted:
                    misses.append(f"chain {chain} holds {flop} on {clock_of(flop)}")
                    break
                length += 1
                stops = next_stops(net_of.get((flop, "QN")))
            lengths.append(length)
        core_lengths = lengths[:-1]
        if core_lengths and max(core_lengths) - min(core_lengths) > 1:
            misses.append(f"clk chains range from {min(core_lengths)} to {max(core_lengths)} flops")
        # a scan flop whose clock pin a tie cell holds (a spare) has no clock to shift with and stays off the chains
        def tied_clock(inst):
            source = driver.get(net_of.get((inst, "CLK")))
            return source is not None and source[0] != "PIN" and components[source[0]][0].startswith("TIE")
        tied = {name for name in scan_flops - seen if tied_clock(name)}
        if seen != scan_flops - tied:
            misses.append(f"{len(scan_flops - seen - tied)} scan flops on no chain")
        synchronizers = [name for name in other_flops if components[name][0].startswith("DFFASR")]
        if len(synchronizers) != 4 or len(other_flops) != 4:
            misses.append(f"{len(other_flops)} flops off the chains, of which {len(synchronizers)} reset synchronizer flops (4 planned)")
        detail = f"4 reset synchronizer flops and {len(tied)} scan flops with a tied clock off the chains, {chains} chains, clk lengths {min(core_lengths) if core_lengths else 0} to {max(core_lengths) if core_lengths else 0}, cfg_clk {lengths[-1] if lengths else 0}"
        return not misses, "; ".join(misses[:5]) or detail
    check.run("scan chains", chains_check)

    def layers_check():
        misses = []
        top = LAYER_ORDER.index("M7")
        for name, pin in design["pins"].items():
            if pin["net"] not in ("VDD", "VSS") and pin["layer"] and LAYER_ORDER.index(pin["layer"]) > top:
                misses.append(f"pin {name} on {pin['layer']}")
        for route in design["routes"]:
            layer = route[1]
            if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top:
                misses.append(f"net {route[0]} on {layer}")
                break
        return not misses, "; ".join(misses[:5]) or "signal pins and wires on M1 to M7"
    check.run("routing layers", layers_check)

    print(f"{check.failed} of 10 checks failed" if check.failed else "all 10 checks passed", flush=True)
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
