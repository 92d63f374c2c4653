#!/usr/bin/env python3
# Hand-off view check

import argparse
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import LAYER_ORDER, Checker, read_settings  # noqa: E402

# The tables are read at 20 ps transitions, about what the constraints' BUFx4 driver gives at these pins
TRANSITION = 20.0
EDGE_TOLERANCE = 0.01


def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif pin is None:
            continue
        elif words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            pins[pin]["shapes"].append((layer, *(float(value) for value in words[-4:])))
        elif words[0] == "END" and words[1:] == [pin]:
            pin = None
    if size is None:
        raise ValueError(f"{path} has no SIZE")
    return size, pins


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S).replace("\\\n", " ")
    root = {"type": "file", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    statement = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*([^;{}]*);|(\w+)\s*\(([^)]*)\)\s*;|\}')
    for match in statement.finditer(text):
        if match.group(1):
            group = {"type": match.group(1), "name": match.group(2).strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1]["attributes"][match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(5):
            stack[-1]["attributes"][match.group(5)] = match.group(6)
        else:
            stack.pop()
    if len(stack) != 1 or len(root["groups"]) != 1:
        raise ValueError(f"{path} does not hold one library")
    return root["groups"][0]


def numbers(text):
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', text)]


def read_liberty(path, load):
    library = parse_liberty(path)
    templates = {group["name"]: group for group in library["groups"] if group["type"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells")

    def lookup(table):
        if table["name"] == "scalar":
            return numbers(table["attributes"]["values"])[0][0]
        template = templates[table["name"]]
        axes = []
        for index in ("1", "2"):
            variable = template["attributes"].get(f"variable_{index}")
            if variable is None:
                continue
            points = numbers(table["attributes"].get(f"index_{index}") or template["attributes"][f"index_{index}"])[0]
            axes.append((points, load if variable == "total_output_net_capacitance" else TRANSITION))
        values = numbers(table["attributes"]["values"])
        if len(axes) == 1:
            axes.insert(0, ([0.0], 0.0))
        return interpolate(axes, values)

    pins = {}
    for group in walk(cells[0]):
        if group["type"] != "pin":
            continue
        arcs = []
        for timing in group["groups"]:
            if timing["type"] != "timing":
                continue
            tables = {table["type"]: lookup(table) for table in timing["groups"]}
            arcs.append({"type": timing["attributes"].get("timing_type", "combinational"),
                         "clock": timing["attributes"].get("related_pin"),
                         "early": "sdf_cond" in timing["attributes"], "tables": tables})
        pins[group["name"]] = {"direction": group["attributes"].get("direction"), "arcs": arcs}
    return {"name": library["name"], "voltage": float(library["attributes"]["nom_voltage"]), "pins": pins}


def walk(group):
    for child in group["groups"]:
        yield child
        yield from walk(child)


def interpolate(axes, values):
    (first, x), (second, y) = axes

    def bracket(points, value):
        if len(points) == 1:
            return 0, 0, 0.0
        upper = next((index for index, point in enumerate(points) if point >= value), len(points) - 1)
        upper = max(upper, 1)
        share = (value - points[upper - 1]) / (points[upper] - points[upper - 1])
        return upper - 1, upper, share

    low_row, high_row, row_share = bracket(first, x)
    low_column, high_column, column_share = bracket(second, y)

    def along(row):
        return values[row][low_column] + column_share * (values[row][high_column] - values[row][low_column])
    return along(low_row) + row_share * (along(high_row) - along(low_row))


def statements(path):
    buffer = ""
    for line in open(path):
        if line.lstrip().startswith("#"):
            continue
        buffer += " " + line.strip()
        if buffer.count("[") == buffer.count("]") and buffer.count("{") == buffer.count("}"):
            if buffer.strip():
                yield buffer.strip()
            buffer = ""


def ports_named(text):
    match = re.search(r"\[get_ports\s+(?:\{([^}]*)\}|(\S+?))\]", text)
    return (match.group(1) or match.group(2)).split()


def read_budgets(path):
    clocks = {}
    uncertainty = {}
    load = None
    variables = {}
    budgets = []
    for text in statements(path):
        words = text.split()
        if words[0] == "create_clock":
            clocks[words[words.index("-name") + 1]] = float(words[words.index("-period") + 1])
        elif words[0] == "set_clock_uncertainty" and text.endswith("[all_clocks]"):
            uncertainty[words[1]] = float(words[2])
        elif words[0] == "set_load" and text.endswith("[all_outputs]"):
            load = float(words[1])
        elif words[0] == "set" and "[at_mean_arrival" in text:
            variables[words[1]] = words[-1].rstrip("]")
        elif words[0] == "set" and "[get_ports" in text:
            variables[words[1]] = ports_named(text)
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = variables[words[1].replace("{*}$", "")]
            side = words[2]
            value = float(words[3])
            patterns = ports_named(text) if "[get_ports" in text else variables[words[4].lstrip("$")]
            budgets.append((words[0], side, clock, value, patterns))
    if load is None or not clocks or set(uncertainty) != {"-setup", "-hold"}:
        raise ValueError(f"{path} lacks clocks, uncertainties or an output load")
    return clocks, uncertainty, load, budgets


def matches(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def rtl_ports(path):
    ports = {}
    for line in open(path):
        match = re.match(r"\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", line)
        if not match:
            continue
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def pin_side(shapes, size):
    left = min(shape[1] for shape in shapes)
    bottom = min(shape[2] for shape in shapes)
    right = max(shape[3] for shape in shapes)
    top = max(shape[4] for shape in shapes)
    sides = []
    if bottom <= EDGE_TOLERANCE:
        sides.append("south")
    if top >= size[1] - EDGE_TOLERANCE:
        sides.append("north")
    if left <= EDGE_TOLERANCE:
        sides.append("west")
    if right >= size[0] - EDGE_TOLERANCE:
        sides.append("east")
    return (sides[0] if len(sides) == 1 else "inside" if not sides else "corner"), ((left + right) / 2, (bottom + top) / 2)


# Planned edges, as the floorplan check holds the placed design to them
def planned(name, side, centre, size, keepout):
    base = re.sub(r"\[\d+\]$", "", name)
    if base in ("clk", "cfg_clk"):
        return side == "south" and abs(centre[0] - size[0] / 2) <= 0.05 * size[0]
    if base.startswith("m_axi_"):
        return side == "south"
    if base.startswith("s_axil_") or base in ("irq", "rst_n", "cfg_rst_n", "test_mode", "scan_en"):
        return side == "west"
    if base in ("scan_in", "scan_out"):
        return side == "north" and centre[0] < size[0] - keepout
    return False


def corner(library):
    return library["name"].rsplit("_", 1)[-1].upper()


def insertion(library, clock):
    arcs = {arc["type"]: arc["tables"]["cell_rise"] for arc in library["pins"][clock]["arcs"] if "clock_tree_path" in arc["type"]}
    early = arcs["min_clock_tree_path"]
    late = arcs["max_clock_tree_path"]
    return early, late, (early + late) / 2


# Time a port against its budget at one corner, in ps; a positive margin fits
def port_timing(pin, budget, library, clocks, uncertainty):
    figures = []
    margins = {"setup": [], "hold": []}
    outputs = {}
    for arc in pin["arcs"]:
        clock = arc["clock"]
        if clock not in clocks or arc["type"] not in ("setup_rising", "hold_rising", "rising_edge"):
            continue
        latency = insertion(library, clock)[2]
        period = clocks[clock]
        tables = arc["tables"]
        if arc["type"] == "setup_rising":
            value = max(tables.get(key, -1e9) for key in ("rise_constraint", "fall_constraint"))
            figures.append(f"setup {value:.1f}")
            margins["setup"].append(period - value - latency - budget.get("max", period) - uncertainty["-setup"])
        elif arc["type"] == "hold_rising":
            value = max(tables.get(key, -1e9) for key in ("rise_constraint", "fall_constraint"))
            figures.append(f"hold {value:.1f}")
            margins["hold"].append(latency + budget.get("min", 0.0) - value - uncertainty["-hold"])
        else:
            delays = [tables[key] for key in ("cell_rise", "cell_fall") if key in tables]
            early, late = outputs.get(clock, (min(delays), max(delays)))
            outputs[clock] = (min(early, *delays), max(late, *delays))
    for clock, (early, late) in outputs.items():
        latency = insertion(library, clock)[2]
        figures.append(f"clock-to-output {early:.1f} to {late:.1f}")
        margins["hold"].append(early - latency + budget.get("min", 0.0) - uncertainty["-hold"])
        margins["setup"].append(clocks[clock] + latency - budget.get("max", clocks[clock]) - uncertainty["-setup"] - late)
    return " ".join(sorted(figures, reverse=True)), margins


def pin_tables(size, pins):
    groups = {}
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        side, centre = pin_side(pin["shapes"], size)
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        along = centre[0] if side in ("south", "north") else centre[1]
        groups.setdefault((side, base), []).append((along, bit, pin["shapes"][0][0]))
    for edge, direction in (("south", "west to east"), ("west", "south to north"), ("north", "west to east"), ("east", "south to north")):
        rows = []
        for (side, base), bits in sorted(groups.items(), key=lambda item: min(bit[0] for bit in item[1])):
            if side != edge:
                continue
            indices = [bit for along, bit, layer in sorted(bits)]
            label = base if indices[0] is None else f"{base}[{max(indices)}:{min(indices)}]" if len(indices) > 1 else f"{base}[{indices[0]}]"
            order = "" if len(indices) == 1 else "ascending" if indices == sorted(indices) else \
                "descending" if indices == sorted(indices, reverse=True) else "mixed"
            layers = "/".join(sorted({layer for along, bit, layer in bits}))
            rows.append((f"``{label}``", layers, f"{min(bit[0] for bit in bits):.2f}", f"{max(bit[0] for bit in bits):.2f}", order))
        if not rows:
            continue
        header = ("Pins", "Layer", "From (um)", "To (um)", "Bit order")
        widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
        rule = " ".join("=" * width for width in widths)
        print(f"\n{edge.capitalize()} edge, {direction}:\n\n{rule}")
        print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
        print(rule)
        for row in rows:
            print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        print(rule)


def main():
    parser = argparse.ArgumentParser(description="Check the LEF and Liberty views as an SoC reads them.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+")
    parser.add_argument("--rtl", default="rtl/schorl_ofe.sv")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--settings", action="append", help="flow settings, later files overriding (default: the block's)")
    parser.add_argument("--signoff", default="signoff/schorl_ofe.toml", help="sign-off configuration, for its allowed untimed ports")
    parser.add_argument("--pin-tables", action="store_true", help="print the pin tables of the integration notes instead")
    arguments = parser.parse_args()

    # read the views and what they must match
    if arguments.pin_tables:
        pin_tables(*read_lef(arguments.lef))
        return 0
    if not arguments.liberty:
        parser.error("the check needs the Liberty views")
    print(f"reading {arguments.lef}", flush=True)
    size, lef_pins = read_lef(arguments.lef)
    keepout = float(read_settings(arguments.settings or ["flow/settings.tcl"])["keepout_size"][0])
    clocks, uncertainty, load, budget_lines = read_budgets(arguments.sdc)
    print(f"reading {arguments.sdc}: {len(budget_lines)} port delays, clocks {clocks}, output load {load} fF", flush=True)
    libraries = []
    for path in arguments.liberty:
        print(f"reading {path}", flush=True)
        libraries.append(read_liberty(path, load))
    ports = rtl_ports(arguments.rtl)
    allowed = set()
    for entry in tomllib.load(open(arguments.signoff, "rb")).get("allow", []):
        if entry["what"] in ("constant_output", "unread_input"):
            allowed.update(entry["names"])
    signals = {name: pin for name, pin in lef_pins.items() if pin["use"] == "SIGNAL"}
    print(f"{len(ports)} RTL ports, {len(signals)} LEF signal pins, die {size[0]} x {size[1]} um", flush=True)
    check = Checker()

    def ports_check():
        misses = []
        for library in [{"name": "LEF", "pins": signals}] + libraries:
            names = set(library["pins"])
            for name in sorted(set(ports) - names)[:3]:
                misses.append(f"{name} missing from {library['name']}")
            for name in sorted(names - set(ports))[:3]:
                misses.append(f"{name} in {library['name']} but not in the RTL")
            turned = [name for name in sorted(names & set(ports)) if (library["pins"][name]["direction"] or "").lower() != ports[name]]
            misses += [f"{name} is an {ports[name]} in the RTL but not in {library['name']}" for name in turned[:3]]
        return not misses, "; ".join(misses) or f"{len(ports)} ports in the RTL, the LEF and {len(libraries)} Liberty views"
    check.run("ports", ports_check)

    def sides_check():
        misses = [f"{name} on the {pin_side(pin['shapes'], size)[0]} edge" for name, pin in signals.items()
                  if not pin["shapes"] or not planned(name, *pin_side(pin["shapes"], size), size, keepout)]
        return not misses, "; ".join(misses[:5]) or f"{len(signals)} pins on their planned edges"
    check.run("pin sides", sides_check)

    def layers_check():
        top = LAYER_ORDER.index("M7")
        misses = [f"{name} on {shape[0]}" for name, pin in signals.items() for shape in pin["shapes"]
                  if shape[0] not in LAYER_ORDER or LAYER_ORDER.index(shape[0]) > top]
        return not misses, "; ".join(misses[:5]) or "signal pins on M1 to M7"
    check.run("pin layers", layers_check)

    def corners_check():
        misses = []
        insertions = {library["name"]: {clock: insertion(library, clock) for clock in clocks} for library in libraries}
        for library in libraries:
            print(f"{library['name']}: {library['voltage']} V, insertion " +
                  ", ".join(f"{clock} {early:.1f} to {late:.1f} ps (middle {middle:.1f})"
                            for clock, (early, late, middle) in insertions[library["name"]].items()), flush=True)
        ranked = sorted(libraries, key=lambda library: library["voltage"])
        for slow, fast in zip(ranked, ranked[1:]):
            if slow["voltage"] == fast["voltage"]:
                misses.append(f"{slow['name']} and {fast['name']} share {slow['voltage']} V")
            for clock in clocks:
                if insertions[fast["name"]][clock][2] >= insertions[slow["name"]][clock][2]:
                    misses.append(f"{clock} is no faster in {fast['name']} than in {slow['name']}")
        return not misses, "; ".join(misses) or "each corner at its own voltage, faster corners with shorter insertion"
    check.run("corners", corners_check)

    def budgets_check():
        misses = []
        tightest = {}
        for name in sorted(ports, key=lambda port: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", port)]):
            budget = {}
            for command, side, clock, value, patterns in budget_lines:
                if any(matches(pattern, name) for pattern in patterns):
                    budget[side.lstrip("-")] = value
                    budget["clock"] = clock
            shapes = signals[name]["shapes"] if name in signals else []
            side = pin_side(shapes, size)[0] if shapes else "none"
            layer = shapes[0][0] if shapes else "none"
            if name in clocks:
                parts = ["clock"] + [f"{corner(library)} insertion {early:.1f} to {late:.1f}"
                                     for library in libraries for early, late, middle in [insertion(library, name)]]
                print(f"  {name:20} in  {side:6} {layer:4} " + " | ".join(parts), flush=True)
                continue
            parts = [f"budget {budget['max']:.0f} on {budget['clock']}" if budget else "no budget"]
            worst = {"setup": [], "hold": []}
            for library in libraries:
                if name not in library["pins"]:
                    continue
                figures, margins = port_timing(library["pins"][name], budget, library, clocks, uncertainty)
                parts.append(f"{corner(library)} {figures or 'untimed'}")
                if budget and not figures and name not in allowed:
                    misses.append(f"{name} untimed in {library['name']}")
                if budget:
                    for kind in worst:
                        worst[kind] += margins[kind]
            if budget and (worst["setup"] or worst["hold"]):
                parts.append("margin " + " ".join(f"{kind} {min(values):.1f}" for kind, values in worst.items() if values))
            print(f"  {name:20} {'in' if ports[name] == 'input' else 'out':3} {side:6} {layer:4} " + " | ".join(parts), flush=True)
            for kind, values in worst.items():
                if values and min(values) < 0:
                    misses.append(f"{name} misses its {kind} budget by {-min(values):.1f} ps")
                if values and (kind not in tightest or min(values) < tightest[kind][0]):
                    tightest[kind] = (min(values), name)
        detail = ", ".join(f"least {kind} margin {value:.1f} ps at {name}" for kind, (value, name) in tightest.items())
        return not misses, "; ".join(misses[:5]) or f"every budgeted port fits its budget at every corner ({detail})"
    check.run("budgets", budgets_check)

    print(f"{check.failed} of 5 checks failed" if check.failed else "all 5 checks passed", flush=True)
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
