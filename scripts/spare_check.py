#!/usr/bin/env python3
# Spare-cell check of the routed layout

import argparse
import math
import os
import re
import sys
import time
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "schorl_ofe"
CELL_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")
TIE_LOW = "TIELOx1_ASAP7_75t_R"
TIE_HIGH = "TIEHIx1_ASAP7_75t_R"
SPARE_MASTERS = {
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "and2": "AND2x2_ASAP7_75t_R",
    "or2": "OR2x2_ASAP7_75t_R",
    "inv_x2": "INVx2_ASAP7_75t_R",
    "inv_x4": "INVx4_ASAP7_75t_R",
    "buf_x2": "BUFx2_ASAP7_75t_R",
    "buf_x4": "BUFx4_ASAP7_75t_R",
    "ao22": "AO22x1_ASAP7_75t_R",
    "xor2": "XOR2x1_ASAP7_75t_R",
    "aoi21": "AOI21x1_ASAP7_75t_R",
    "oai21": "OAI21x1_ASAP7_75t_R",
    "flop_a": "SDFHx1_ASAP7_75t_R",
    "flop_b": "SDFHx1_ASAP7_75t_R",
}
# tie kinds, each with its master and the suffix of the net it drives
TIE_KINDS = {"tie_a": (TIE_LOW, "lo_a"), "tie_b": (TIE_LOW, "lo_b")}
LOW_HIGH_TIES = {"tie_lo": (TIE_LOW, "lo"), "tie_hi": (TIE_HIGH, "hi")}
SPARE_NAME = re.compile(r"spare_(g\d+)_(\w+)")
REACH_SHOWN = 20

# DEF sections that the checks do not read
SKIPPED_SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "STYLES", "PINS", "PINPROPERTIES",
                    "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "FILLS", "SLOTS", "BEGINEXT")
HEADER_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                     "GCELLGRID", "HISTORY", "TECHNOLOGY", "COMPONENTMASKSHIFT")

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)((?:\s+\+.*?)?)\s*;")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(F?[NSEW])")
COMPONENT_OPTION = re.compile(r"\+\s*(?:SOURCE\s+\w+|(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*-?\d+\s+-?\d+\s*\)\s*F?[NSEW]"
                              r"|UNPLACED|WEIGHT\s+\d+|REGION\s+\S+|EEQMASTER\s+\S+|GENERATE\s+\S+(?:\s+\S+)?"
                              r"|HALO(?:\s+SOFT)?(?:\s+-?\d+){4}|ROUTEHALO\s+\d+\s+\S+\s+\S+|MASKSHIFT\s+\d+"
                              r"|PROPERTY\s+\S+\s+(?:\"[^\"]*\"|\S+))\s*")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
REGION = re.compile(r"-\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\)){2,})((?:\s*\+\s*TYPE\s+(?:FENCE|GUARD))?)"
                    r"((?:\s*\+\s*PROPERTY\s+\S+\s+\S+)*)\s*;")
BLOCKAGE = re.compile(r"-\s+(PLACEMENT|LAYER\s+\S+)((?:\s*\+\s*(?:SOFT|PARTIAL\s+[\d.]+|COMPONENT\s+\S+|PUSHDOWN"
                      r"|EXCEPTPGNET|FILLS|SPACING\s+\d+|DESIGNRULEWIDTH\s+\d+|MASK\s+\d+))*)"
                      r"((?:\s*(?:RECT(?:\s*\(\s*-?\d+\s+-?\d+\s*\)){2}|POLYGON(?:\s*\(\s*-?\d+\s+-?\d+\s*\)){3,}))+)\s*;")

IDENTIFIER = re.compile(r"[A-Za-z_][\w$]*")
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*", re.S)
PIN = re.compile(r"\s*\.(\w+)\s*\(([^()]*)\)\s*(,|$)")
DECLARATION = re.compile(r"\s*(input|output|inout|wire|tri|supply0|supply1)\s+(?:(?:wire|reg|signed)\s+)*"
                         r"(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.*)", re.S)
