#!/usr/bin/env python3
# Static IR drop comparison of two layouts

import argparse
import hashlib
import json
import math
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np


class InputError(Exception):
    pass


def say(text):
    print(text, flush=True)


def need(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing file: {path}")
    return path


# Yield the numbered lines of a file that must end with a whole line
def whole_lines(path):
    with open(need(path)) as handle:
        number = 0
        for number, line in enumerate(handle, 1):
            if not line.endswith("\n"):
                raise InputError(f"{path}:{number}: file ends inside a line (truncated?): {line.strip()[:80]}")
            yield number, line
        if number == 0:
            raise InputError(f"{path}: empty file")


DECIMAL = re.compile(r"^-?\d+\.\d+$")
SCIENTIFIC = re.compile(r"^-?\d+(\.\d+)?([eE][-+]?\d+)?$")


def number(text, pattern, path, line_number):
    if not pattern.match(text):
        raise InputError(f"{path}:{line_number}: unparsed number: {text[:40]}")
    return float(text)


def unescape(name):
    return name.replace("\\", "")


def classify(name, master, blocks):
    if master in blocks:
        return "macro"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith("FILLER"):
        return "filler"
    if master.startswith("DECAP"):
        return "decap"
    if name.startswith("spare_"):
        return "spare"
    return "functional"


CLASSES = ["functional", "spare", "macro", "tap", "filler", "decap"]


# Read masters from the LEF files the layout was exported with
def read_lefs(layout_tcl):
    text = need(layout_tcl).read_text()
    match = re.search(r'set ::so::lefs \[list ((?:"[^"]+" ?)+)\]', text)
    if not match:
        raise InputError(f"{layout_tcl}: no LEF list")
    sizes, blocks, outputs = {}, set(), {}
    for lef in re.findall(r'"([^"]+)"', match.group(1)):
        macro = pin = None
        for number, line in enumerate(need(lef).read_text().splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise InputError(f"{lef}:{number}: unparsed SIZE line")
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs.setdefault(macro, set()).add(pin)
            elif macro and words[:2] == ["END", macro]:
                macro = pin = None
    return sizes, blocks, outputs


# Read the placed instances and the power grid of a DEF
COMPONENT = re.compile(r"\s+- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;$")


def read_def(path):
    cells = {}
    escaped = {}
    sections = {"VIAS": [], "SPECIALNETS": [], "BLOCKAGES": []}
    units = None
    die = None
    state = None
    declared = None
    reached_nets = False
    for line_number, line in whole_lines(path):
        if state is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(v) for v in re.findall(r"-?\d+", line)]
                die = [v / units for v in values]
            elif line.startswith("COMPONENTS "):
                state, declared = "COMPONENTS", int(line.split()[1])
            elif line.split(" ")[0] in sections and not line.startswith("END"):
                state = line.split(" ")[0]
                sections[state].append(line)
            elif line.startswith("NETS "):
                reached_nets = True
                break
            continue
        if line.startswith("END " + state):
            if state in sections:
                sections[state].append(line)
            state = None
            continue
        if state == "COMPONENTS":
            match = COMPONENT.match(line)
            if not match:
                raise InputError(f"{path}:{line_number}: unparsed component line: {line.strip()[:120]}")
            name, master, _, x, y, orient = match.groups()
            cells[unescape(name)] = (master, int(x) / units, int(y) / units, orient)
            escaped[unescape(name)] = name
        else:
            sections[state].append(line)
    if units is None or die is None or not reached_nets:
        raise InputError(f"{path}: no UNITS, DIEAREA or NETS section")
    if declared is None or declared != len(cells):
        raise InputError(f"{path}: COMPONENTS declares {declared}, read {len(cells)}")
    return {"cells": cells, "escaped": escaped, "sections": sections, "units": units, "die": die}


# Summarize the special nets by layer and shape
SPECIAL = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \)(?: \( (\S+) (\S+) \))?(?: (\S+))?")


def grid_summary(lines):
    summary = {}
    net = None
    shapes = set()
    for line in lines:
        head = re.match(r"\s+- (\S+) ", line)
        if head:
            net = head.group(1)
        for match in SPECIAL.finditer(line):
            layer, width, shape = match.group(1), match.group(2), match.group(3)
            key = (net, layer, width, shape)
            summary[key] = summary.get(key, 0) + 1
            shapes.add((net,) + match.groups())
    return summary, shapes


