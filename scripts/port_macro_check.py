#!/usr/bin/env python3
# Register between block ports and SRAM macros

import argparse
import re
import sys
import time
from collections import Counter, defaultdict, deque

TOP = "schorl_ofe"
CLOCK_PORTS = ("clk", "cfg_clk")
PHYSICAL = ("FILLER", "TAP", "DECAP", "PHY_")
SEQUENTIAL = ("SDF", "DFF", "ASYNC", "DHL", "DLL")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
TIE_PINS = {"H", "L"}
MACRO_OUTPUT_PINS = {"rd_out", "rdata_out"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1")
PATH_SHOWN = 5

IDENTIFIER = re.compile(r"[A-Za-z_][\w$]*")
NAME_LIST = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(?:,|$)")
DECLARATION = re.compile(r"(\w+)\s*(?:(?:wire|reg|signed)\s+)*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)", re.S)
INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
CONNECTIONS = re.compile(r"\s*|\s*\.\w+\s*\([^()]*\)\s*(?:,\s*\.\w+\s*\([^()]*\)\s*)*")
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
ASSIGN = re.compile(r"assign\s+(\{[^=]*\}|\\\S+\s*(?:\[[^\]]*\])?|[A-Za-z_][\w$]*\s*(?:\[[^\]]*\])?)\s*=\s*(.+)", re.S)
TERM = re.compile(r"\s*(?:(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?"
                  r"|(\d+)\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)\s*(?:,|$)")


class ParseError(Exception):
    pass


def say(text):
    sys.stdout.write(text + "\n")
    sys.stdout.flush()


def normal_name(name):
    name = name.strip()
    if name.startswith("\\") and IDENTIFIER.fullmatch(name[1:]):
        return name[1:]
    return name


def shown(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.ranges = {}
        self.directions = {}
        self.header = []
        self.names = []
        self.cells = []
        self.kinds = []
        self.inputs = []
        self.outputs = []
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.physical = 0
        self.unknown = defaultdict(int)
        self.idle = []
        self.errors = []
        self.read(path)

    def read(self, path):
        text = open(path).read()

        # drop comments, keeping escaped identifiers whole
        if "//" in text or "/*" in text:
            text = re.sub(r"(\\\S+)|//[^\n]*|/\*.*?\*/", lambda match: match.group(1) or " ", text, flags=re.S)

        # find the block module and its header
        match = re.search(rf"\bmodule\s+{TOP}\s*\(", text)
        if not match:
            raise ParseError(f"no module {TOP}")
        header_end = text.find(";", match.end())
        end = re.compile(r"\bendmodule\b").search(text, header_end)
        if header_end < 0 or not end:
            raise ParseError(f"module {TOP} has no end")
        header = text[match.end():header_end].strip()
        if not header.endswith(")"):
            raise ParseError(f"cannot read the port list of {TOP}")
        header = header[:-1]
        if re.search(r"\b(input|output|inout)\b", header):
            raise ParseError("port declarations inside the module header are not supported")
        self.header = [normal_name(name) for name in self.names_of(header, "module header")]

        # split the body into statements
        body = text[header_end + 1:end.start()]
        if re.search(r"\\[^\s;]*;", body):
            raise ParseError("escaped identifier containing ';' is not supported")
        statements = body.split(";")
        if statements[-1].strip():
            raise ParseError(f"text after the last statement: {statements[-1].strip()[:80]}")
        instances = []
        assigns = []
        for statement in statements[:-1]:
            statement = statement.strip()
            if not statement:
                continue
            word = IDENTIFIER.match(statement)
            word = word.group(0) if word else ""
            if word.startswith(PHYSICAL):
                self.physical += 1
            elif word in DECLARATIONS:
                self.declare(statement)
            elif word == "assign":
                assigns.append(statement)
            else:
                instances.append(statement)

        # connect instances once every bus width is known
        for statement in instances:
            self.add_instance(statement)
        for statement in assigns:
            self.add_assign(statement)
        self.check_idle()

        for name in self.header:
            if name not in self.directions:
                self.error(f"port {name} has no input or output declaration")
        for name in self.directions:
            if name not in self.header:
                self.error(f"{name} is declared {self.directions[name]} but is not in the port list")

    def error(self, message):
        self.errors.append(message)

    def names_of(self, text, where):
        names = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = NAME_LIST.match(text, position)
            if not match or match.end() == position:
                raise ParseError(f"cannot read the names in {where}: {text[position:position + 80]}")
            names.append(match.group(1))
            position = match.end()
        return names

    def declare(self, statement):
        match = DECLARATION.fullmatch(statement)
        try:
            names = self.names_of(match.group(4), statement[:80]) if match else None
        except ParseError as problem:
            self.error(str(problem))
            return
        if not names:
            self.error(f"cannot read declaration: {statement[:120]}")
            return
        kind = match.group(1)
        if kind == "inout":
            self.error(f"inout port {names[0]} is not supported")
            return
        for name in names:
            name = normal_name(name)
            if match.group(2) is not None:
                self.ranges[name] = (int(match.group(2)), int(match.group(3)))
            if kind in ("input", "output"):
                self.directions[name] = kind

    def bits(self, expression):
        """Return the nets of an expression, most significant first, with None for a constant bit."""
        expression = expression.strip()
        if not expression:
            return []
        if expression in self.ranges:
            high, low = self.ranges[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{index}]" for index in range(high, low + step, step)]
        if IDENTIFIER.fullmatch(expression):
            return [expression]
        if expression.startswith("{"):
            if not expression.endswith("}") or "{" in expression[1:]:
                raise ParseError(f"cannot read concatenation {expression[:80]}")
            expression = expression[1:-1]
        result = []
        position = 0
        while position < len(expression):
            match = TERM.match(expression, position)
            if not match or match.end() == position:
                raise ParseError(f"cannot read net expression {expression[position:position + 80]}")
            position = match.end()
            name, high, low, width = match.groups()
            if width is not None:
                result += [None] * int(width)
                continue
            name = normal_name(name)
            if high is None:
                if name in self.ranges:
                    result += self.bits(name)
                else:
                    result.append(name)
            else:
                high = int(high)
                low = high if low is None else int(low)
                step = -1 if high >= low else 1
                result += [f"{name}[{index}]" for index in range(high, low + step, step)]
        return result

    def add_instance(self, statement):
        match = INSTANCE.fullmatch(statement)
        if not match or not CONNECTIONS.fullmatch(match.group(3)):
            self.error(f"cannot read instance: {statement[:120]}")
            return
        cell, name, body = match.groups()
        kind = classify(cell)
        if kind is None:
            self.unknown[cell] += 1
            return
        try:
            pins = [(pin, self.bits(expression)) for pin, expression in PIN.findall(body)]
        except ParseError as problem:
            self.error(f"{shown(name)}: {problem}")
            return
        if kind == "macro":
            outputs = MACRO_OUTPUT_PINS
        elif cell.startswith("TIE"):
            outputs = TIE_PINS
        else:
            outputs = OUTPUT_PINS
        if not any(pin in outputs for pin, _ in pins):
            # A cell with no output connected drives nothing, so it can lie on no path; it is kept aside and
            # accepted only if a tie cell holds every net that it reads (a spare), since an output pin of another
            # name would otherwise be taken for an input
            self.idle.append((name, cell, pins))
            return
        self.add(name, cell, kind, pins, outputs)

    def check_idle(self):
        """Accept the cells that drive nothing only where tie cells hold all of their inputs."""
        for name, cell, pins in self.idle:
            for pin, nets in pins:
                for net in nets:
                    if net is None:
                        continue
                    drivers = self.drivers.get(net, [])
                    if not drivers or any(not self.cells[index].startswith("TIE") for index, _ in drivers):
                        self.error(f"{shown(name)} ({cell}) has no output pin among {', '.join(sorted(OUTPUT_PINS))}, "
                                   f"and its pin {pin} reads {shown(net)}, which no tie cell holds")

    def add(self, name, cell, kind, pins, outputs):
        index = len(self.names)
        self.names.append(name)
        self.cells.append(cell)
        self.kinds.append(kind)
        inputs = []
        driven = []
        for pin, nets in pins:
            for position, net in enumerate(nets):
                if net is None:
                    continue
                label = f"{pin}[{len(nets) - 1 - position}]" if len(nets) > 1 else pin
                if pin in outputs:
                    driven.append(net)
                    self.drivers[net].append((index, label))
                else:
                    inputs.append(net)
                    self.loads[net].append((index, label))
        self.inputs.append(inputs)
        self.outputs.append(driven)

    def add_assign(self, statement):
        match = ASSIGN.fullmatch(statement)
        try:
            if not match:
                raise ParseError(f"cannot read assignment: {statement[:120]}")
            targets = self.bits(match.group(1))
            sources = self.bits(match.group(2))
            if len(targets) != len(sources):
                raise ParseError(f"assignment of {len(sources)} bits to {len(targets)}: {statement[:120]}")
        except ParseError as problem:
            self.error(str(problem))
            return
        for target, source in zip(targets, sources):
            if target is None:
                self.error(f"constant on the left of an assignment: {statement[:120]}")
            elif source is not None:
                self.add(f"assign {target}", "assign", "combinational", [("A", [source]), ("Y", [target])], {"Y"})

    def port_bits(self, direction):
        result = []
        for name in self.header:
            if self.directions.get(name) == direction:
                result += self.bits(name)
        return result


def classify(cell):
    if cell.startswith("fake"):
        return "macro"
    if not STANDARD_CELL.search(cell):
        return None
    if cell.startswith(SEQUENTIAL):
        return "sequential"
    return "combinational"


def path_text(netlist, instances):
    names = [f"{shown(netlist.names[index])} ({netlist.cells[index]})" for index in instances]
    if not names:
        return "0 cells, direct"
    text = ", ".join(names[:PATH_SHOWN])
    if len(names) > PATH_SHOWN:
        text += ", ..."
    return f"{len(names)} cell{'s' if len(names) > 1 else ''}: {text}"


# Follow an input port forward to the macro input pins that it reaches without a register
def check_input(netlist, port):
    found = []
    previous = {port: None}
    queue = deque([port])
    while queue:
        net = queue.popleft()
        for index, pin in netlist.loads.get(net, ()):
            kind = netlist.kinds[index]
            if kind == "sequential":
                continue
            if kind == "macro":
                path = []
                step = previous[net]
                while step:
                    path.append(step[0])
                    step = previous[step[1]]
                found.append((index, pin, path[::-1]))
                continue
            for output in netlist.outputs[index]:
                if output not in previous:
                    previous[output] = (index, net)
                    queue.append(output)
    return found


# Follow an output port back to the macro output pins that reach it without a register
def check_output(netlist, port):
    found = []
    following = {port: None}
    queue = deque([port])
    while queue:
        net = queue.popleft()
        for index, pin in netlist.drivers.get(net, ()):
            kind = netlist.kinds[index]
            if kind == "sequential":
                continue
            if kind == "macro":
                path = []
                step = following[net]
                while step:
                    path.append(step[0])
                    step = following[step[1]]
                found.append((index, pin, path))
                continue
            for source in netlist.inputs[index]:
                if source not in following:
                    following[source] = (index, net)
                    queue.append(source)
    return found


def main():
    parser = argparse.ArgumentParser(description=f"Check that a register separates every port of {TOP} from its SRAM macros.")
    parser.add_argument("netlist", help="flat gate-level netlist")
    parser.add_argument("--static", action="append", default=[], metavar="PORT",
                        help="input held constant in functional mode, left out of the check")
    arguments = parser.parse_args()
    start = time.time()

    # read the netlist
    say(f"reading {arguments.netlist}")
    try:
        netlist = Netlist(arguments.netlist)
        inputs = netlist.port_bits("input")
        outputs = netlist.port_bits("output")
    except (OSError, ParseError) as problem:
        say(f"port-macro FAIL: cannot read {arguments.netlist}: {problem}")
        return 1
    macros = [index for index, kind in enumerate(netlist.kinds) if kind == "macro"]
    counts = Counter(netlist.kinds)
    say(f"read in {time.time() - start:.1f} s: {len(netlist.names)} instances "
        f"({counts['combinational']} combinational, {counts['sequential']} sequential, {counts['macro']} macros), "
        f"{netlist.physical} physical cells skipped, {len(netlist.idle)} cells with no output connected and every input tied")
    types = Counter(netlist.cells[index] for index in macros)
    say("macros: " + ", ".join(f"{cell} x{count}" for cell, count in sorted(types.items())))
    clocks = [port for port in inputs if port in CLOCK_PORTS]
    static = [port for port in inputs if port in arguments.static]
    unknown = sorted(set(arguments.static) - set(static))
    inputs = [port for port in inputs if port not in CLOCK_PORTS and port not in arguments.static]
    say(f"ports: {len(inputs)} input bits, {len(outputs)} output bits, clock ports excluded: {', '.join(clocks) or 'none'}, "
        f"static inputs excluded: {', '.join(static) or 'none'}")

    # refuse a netlist that was not read in full
    problems = list(netlist.errors)
    problems += [f"no input port {port} to leave out" for port in unknown]
    problems += [f"cannot classify cell {cell} ({count} instances)" for cell, count in sorted(netlist.unknown.items())]
    if not macros:
        problems.append("no macros found")
    if not inputs or not outputs:
        problems.append("no input or no output ports found")
    if problems:
        for problem in problems[:20]:
            say(f"  {problem}")
        if len(problems) > 20:
            say(f"  ... and {len(problems) - 20} more")
        say(f"port-macro FAIL: cannot read {arguments.netlist} ({len(problems)} problem{'s' if len(problems) > 1 else ''})")
        return 1

    # trace every input bit and every output bit
    violations = 0
    say("checking inputs")
    for port in inputs:
        for index, pin, path in check_input(netlist, port):
            violations += 1
            say(f"  input {shown(port)} reaches {shown(netlist.names[index])}/{pin} ({netlist.cells[index]}) "
                f"through {path_text(netlist, path)}")
    say("checking outputs")
    for port in outputs:
        for index, pin, path in check_output(netlist, port):
            violations += 1
            say(f"  output {shown(port)} is reached from {shown(netlist.names[index])}/{pin} ({netlist.cells[index]}) "
                f"through {path_text(netlist, path)}")

    say(f"checked in {time.time() - start:.1f} s")
    if violations:
        say(f"port-macro FAIL: {violations} path{'s' if violations > 1 else ''} without a register")
        return 1
    say(f"port-macro PASS: {len(inputs)} input bits and {len(outputs)} output bits, no path without a register")
    return 0


if __name__ == "__main__":
    sys.exit(main())