ASSIGN = re.compile(r"\s*assign\s+(.*?)\s*=\s*(.*)", re.S)
TERM = re.compile(r"\s*(?:(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?"
                  r"|(\d+)\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)\s*(?:,|$)")
NAME_LIST = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(?:,|$)")


class ParseError(Exception):
    pass


def say(text):
    sys.stdout.write(text + "\n")
    sys.stdout.flush()


def platform_lef_folder():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise ParseError("FLOW_HOME is not set, so the kit LEFs cannot be found")
    return os.path.join(home, "platforms", "asap7", "lef")


def default_lefs():
    return [os.path.join(platform_lef_folder(), name) for name in CELL_LEFS]


# LEF masters

def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ParseError(f"LEF {path} is missing")
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                pin = None
                masters[name] = {"class": "", "size": None, "pins": {}, "lef": path}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                if masters[name]["size"] is None:
                    raise ParseError(f"LEF {path}: macro {name} has no SIZE")
                name = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                masters[name]["pins"][pin] = None
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(";").strip()
            elif words[0] == "SIZE" and pin is None:
                if len(words) < 4 or words[2] != "BY":
                    raise ParseError(f"LEF {path}: cannot read {line.strip()}")
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1].rstrip(";")
    return masters


def complete_lefs(masters, needed):
    """Add the platform's macro LEF of every master that the cell LEFs lack."""
    missing = sorted(set(needed) - set(masters))
    for master in missing:
        path = os.path.join(platform_lef_folder(), master + ".lef")
        if not os.path.isfile(path):
            raise ParseError(f"no LEF for master {master} (looked for {path})")
        masters.update(read_lefs([path]))
        if master not in masters:
            raise ParseError(f"{path} does not define {master}")
    return masters


def footprint(masters, master, x, y, orient):
    """Return the cell's box in um from its DEF origin, which is the lower left after orientation."""
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# DEF layout