def read_power(path):
    power = {}
    header = None
    for line_number, line in whole_lines(path):
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
                raise InputError(f"{path}:1: unexpected header")
            continue
        if len(fields) != len(header):
            raise InputError(f"{path}:{line_number}: {len(fields)} fields, {len(header)} expected")
        power[unescape(fields[0])] = number(fields[-1], SCIENTIFIC, path, line_number)
    return power


def read_supply(log):
    for line in need(log).read_text().splitlines():
        match = re.match(r"Supply voltage\s*:\s*(\S+) V", line)
        if match:
            return float(match.group(1))
    raise InputError(f"{log}: no supply voltage line")


def read_solver_total(log):
    for line in need(log).read_text().splitlines():
        match = re.match(r"Total power\s*:\s*(\S+) W", line)
        if match:
            return float(match.group(1))
    raise InputError(f"{log}: no total power line")


# Read a voltage map, one node for each instance terminal
def read_voltages(path, supply, is_power):
    names, xs, ys, drops = [], [], [], []
    for line_number, line in whole_lines(path):
        if line_number == 1:
            if line.strip() != "Instance,Terminal,Layer,X location,Y location,Voltage":
                raise InputError(f"{path}:1: unexpected header: {line.strip()}")
            continue
        fields = line.rstrip("\n").split(",")
        if len(fields) != 6:
            raise InputError(f"{path}:{line_number}: {len(fields)} fields: {line.strip()[:120]}")
        names.append(unescape(fields[0]))
        xs.append(number(fields[3], DECIMAL, path, line_number))
        ys.append(number(fields[4], DECIMAL, path, line_number))
        volts = number(fields[5], DECIMAL, path, line_number)
        drops.append((supply - volts if is_power else volts) * 1000.0)
    if not names:
        raise InputError(f"{path}: no nodes")
    return names, np.array(xs), np.array(ys), np.array(drops)


# Read the rail currents near given points
def read_currents(path, windows):
    found = [[] for _ in windows]
    for line_number, line in whole_lines(path):
        if line_number == 1:
            if not line.startswith("Node0 Layer,Node0 X location"):
                raise InputError(f"{path}:1: unexpected header: {line.strip()}")
            continue
        fields = line.rstrip("\n").split(",")
        if len(fields) != 7:
            raise InputError(f"{path}:{line_number}: {len(fields)} fields: {line.strip()[:120]}")
        x0, y0, x1, y1 = (number(fields[index], DECIMAL, path, line_number) for index in (1, 2, 4, 5))
        amps = number(fields[6], SCIENTIFIC, path, line_number)
        if fields[0] != fields[3] or fields[0] not in ("M1", "M2"):
            continue
        for index, (x, y) in enumerate(windows):
            if abs(y0 - y) < 0.2 and abs(y1 - y) < 0.2 and abs(x0 - x) < 3.0:
                found[index].append((fields[0], x0, x1, amps))
    return found


# Measure the nets that given instances drive
def driven_nets(path, instances, cells, outputs):
    wanted = {}
    for name, escaped in instances.items():
        for pin in outputs.get(cells[name][0], ()):
            wanted[f"( {escaped} {pin} )"] = name
    result = {}
    state = None
    current = None
    with open(need(path)) as handle:
        for line in handle:
            if state is None:
                if line.startswith("NETS "):
                    state = "NETS"
                continue
            if line.startswith("END NETS"):
                break
            head = re.match(r"\s+- (\S+) ", line)
            if head:
                current = {"net": head.group(1), "text": [line]}
            elif current is not None:
                current["text"].append(line)
            if current is not None and line.rstrip().endswith(";"):
                text = "".join(current["text"])
                for key, name in wanted.items():
                    if key in text:
                        result[name] = measure_net(current["net"], text, instances[name])
                current = None
    return result


def measure_net(net, text, driver):
    pins = [(a, b) for a, b in re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0]) if a != driver]
    length = 0.0
    for match in re.finditer(r"\( (-?\d+) (-?\d+) (?:-?\d+ )?\) \( (\S+) (\S+) (?:-?\d+ )?\)", text):
        x0, y0 = int(match.group(1)), int(match.group(2))
        x1 = x0 if match.group(3) == "*" else int(match.group(3))
        y1 = y0 if match.group(4) == "*" else int(match.group(4))
        length += abs(x1 - x0) + abs(y1 - y0)
    return {"net": unescape(net), "sinks": [unescape(f"{a}/{b}") for a, b in pins], "pins": len(pins) + 1,
            "length_um": length / 1000.0}