class Layout:
    def __init__(self, path, nets=False):
        self.path = path
        self.dbu = None
        self.design = None
        self.die = None
        self.rows = []
        self.regions = {}
        self.blockages = []
        self.components = {}
        self.declared_components = None
        self.clock_nets = {}
        self.read_nets = nets
        self.read(path)

    def read(self, path):
        if not os.path.isfile(path):
            raise ParseError(f"DEF {path} is missing")
        section = None
        buffer = ""
        ended = False
        number = 0
        net = None
        for number, line in enumerate(open(path), 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if ended:
                raise ParseError(f"{path}:{number}: text after END DESIGN")

            # skip sections that are not read
            if section in SKIPPED_SECTIONS:
                if section == "NETS" and self.read_nets:
                    net = self.net_line(text, net)
                if section == "BEGINEXT":
                    if text.startswith("ENDEXT"):
                        section = None
                elif text.startswith("END ") and text.split()[1] == section:
                    section = None
                continue

            # read statements of the sections that are used
            if section is not None:
                if text.startswith("END ") and not buffer:
                    if text.split()[1] != section:
                        raise ParseError(f"{path}:{number}: {text} inside {section}")
                    section = None
                    continue
                buffer = f"{buffer} {text}" if buffer else text
                if not buffer.endswith(";"):
                    continue
                statement, buffer = buffer, ""
                self.section_statement(section, statement, number)
                continue

            words = text.split()
            if words[0] in SKIPPED_SECTIONS or words[0] in ("REGIONS", "COMPONENTS", "BLOCKAGES"):
                section = words[0]
                if section == "COMPONENTS":
                    self.declared_components = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "DESIGN":
                ended = True
                continue
            if words[0] not in HEADER_STATEMENTS or not text.endswith(";"):
                raise ParseError(f"{path}:{number}: cannot read {text[:120]}")
            self.header_statement(words, text, number)

        if not ended:
            raise ParseError(f"{path}: no END DESIGN, the file is cut short")
        if section is not None:
            raise ParseError(f"{path}: section {section} has no END")
        if self.dbu is None or self.die is None:
            raise ParseError(f"{path}: no UNITS or DIEAREA")
        if self.declared_components is None:
            raise ParseError(f"{path}: no COMPONENTS section")
        if self.declared_components != len(self.components):
            raise ParseError(f"{path}: COMPONENTS declares {self.declared_components} but lists {len(self.components)}")

    def header_statement(self, words, text, number):
        if words[0] == "UNITS":
            self.dbu = float(words[3])
        elif words[0] == "DESIGN":
            self.design = words[1]
        elif words[0] == "DIEAREA":
            points = [(int(x), int(y)) for x, y in POINT.findall(text)]
            if len(points) < 2:
                raise ParseError(f"{self.path}:{number}: cannot read {text}")
            self.die = tuple(value / self.dbu for value in (min(p[0] for p in points), min(p[1] for p in points),
                                                            max(p[0] for p in points), max(p[1] for p in points)))
        elif words[0] == "ROW":
            match = re.fullmatch(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(F?[NSEW])"
                                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;", text)
            if not match:
                raise ParseError(f"{self.path}:{number}: cannot read {text}")
            name, site, x, y, orient, count, _, step, _ = match.groups()
            self.rows.append((name, site, int(x) / self.dbu, int(y) / self.dbu, orient,
                              int(count or 1), int(step or 0) / self.dbu))

    def section_statement(self, section, statement, number):
        if section == "COMPONENTS":
            match = COMPONENT.fullmatch(statement)
            if not match or COMPONENT_OPTION.sub("", match.group(3)).strip():
                raise ParseError(f"{self.path}:{number}: cannot read component {statement[:160]}")
            name = match.group(1).replace("\\", "")
            placed = PLACEMENT.search(match.group(3))
            if placed:
                status, x, y, orient = placed.groups()
                self.components[name] = (match.group(2), status, int(x) / self.dbu, int(y) / self.dbu, orient)
            else:
                status = "UNPLACED" if "UNPLACED" in match.group(3) else "NONE"
                self.components[name] = (match.group(2), status, None, None, None)
        elif section == "REGIONS":
            match = REGION.fullmatch(statement)
            if not match:
                raise ParseError(f"{self.path}:{number}: cannot read region {statement[:160]}")
            points = [(int(x) / self.dbu, int(y) / self.dbu) for x, y in POINT.findall(match.group(2))]
            if len(points) % 2:
                raise ParseError(f"{self.path}:{number}: region {match.group(1)} has an odd number of points")
            boxes = [(min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))
                     for a, b in zip(points[0::2], points[1::2])]
            kind = match.group(3).split()[-1] if match.group(3).strip() else "NONE"
            self.regions[match.group(1)] = (kind, boxes)
        elif section == "BLOCKAGES":
            match = BLOCKAGE.fullmatch(statement)
            if not match:
                raise ParseError(f"{self.path}:{number}: cannot read blockage {statement[:160]}")
            kind = match.group(1).split()
            for shape in re.findall(r"(RECT|POLYGON)((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", match.group(3)):
                points = [(int(x) / self.dbu, int(y) / self.dbu) for x, y in POINT.findall(shape[1])]
                box = (min(p[0] for p in points), min(p[1] for p in points),
                       max(p[0] for p in points), max(p[1] for p in points))
                self.blockages.append((kind[0], kind[1] if len(kind) > 1 else None, match.group(2).strip(), box))

    def net_line(self, text, net):
        """Follow the NETS section for clock nets, keeping the connections of those only."""
        if text.startswith("- "):
            head = text.split(" + ", 1)
            name = head[0].split()[1].replace("\\", "")
            net = [name, re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]), len(head) > 1, False]
        elif net is None:
            return None
        elif not net[2] and text.startswith("("):
            head = text.split(" + ", 1)
            net[1] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
            net[2] = len(head) > 1
        else:
            net[2] = True
        if "+ USE CLOCK" in text:
            net[3] = True
        if text.endswith(";"):
            if net[3]:
                self.clock_nets[net[0]] = [(instance.replace("\\", ""), pin) for instance, pin in net[1]]
            return None
        return net

    def core(self):
        if not self.rows:
            raise ParseError(f"{self.path}: no rows")
        heights = sorted({round(row[3], 4) for row in self.rows})
        steps = [upper - lower for lower, upper in zip(heights, heights[1:])]
        height = min(steps) if steps else None
        if height is None:
            raise ParseError(f"{self.path}: one row only, the row height is unknown")
        return (min(row[2] for row in self.rows), heights[0],
                max(row[2] + row[5] * row[6] for row in self.rows), heights[-1] + height), height