def percentile(values, share):
    return float(np.percentile(values, share)) if len(values) else float("nan")


# Match the nodes of one run to the nearest node of the other on the same rail row
class RowIndex:
    def __init__(self, xs, ys, drops):
        self.rows = {}
        keys = np.round(ys * 1000).astype(np.int64)
        order = np.lexsort((xs, keys))
        sorted_keys = keys[order]
        starts = np.flatnonzero(np.r_[True, sorted_keys[1:] != sorted_keys[:-1]])
        ends = np.r_[starts[1:], len(order)]
        for start, end in zip(starts, ends):
            chosen = order[start:end]
            self.rows[int(sorted_keys[start])] = (xs[chosen], drops[chosen])

    def nearest(self, xs, ys):
        distance = np.full(len(xs), np.inf)
        drop = np.full(len(xs), np.nan)
        keys = np.round(ys * 1000).astype(np.int64)
        for key in np.unique(keys):
            if int(key) not in self.rows:
                continue
            row_x, row_drop = self.rows[int(key)]
            members = np.flatnonzero(keys == key)
            position = np.searchsorted(row_x, xs[members])
            left = np.clip(position - 1, 0, len(row_x) - 1)
            right = np.clip(position, 0, len(row_x) - 1)
            left_gap = np.abs(xs[members] - row_x[left])
            right_gap = np.abs(xs[members] - row_x[right])
            pick = np.where(left_gap <= right_gap, left, right)
            distance[members] = np.minimum(left_gap, right_gap)
            drop[members] = row_drop[pick]
        return distance, drop


def cell_center(cell, sizes):
    master, x, y, orient = cell
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2.0, y + height / 2.0


def power_map(run, sizes, bin_um, shape):
    grid = np.zeros(shape)
    for name, cell in run["layout"]["cells"].items():
        if run["class"][name] == "macro":
            continue
        watts = run["power"].get(name, 0.0)
        if watts == 0.0:
            continue
        x, y = cell_center(cell, sizes)
        column = min(int(x // bin_um), shape[1] - 1)
        row = min(int(y // bin_um), shape[0] - 1)
        grid[row, column] += watts
    return grid


# Write an RGB image as PNG with zlib alone
def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def difference_panel(old, new, die, macros, span_mv, scale):
    width, height = int(math.ceil(die[2])), int(math.ceil(die[3]))

    def maximum(run_map):
        names, xs, ys, drops = run_map
        grid = np.full((height, width), -np.inf)
        columns = np.clip(xs.astype(int), 0, width - 1)
        rows = np.clip(ys.astype(int), 0, height - 1)
        np.maximum.at(grid, (rows, columns), drops)
        return grid

    before, after = maximum(old), maximum(new)
    known = np.isfinite(before) & np.isfinite(after)
    delta = np.zeros_like(before)
    delta[known] = after[known] - before[known]
    share = np.clip(delta / span_mv, -1.0, 1.0)
    image = np.full((height, width, 3), 255.0)
    red = share > 0
    blue = share < 0
    image[red, 1] = image[red, 2] = 255.0 * (1.0 - share[red])
    image[blue, 0] = image[blue, 1] = 255.0 * (1.0 + share[blue])
    image[~known] = (200, 200, 200)
    for x0, y0, x1, y1 in macros:
        for x in range(int(x0), min(int(x1) + 1, width)):
            for y in (int(y0), min(int(y1), height - 1)):
                image[y, x] = (0, 0, 0)
        for y in range(int(y0), min(int(y1) + 1, height)):
            for x in (int(x0), min(int(x1), width - 1)):
                image[y, x] = (0, 0, 0)
    image = image[::-1]
    return np.kron(image, np.ones((scale, scale, 1)))


def colour_bar(width, scale):
    share = np.linspace(-1.0, 1.0, width)
    bar = np.full((4 * scale, width, 3), 255.0)
    red = share > 0
    blue = share < 0
    bar[:, red, 1] = bar[:, red, 2] = 255.0 * (1.0 - share[red])
    bar[:, blue, 0] = bar[:, blue, 1] = 255.0 * (1.0 + share[blue])
    return bar


def load_run(label, build, sizes_cache):
    say(f"[{label}] reading {build}")
    signoff = Path(build) / "signoff" / "full"
    run = {"label": label, "build": Path(build)}
    run["report"] = json.loads(need(signoff / "report.json").read_text())
    sizes, blocks, outputs = read_lefs(signoff / "layout" / "export.tcl")
    sizes_cache.update(sizes)
    run["blocks"], run["outputs"] = blocks, outputs
    say(f"[{label}] reading the DEF")
    run["def_path"] = need(Path(build) / "flow" / "final.def")
    run["layout"] = read_def(run["def_path"])
    cells = run["layout"]["cells"]
    run["class"] = {name: classify(name, cell[0], blocks) for name, cell in cells.items()}
    say(f"[{label}] {len(cells)} instances")
    run["power"] = read_power(signoff / "power" / "instances.tsv")
    unmatched = set(run["power"]) ^ set(cells)
    if unmatched:
        raise InputError(f"{label}: {len(unmatched)} instances differ between power table and DEF, "
                         f"for example {sorted(unmatched)[0]}")
    run["solver_total_w"] = read_solver_total(signoff / "ir" / "VDD.log")
    run["supply"] = read_supply(signoff / "ir" / "VDD.log")
    run["maps"] = {}
    for net, is_power in (("VDD", True), ("VSS", False)):
        say(f"[{label}] reading the {net} voltage map")
        run["maps"][net] = read_voltages(signoff / "ir" / f"{net}.voltage.csv", run["supply"], is_power)
        covered = set(run["maps"][net][0])
        if covered != set(cells):
            unknown = sorted(covered - set(cells))[:1]
            raise InputError(f"{label} {net}: the map covers {len(covered & set(cells))} of {len(cells)} instances"
                             + (f" and names {unknown[0]}, which the DEF lacks" if unknown else ""))
    return run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="build folder of the earlier layout")
    parser.add_argument("--new", required=True, help="build folder of the later layout")
    parser.add_argument("--labels", nargs=2, default=["old", "new"])
    parser.add_argument("--bin", type=float, default=20.0, help="power bin size, um")
    parser.add_argument("--top", type=int, default=8)
    parser.add_argument("--png", help="drop difference map to write")
    parser.add_argument("--json", help="figures to write")
    arguments = parser.parse_args()

    sizes = {}
    old = load_run(arguments.labels[0], arguments.old, sizes)
    new = load_run(arguments.labels[1], arguments.new, sizes)
    runs = (old, new)
    figures = {}

    # compare sign-off figures
    say("\n== Sign-off figures")
    for run in runs:
        items = run["report"]["checks"]["ir"]["items"]
        for item in items:
            say(f"{run['label']:>12}  {item['name']}: {item['text']}")
        report = run["report"]["figures"]
        say(f"{run['label']:>12}  power {report['power_mw']:.2f} mW, macros {report['macro_power_mw']:.2f} mW, "
            f"solver total {run['solver_total_w'] * 1000:.2f} mW, supply {run['supply']} V, "
            f"placed cells {report['placed_cells']}")

    # count cells by class
    say("\n== Instances by class")
    say(f"{'class':<12}" + "".join(f"{run['label']:>14}" for run in runs))
    for name in CLASSES:
        say(f"{name:<12}" + "".join(f"{list(run['class'].values()).count(name):>14}" for run in runs))

    # compare the power grids
    say("\n== Power grid")
    summaries = []
    for run in runs:
        sections = run["layout"]["sections"]
        digest = {key: hashlib.sha256("".join(lines).encode()).hexdigest()[:16] for key, lines in sections.items()}
        summary, shapes = grid_summary(sections["SPECIALNETS"])
        summaries.append((summary, shapes))
        say(f"{run['label']:>12}  special nets {digest['SPECIALNETS']}, vias {digest['VIAS']}, "
            f"blockages {digest['BLOCKAGES']}, {len(shapes)} distinct shapes, {sum(summary.values())} in all")
    added = summaries[1][1] - summaries[0][1]
    removed = summaries[0][1] - summaries[1][1]
    say(f"shapes added {len(added)}, removed {len(removed)}")
    for key in sorted(set(summaries[0][0]) | set(summaries[1][0])):
        before, after = summaries[0][0].get(key, 0), summaries[1][0].get(key, 0)
        if before != after:
            say(f"  {key}: {before} -> {after}")
    sources = []
    for run in runs:
        text = need(run["build"] / "signoff" / "full" / "ir" / "VDD.tcl").read_text()
        match = re.search(r"^set ::so::sources (.*)$", text, re.M)
        ohms = re.search(r"^set ::so::ohms (.*)$", text, re.M)
        if not match or not ohms:
            raise InputError(f"{run['label']}: no sources or resistances in ir/VDD.tcl")
        sources.append((match.group(1), ohms.group(1)))
    say(f"solver supply points equal: {sources[0][0] == sources[1][0]}, "
        f"layer resistances equal: {sources[0][1] == sources[1][1]}")
    figures["grid_equal"] = not added and not removed

    # compare the drop maps
    for net in ("VDD", "VSS"):
        say(f"\n== {net} drop")
        figures[net] = {}
        for run, other in ((old, new), (new, old)):
            names, xs, ys, drops = run["maps"][net]
            classes = np.array([run["class"][name] for name in names])
            functional = classes == "functional"
            order = np.argsort(-drops)
            other_index = RowIndex(*other["maps"][net][1:])
            distance, other_drop = other_index.nearest(xs[order[:arguments.top]], ys[order[:arguments.top]])
            say(f"[{run['label']}] {len(names)} nodes, worst {drops.max():.3f} mV, mean {drops.mean():.3f} mV, "
                f"median {np.median(drops):.3f} mV, 99.9th percentile {percentile(drops, 99.9):.3f} mV")
            say(f"[{run['label']}] worst over functional cells {drops[functional].max():.3f} mV, "
                f"mean {drops[functional].mean():.3f} mV")
            say(f"  {'instance':<40} {'master':<24} {'class':<10} {'x':>8} {'y':>8} {'mV':>7} "
                f"{other['label'] + ' mV':>15} {'gap um':>7}")
            for rank, index in enumerate(order[:arguments.top]):
                master = run["layout"]["cells"][names[index]][0]
                say(f"  {names[index][:40]:<40} {master:<24} {classes[index]:<10} {xs[index]:>8.3f} "
                    f"{ys[index]:>8.3f} {drops[index]:>7.3f} {other_drop[rank]:>15.3f} {distance[rank]:>7.3f}")
            worst_functional = order[functional[order]][0]
            figures[net][run["label"]] = {
                "worst_mv": float(drops.max()), "mean_mv": float(drops.mean()),
                "worst_functional_mv": float(drops[worst_functional]),
                "worst_instance": names[order[0]], "worst_x": float(xs[order[0]]), "worst_y": float(ys[order[0]]),
                "by_class": {name: float(drops[classes == name].max()) for name in CLASSES
                             if np.any(classes == name)}}
            by_class = ", ".join(f"{name} {value:.3f}" for name, value in figures[net][run["label"]]["by_class"].items())
            say(f"[{run['label']}] worst by class, mV: {by_class}")

        # match every new node to the nearest old node on its row
        names, xs, ys, drops = new["maps"][net]
        distance, before = RowIndex(*old["maps"][net][1:]).nearest(xs, ys)
        near = distance <= 0.5
        delta = drops[near] - before[near]
        classes = np.array([new["class"][name] for name in names])
        say(f"nodes of {new['label']} with a node of {old['label']} within 0.5 um on the same row: "
            f"{near.sum()} of {len(names)}")
        for name in CLASSES:
            members = classes == name
            if members.any():
                say(f"  {name:<10} {int((near & members).sum()):>7} of {int(members.sum()):>7} matched")
        say(f"change at matched nodes, mV: median {np.median(delta):+.3f}, 1st percentile "
            f"{percentile(delta, 1):+.3f}, 99th percentile {percentile(delta, 99):+.3f}, "
            f"least {delta.min():+.3f}, most {delta.max():+.3f}")
        most = np.flatnonzero(near)[np.argsort(-delta)[:arguments.top]]
        for index in most:
            say(f"  rose {drops[index] - before[index]:+.3f} mV at {names[index][:40]} "
                f"({xs[index]:.3f}, {ys[index]:.3f}): {before[index]:.3f} -> {drops[index]:.3f}")
        figures[net]["matched_change_mv"] = {"median": float(np.median(delta)), "max": float(delta.max()),
                                             "min": float(delta.min())}

        # histogram the drop
        top = math.ceil(max(run["maps"][net][3].max() for run in runs))
        edges = np.arange(0, top + 1, 1.0)
        say(f"histogram, nodes per 1 mV bin (all, and functional cells alone)")
        say(f"  {'mV':<9}" + "".join(f"{run['label'] + ' all':>16}{run['label'] + ' func':>16}" for run in runs))
        counts = []
        for run in runs:
            names, xs, ys, drops = run["maps"][net]
            functional = np.array([run["class"][name] == "functional" for name in names])
            counts.append((np.histogram(drops, edges)[0], np.histogram(drops[functional], edges)[0]))
        for bin_index in range(len(edges) - 1):
            say(f"  {edges[bin_index]:>2.0f} to {edges[bin_index + 1]:<3.0f}"
                + "".join(f"{all_counts[bin_index]:>16}{func_counts[bin_index]:>16}" for all_counts, func_counts in counts))

    # compare the power per class and per region
    say("\n== Power")
    say(f"{'class':<12}" + "".join(f"{run['label'] + ' mW':>16}" for run in runs))
    for name in CLASSES:
        say(f"{name:<12}" + "".join(
            f"{sum(w for i, w in run['power'].items() if run['class'][i] == name) * 1000:>16.3f}" for run in runs))
    say(f"{'total':<12}" + "".join(f"{sum(run['power'].values()) * 1000:>16.3f}" for run in runs))
    die = old["layout"]["die"]
    shape = (int(math.ceil(die[3] / arguments.bin)), int(math.ceil(die[2] / arguments.bin)))
    maps = [power_map(run, sizes, arguments.bin, shape) for run in runs]
    change = maps[1] - maps[0]
    say(f"standard-cell power in {arguments.bin:g} x {arguments.bin:g} um bins ({shape[1]} x {shape[0]}), "
        f"macros left out")
    say(f"largest bin {maps[0].max() * 1e6:.1f} uW and {maps[1].max() * 1e6:.1f} uW; "
        f"change per bin from {change.min() * 1e6:+.1f} to {change.max() * 1e6:+.1f} uW")
    for flat in np.argsort(-np.abs(change), axis=None)[:arguments.top]:
        row, column = np.unravel_index(flat, shape)
        say(f"  bin x {column * arguments.bin:g}-{(column + 1) * arguments.bin:g}, "
            f"y {row * arguments.bin:g}-{(row + 1) * arguments.bin:g}: "
            f"{maps[0][row, column] * 1e6:.1f} -> {maps[1][row, column] * 1e6:.1f} uW")
    figures["power_bins_uw"] = {"largest_change": float(np.abs(change).max() * 1e6)}

    # list the strongest standard cells and the drop at each
    say("\n== Strongest standard cells")
    for run in runs:
        worst_at = {}
        for net in ("VDD", "VSS"):
            names, xs, ys, drops = run["maps"][net]
            table = worst_at.setdefault(net, {})
            for name, drop in zip(names, drops):
                if drop > table.get(name, -1.0):
                    table[name] = drop
        cells = run["layout"]["cells"]
        strongest = sorted(((watts, name) for name, watts in run["power"].items()
                            if run["class"][name] != "macro"), reverse=True)[:arguments.top]
        say(f"[{run['label']}] {'uW':>7}  {'instance':<28} {'master':<22} {'x':>8} {'y':>8} {'VDD mV':>7} {'VSS mV':>7}")
        for watts, name in strongest:
            master, x, y, orient = cells[name]
            say(f"{'':>{len(run['label']) + 3}}{watts * 1e6:>7.2f}  {name[:28]:<28} {master:<22} {x:>8.3f} {y:>8.3f} "
                f"{worst_at['VDD'].get(name, float('nan')):>7.3f} {worst_at['VSS'].get(name, float('nan')):>7.3f}")

    # look at the cells and rail currents around each worst node
    say("\n== Around the worst nodes")
    points = []
    for net in ("VDD", "VSS"):
        for run in runs:
            entry = figures[net][run["label"]]
            points.append((net, run["label"], entry["worst_x"], entry["worst_y"]))
    shapes = summaries[1][1]
    for net, label, x, y in points:
        key = str(round(y * new["layout"]["units"]))
        spans = [(int(item[4]), int(item[6])) for item in shapes
                 if item[0] == net and item[1] == "M1" and item[3] == "FOLLOWPIN" and item[5] == key
                 and item[6] not in (None, "*") and int(item[4]) <= x * 1000 <= int(item[6])]
        if not spans:
            say(f"  {net} at ({x:.3f}, {y:.3f}): no M1 rail found")
            continue
        start, end = spans[0]
        taps = sorted(int(item[4]) for item in shapes if item[0] == net and item[1] == "M2" and item[5] == key
                      and item[8] and item[8].startswith("VIA23") and start <= int(item[4]) <= end)
        nearest = min((abs(tap / 1000 - x) for tap in taps), default=float("nan"))
        say(f"  {net} rail at y {y:.3f} ({label} worst): runs x {start / 1000:.3f} to {end / 1000:.3f}, "
            f"taps up to the straps at x {', '.join(f'{tap / 1000:.3f}' for tap in taps) or 'none'}; "
            f"nearest {nearest:.3f} um from the worst node")
    radius = 2.0
    drivers = {run["label"]: {} for run in runs}
    for net, label, x, y in points:
        if net != "VDD":
            continue
        for run in runs:
            nearby = []
            for name, cell in run["layout"]["cells"].items():
                center = cell_center(cell, sizes)
                if abs(center[0] - x) <= radius and abs(center[1] - y) <= radius:
                    nearby.append((run["power"].get(name, 0.0), name, cell))
            nearby.sort(reverse=True)
            total = sum(item[0] for item in nearby)
            say(f"[{run['label']}] within {radius:g} um of the {label} worst VDD node ({x:.3f}, {y:.3f}): "
                f"{len(nearby)} cells, {total * 1e6:.2f} uW")
            for watts, name, cell in nearby[:3]:
                say(f"    {watts * 1e6:8.2f} uW  {name[:40]:<40} {cell[0]:<24} ({cell[1]:.3f}, {cell[2]:.3f})")
            watts, name, cell = nearby[0]
            drivers[run["label"]][name] = run["layout"]["escaped"][name]
    for run in runs:
        say(f"[{run['label']}] reading the nets of the strongest cells there")
        nets = driven_nets(run["def_path"], drivers[run["label"]], run["layout"]["cells"], run["outputs"])
        for name in drivers[run["label"]]:
            if name not in nets:
                raise InputError(f"{run['label']}: no net driven by {name}")
            found = nets[name]
            say(f"[{run['label']}] {name} drives {found['net']}: {found['pins'] - 1} sinks, {found['length_um']:.1f} um routed, "
                f"{run['power'][name] * 1e6:.2f} uW")
            say(f"      sinks: {', '.join(found['sinks'][:10])}")
    for net in ("VDD", "VSS"):
        windows = [(x, y) for point_net, label, x, y in points if point_net == net]
        for run in runs:
            say(f"[{run['label']}] reading the {net} rail currents")
            found = read_currents(run["build"] / "signoff" / "full" / "ir" / f"{net}.current.csv", windows)
            for (x, y), segments in zip(windows, found):
                largest = max((abs(item[3]) for item in segments), default=float("nan"))
                say(f"[{run['label']}] {net} M1/M2 rail segments within 3 um of ({x:.3f}, {y:.3f}): {len(segments)}, "
                    f"largest current {largest * 1e6:.2f} uA")

    # draw the drop difference
    if arguments.png:
        say(f"\n== Writing {arguments.png}")
        macros = []
        for name, cell in old["layout"]["cells"].items():
            if old["class"][name] == "macro":
                width, height = sizes[cell[0]]
                macros.append((cell[1], cell[2], cell[1] + width, cell[2] + height))
        scale = 4
        span = 2.0
        panels = [difference_panel(old["maps"][net], new["maps"][net], die, macros, span, scale)
                  for net in ("VDD", "VSS")]
        gap = np.full((6 * scale, panels[0].shape[1], 3), 255.0)
        bar = colour_bar(panels[0].shape[1], scale)
        write_png(arguments.png, np.concatenate([panels[0], gap, panels[1], gap, bar], axis=0))
        say(f"VDD above, VSS below; red is a higher drop in {new['label']}, blue a lower one, full colour at "
            f"{span:g} mV, grey where either run has no node")

    if arguments.json:
        Path(arguments.json).write_text(json.dumps(figures, indent=1))
    say("\ndone")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(2)