# Verilog netlist

def normal_name(name):
    name = name.strip()
    if name.startswith("\\") and IDENTIFIER.fullmatch(name[1:]):
        return name[1:]
    return name


def shown(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, keep):
        self.path = path
        self.keep = keep
        self.ranges = {}
        self.ports = set()
        self.port_bits = set()
        self.masters = {}
        self.pins = {}
        self.connections = defaultdict(list)
        self.module = None
        self.read(path)

    def statements(self, path):
        rest = ""
        with open(path) as handle:
            while True:
                chunk = handle.read(1 << 22)
                if not chunk:
                    break
                parts = (rest + chunk).split(";")
                rest = parts.pop()
                yield from parts
        yield rest

    def read(self, path):
        if not os.path.isfile(path):
            raise ParseError(f"netlist {path} is missing")
        ended = False
        header = None
        for statement in self.statements(path):
            if "/" in statement and re.search(r"(?<!\S)(?://|/\*)|^\s*(?://|/\*)", statement, re.M):
                raise ParseError(f"{path}: comments are not read: {statement.strip()[:120]}")
            text = statement.strip()
            if not text:
                continue
            if ended:
                raise ParseError(f"{path}: text after endmodule: {text[:120]}")
            if header is None:
                match = re.fullmatch(r"module\s+(\S+)\s*\((.*)\)", text, re.S)
                if not match:
                    raise ParseError(f"{path}: the netlist does not begin with a module: {text[:120]}")
                self.module = match.group(1)
                header = [normal_name(name) for name in self.names_of(match.group(2))]
                continue
            if text.startswith("endmodule"):
                if text != "endmodule":
                    raise ParseError(f"{path}: more than one module, a flat netlist is expected: {text[:120]}")
                ended = True
                continue
            word = IDENTIFIER.match(text)
            word = word.group(0) if word else ""
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"):
                self.declare(text)
            elif word == "assign":
                self.assign(text)
            else:
                self.instance(text)
        if not ended:
            raise ParseError(f"{path}: no endmodule, the file is cut short")
        missing = [name for name in header if name not in self.ports]
        if missing:
            raise ParseError(f"{path}: ports without a direction: {', '.join(missing[:5])}")
        for name in self.ports:
            self.port_bits.update(self.bits(name))

    def names_of(self, text):
        names = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = NAME_LIST.match(text, position)
            if not match or match.end() == position:
                raise ParseError(f"{self.path}: cannot read the names in {text[position:position + 120]}")
            names.append(match.group(1))
            position = match.end()
        return names

    def declare(self, text):
        match = DECLARATION.fullmatch(text)
        if not match:
            raise ParseError(f"{self.path}: cannot read declaration {text[:120]}")
        for name in self.names_of(match.group(4)):
            name = normal_name(name)
            if match.group(2) is not None:
                self.ranges[name] = (int(match.group(2)), int(match.group(3)))
            if match.group(1) in ("input", "output", "inout"):
                self.ports.add(name)

    def bits(self, expression):
        """Return the nets of an expression, with None for a constant bit."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            if not expression.endswith("}") or "{" in expression[1:]:
                raise ParseError(f"{self.path}: cannot read concatenation {expression[:120]}")
            expression = expression[1:-1]
        result = []
        position = 0
        while position < len(expression):
            match = TERM.match(expression, position)
            if not match or match.end() == position:
                raise ParseError(f"{self.path}: cannot read net expression {expression[position:position + 120]}")
            position = match.end()
            name, high, low, width = match.groups()
            if width is not None:
                result += [None] * int(width)
                continue
            name = normal_name(name)
            if high is None:
                if name in self.ranges:
                    high, low = self.ranges[name]
                    step = -1 if high >= low else 1
                    result += [f"{name}[{index}]" for index in range(high, low + step, step)]
                else:
                    result.append(name)
            else:
                high = int(high)
                low = high if low is None else int(low)
                step = -1 if high >= low else 1
                result += [f"{name}[{index}]" for index in range(high, low + step, step)]
        return result

    def assign(self, text):
        match = ASSIGN.fullmatch(text)
        if not match:
            raise ParseError(f"{self.path}: cannot read {text[:120]}")
        for net in self.bits(match.group(1)) + self.bits(match.group(2)):
            if net is not None:
                self.connections[net].append(("assign", ""))

    def instance(self, text):
        match = INSTANCE.fullmatch(text)
        if not match:
            raise ParseError(f"{self.path}: cannot read {text[:120]}")
        master, name, body = match.groups()
        name = shown(name.strip())
        if name in self.masters:
            raise ParseError(f"{self.path}: instance {name} appears twice")
        self.masters[name] = master
        body = body.strip()
        if not body:
            return
        pins = {}
        position = 0
        while position < len(body):
            found = PIN.match(body, position)
            if not found or found.end() == position:
                raise ParseError(f"{self.path}: cannot read the pins of {name}: {body[position:position + 120]}")
            position = found.end()
            pin = found.group(1)
            nets = self.bits(found.group(2))
            pins[pin] = nets
            for net in nets:
                if net is not None:
                    self.connections[net].append((name, pin))
        if self.keep(name):
            self.pins[name] = pins


# Settings

def read_settings(path):
    if not os.path.isfile(path):
        raise ParseError(f"settings {path} are missing")
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*set\s+(\w+)\s+", text, re.M):
        position = match.end()
        if text[position] == "{":
            depth = 0
            for index in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                if depth == 0:
                    break
            settings[match.group(1)] = text[position + 1:index]
        else:
            settings[match.group(1)] = text[position:text.index("\n", position)].strip()
    return settings


# Geometry

def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def distance(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def union(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def spare_groups(components):
    """Return the spare instances by group, and the names that start like a spare but do not fit the pattern."""
    groups = defaultdict(dict)
    strays = []
    for name in components:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if match:
            groups[match.group(1)][match.group(2)] = name
        else:
            strays.append(name)
    return dict(sorted(groups.items())), sorted(strays)


def fmt_box(box):
    return "(" + ", ".join(f"{value:.3f}" for value in box) + ")"


def main():
    parser = argparse.ArgumentParser(description="check the spare-cell groups of a routed layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", action="append", help="flow settings, later files overriding (default: the block's)")
    parser.add_argument("--reach", type=float, help="um from a functional cell to a whole group (default: the settings' spare_reach, else 20)")
    parser.add_argument("--lef", nargs="+", help="cell LEFs (default: the kit's L, R and SL libraries)")
    parser.add_argument("--used", help="list of the spares that a fix in the metal layers uses, one name a line")
    args = parser.parse_args()
    started = time.time()
    faults = []
    details = []

    try:
        paths = args.settings or [os.path.join(ROOT, "flow", "settings.tcl")]
        settings = {}
        for path in paths:
            say(f"reading {path}")
            settings.update(read_settings(path))
        reach = args.reach if args.reach is not None else float(settings.get("spare_reach", 20.0))
        masters = read_lefs(args.lef or default_lefs())

        say(f"reading {args.def_file}")
        layout = Layout(args.def_file)
        masters = complete_lefs(masters, {value[0] for value in layout.components.values()})
        say(f"  {len(layout.components)} components, {len(layout.regions)} regions, {len(layout.blockages)} blockages "
            f"in {time.time() - started:.1f} s")

        say(f"reading {args.netlist}")
        netlist = Netlist(args.netlist, lambda name: name.startswith("spare_"))
        say(f"  {len(netlist.masters)} instances, {len(netlist.connections)} nets in {time.time() - started:.1f} s")
        used = set()
        if args.used:
            say(f"reading {args.used}")
            used = {line.strip() for line in open(args.used) if line.strip()}
    except (ParseError, OSError, ValueError) as problem:
        say(f"spare-check FAIL: {problem}")
        return 1

    # compare the settings' spare rows with the convention
    rows_text = settings.get("spare_rows")
    if rows_text is not None:
        listed = dict(re.findall(r"\{\s*(\w+)\s+(\w+)\s*\}", rows_text))
        if listed != SPARE_MASTERS:
            faults.append(f"settings: spare_rows lists {sorted(listed.items())}, not the checked kinds")

    # Take the tie convention from the settings: one low tie cell for both rows, or a low and a high one.
    ties = TIE_KINDS
    if "spare_tie_cells" in settings:
        ties = LOW_HIGH_TIES
        if settings["spare_tie_cells"].split() != [TIE_LOW, TIE_HIGH]:
            faults.append(f"settings: spare_tie_cells is {settings['spare_tie_cells']}, not {TIE_LOW} {TIE_HIGH}")
    elif settings.get("spare_tie_cell", TIE_LOW) != TIE_LOW:
        faults.append(f"settings: spare_tie_cell is {settings['spare_tie_cell']}, not {TIE_LOW}")
    if layout.design != TOP or netlist.module != TOP:
        faults.append(f"design is {layout.design} in the DEF and {netlist.module} in the netlist, not {TOP}")

    # find the fence and the keep-out
    fences = [(name, box) for name, (kind, boxes) in layout.regions.items() for box in boxes]
    keepouts = [box for kind, layer, options, box in layout.blockages if kind == "PLACEMENT"]
    if settings.get("fence_members") and not any(kind == "FENCE" for kind, boxes in layout.regions.values()):
        faults.append("the settings set fence_members but the DEF has no FENCE region")
    if "keepout_size" in settings:
        size = float(settings["keepout_size"])
        corner = (layout.die[2] - size, layout.die[3] - size, layout.die[2], layout.die[3])
        # a derivative's blockage may reach beyond the keep-out
        covering = [box for box in keepouts if box[0] <= corner[0] + 0.01 and box[1] <= corner[1] + 0.01
                    and box[2] >= corner[2] - 0.01 and box[3] >= corner[3] - 0.01]
        if not covering:
            faults.append(f"no placement blockage covers the {size:g} um keep-out {fmt_box(corner)}")

    # gather the groups
    groups, strays = spare_groups(layout.components)
    for name in strays:
        faults.append(f"{name} starts like a spare but is not named spare_<group>_<kind>")
    for name in sorted(set(netlist.masters) - set(layout.components)):
        if name.startswith("spare_"):
            faults.append(f"{name} is in the netlist but not in the DEF")
    if not groups:
        faults.append("no spare groups in the DEF (no components named spare_g<number>_<kind>)")
    row_height = masters[TIE_LOW]["size"][1] if TIE_LOW in masters else None

    boxes = {}
    spare_cells = 0
    tie_cells = 0
    spare_area = 0.0
    wanted = dict(SPARE_MASTERS, **{kind: master for kind, (master, side) in ties.items()})
    for group, members in groups.items():
        for kind in wanted:
            if kind not in members:
                faults.append(f"{group}: no {kind} (spare_{group}_{kind})")
        for kind in sorted(set(members) - set(wanted)):
            faults.append(f"{group}: {members[kind]} is not a known spare kind")
        tie_nets = {f"spare_{group}_{side}" for master, side in ties.values()}

        # check masters and placement
        cell_boxes = []
        for kind, name in sorted(members.items()):
            master, status, x, y, orient = layout.components[name]
            if kind in ties:
                tie_cells += 1
            else:
                spare_cells += 1
            if master in masters and masters[master]["size"]:
                spare_area += masters[master]["size"][0] * masters[master]["size"][1]
            if kind in wanted and master != wanted[kind]:
                faults.append(f"{group}: {name} is {master}, not {wanted[kind]}")
            if status not in ("FIXED", "FIRM"):
                faults.append(f"{group}: {name} is {status}, not FIRM or FIXED")
            if x is None:
                continue
            box = footprint(masters, master, x, y, orient)
            cell_boxes.append(box)
            for region, fence in fences:
                if overlap(box, fence):
                    faults.append(f"{group}: {name} at {fmt_box(box)} is inside region {region} {fmt_box(fence)}")
            for keepout in keepouts:
                if overlap(box, keepout):
                    faults.append(f"{group}: {name} at {fmt_box(box)} is inside the placement blockage {fmt_box(keepout)}")
        if cell_boxes:
            boxes[group] = union(cell_boxes)
            bottoms = sorted({round(box[1], 3) for box in cell_boxes})
            adjacent = row_height and all(abs(upper - lower - row_height) < 0.002 for lower, upper in zip(bottoms, bottoms[1:]))
            if not 2 <= len(bottoms) <= 3 or not adjacent:
                faults.append(f"{group}: cells sit in rows at y {', '.join(f'{value:.3f}' for value in bottoms)} um, "
                              "not in two or three adjacent rows")

        # check the connections
        for kind, name in sorted(members.items()):
            master = layout.components[name][0]
            if name not in netlist.masters:
                faults.append(f"{group}: {name} is in the DEF but not in the netlist")
                continue
            if netlist.masters[name] != master:
                faults.append(f"{group}: {name} is {netlist.masters[name]} in the netlist but {master} in the DEF")
                continue
            if master not in masters:
                continue
            directions = masters[master]["pins"]
            pins = netlist.pins.get(name, {})
            for pin in sorted(set(pins) - set(directions)):
                faults.append(f"{group}: {name} has pin {pin}, which {master} lacks")

            # A used spare is a working cell: it must drive something, and its inputs may read any net
            if name in used:
                loads = [f"{instance}/{other}" for pin, direction in directions.items() if direction == "OUTPUT"
                         for net in pins.get(pin, []) for instance, other in netlist.connections.get(net, [])
                         if (instance, other) != (name, pin)]
                if not loads:
                    faults.append(f"{group}: {name} is listed as used but its output drives nothing")
                continue
            for pin, direction in sorted(directions.items()):
                nets = pins.get(pin, [])
                if direction == "INOUT" or direction is None:
                    continue
                if len(nets) > 1:
                    faults.append(f"{group}: {name}/{pin} connects {len(nets)} bits")
                    continue
                net = nets[0] if nets else None
                if direction == "INPUT":
                    if net is None:
                        faults.append(f"{group}: input {name}/{pin} is not on a tie net")
                    elif net not in tie_nets:
                        others = [f"{instance}/{other}" for instance, other in netlist.connections[net]
                                  if (instance, other) != (name, pin)]
                        faults.append(f"{group}: {name}/{pin} reads {shown(net)}, not a tie net of {group}"
                                      + (f" (also on it: {', '.join(others[:4])})" if others else ""))
                elif direction == "OUTPUT" and kind in ties:
                    expected = f"spare_{group}_{ties[kind][1]}"
                    if net != expected:
                        faults.append(f"{group}: {name}/{pin} drives {shown(net) if net else 'nothing'}, not {expected}")
                elif direction == "OUTPUT" and net is not None:
                    others = [f"{instance}/{other}" for instance, other in netlist.connections[net]
                              if (instance, other) != (name, pin)]
                    if net in netlist.port_bits:
                        others.append(f"port {net}")
                    if others:
                        faults.append(f"{group}: output {name}/{pin} drives {shown(net)}, which reaches "
                                      + ", ".join(others[:6]) + (" and more" if len(others) > 6 else ""))

        # check that each tie net reaches its own group's spare inputs only
        for kind, (tie_master, side) in ties.items():
            net = f"spare_{group}_{side}"
            tie = f"spare_{group}_{kind}"
            for instance, pin in netlist.connections.get(net, []):
                if instance == tie and masters.get(tie_master, {}).get("pins", {}).get(pin) == "OUTPUT":
                    continue
                member = SPARE_NAME.fullmatch(instance)
                master = netlist.masters.get(instance)
                direction = masters.get(master, {}).get("pins", {}).get(pin)
                if instance == "assign":
                    faults.append(f"{group}: tie net {net} is joined to another net by an assign")
                elif not member or member.group(1) != group or member.group(2) in ties or direction != "INPUT":
                    faults.append(f"{group}: tie net {net} reaches {instance}/{pin}, which is not an input of a {group} spare")
            if net in netlist.port_bits:
                faults.append(f"{group}: tie net {net} is a port")

    # every listed spare must exist and be a spare, not a tie cell
    known = {name for members in groups.values() for kind, name in members.items() if kind not in ties}
    for name in sorted(used - known):
        faults.append(f"{name} is listed as used but is not a spare cell of the layout")

    # measure the reach from every functional cell to the nearest whole group
    worst = (0.0, None)
    far = []
    functional = 0
    if boxes:
        bin_size = max(reach, 1.0)
        grid = defaultdict(list)
        for group, box in boxes.items():
            for column in range(int((box[0] - reach) // bin_size), int((box[2] + reach) // bin_size) + 1):
                for row in range(int((box[1] - reach) // bin_size), int((box[3] + reach) // bin_size) + 1):
                    grid[column, row].append(box)
        for name, (master, status, x, y, orient) in layout.components.items():
            kind = masters[master]["class"]
            if not kind.startswith("CORE") or kind in ("CORE SPACER", "CORE WELLTAP") or SPARE_NAME.fullmatch(name):
                continue
            functional += 1
            if x is None:
                faults.append(f"functional cell {name} is not placed")
                continue
            box = footprint(masters, master, x, y, orient)
            centre_x = (box[0] + box[2]) / 2
            centre_y = (box[1] + box[3]) / 2
            nearby = grid.get((int(centre_x // bin_size), int(centre_y // bin_size)), ())
            nearest = min((distance(centre_x, centre_y, group) for group in nearby), default=math.inf)
            if nearest > reach:
                nearest = min(distance(centre_x, centre_y, group) for group in boxes.values())
            if nearest > worst[0]:
                worst = (nearest, name)
            if nearest > reach:
                far.append((nearest, name))
        far.sort(reverse=True)
        if far:
            faults.append(f"{len(far)} functional cells are farther than {reach:g} um from a whole group")
            for value, name in far[:REACH_SHOWN]:
                details.append(f"{name} {value:.2f} um")

    # report
    say(f"groups {len(groups)}, spare cells {spare_cells} ({len(used & known)} used by a fix), tie cells {tie_cells}, "
        f"spare area {spare_area:.2f} um2 (tie cells included)")
    if worst[1]:
        say(f"functional cells {functional}, worst distance to a whole group {worst[0]:.2f} um at {worst[1]} "
            f"(reach {reach:g} um)")
    say(f"checked in {time.time() - started:.1f} s")
    if faults:
        for fault in faults:
            say(f"  {fault}")
        if details:
            say(f"  the farthest {len(details)}:")
            for line in details:
                say(f"    {line}")
        say(f"spare-check FAIL: {len(faults)} faults")
        return 1
    say(f"spare-check PASS: {len(groups)} groups, every functional cell within {reach:g} um of one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
