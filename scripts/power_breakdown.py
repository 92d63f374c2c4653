#!/usr/bin/env python3
"""Power breakdown of a signed-off layout, by macro, unit and register clock gate."""

import argparse
import collections
import re
import sys
import tomllib

CLOCK_PORTS = ("clk", "cfg_clk")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fake")
BUFFER = re.compile(r"^(BUF|INV|HB)")
PHYSICAL = ("FILLER", "TAP", "DECAP", "PHY_")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out", "rdata_out"}


def fail(message):
    print(f"power_breakdown: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{path}: unexpected header {header}")
        total = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: cannot parse line")
            power[fields[0]] = (fields[1], float(fields[total]))
    if not power:
        fail(f"{path}: no instances")
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        lines = handle.read().split("\n")
    # the table ends where the loop that applies it begins
    end = next((i for i, line in enumerate(lines) if line.startswith("foreach")), None)
    if end is None or "sta::set_power_pin_activity" not in lines[end]:
        fail(f"{path}: no activity loop after the table")
    for number, line in enumerate(lines[:end], 1):
        match = pattern.match(line.strip())
        if not match:
            fail(f"{path}:{number}: cannot parse line")
        name = match.group(1).replace("\\", "")
        activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_netlist(path):
    # every leaf instance with its pin-to-net map
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
    instances = {}
    for match in pattern.finditer(body):
        cell = match.group(1)
        if cell in ("input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        name = match.group(2).lstrip("\\")
        pins = {pin: net.strip() for pin, net in pin_pattern.findall(match.group(3))}
        instances[name] = (cell, pins)
    if not instances:
        fail(f"{path}: no instances parsed")
    return instances


def clock_roots(instances):
    # trace each clock pin back through the tree's buffers to a gate or a port
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name

    def root(net):
        seen = 0
        while net not in CLOCK_PORTS:
            name = driver.get(net)
            if name is None:
                return f"undriven {net}"
            cell, pins = instances[name]
            if GATE.match(cell):
                return name
            if not BUFFER.match(cell):
                return f"{cell} {name}"
            net = pins["A"]
            seen += 1
            if seen > 64:
                fail(f"clock trace from {net} does not end")
        return net

    return root


def unit_of(name):
    parts = name.split(".")
    return parts[0] if len(parts) > 1 else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="sign-off power folder (instances.tsv)")
    parser.add_argument("--activity", required=True, help="sign-off activity annotation (activity.tcl)")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--limits", required=True, help="sign-off limits, for the power added to each macro")
    parser.add_argument("--top", type=int, default=25, help="clock gate groups to list")
    args = parser.parse_args()

    with open(args.limits, "rb") as handle:
        added = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    if not added:
        fail(f"{args.limits}: no [power.macro_mw] table")

    print("reading power, activity and netlist", file=sys.stderr)
    power = read_instances(f"{args.power}/instances.tsv")
    activity = read_activity(args.activity)
    instances = read_netlist(args.netlist)
    root = clock_roots(instances)
    missing = [name for name in power if name not in instances and not name.startswith(PHYSICAL)]
    if missing:
        fail(f"{len(missing)} powered instances not in the netlist, first {missing[0]}")

    clock_rate = activity["clk"][0] / 2.0

    def edges(pin):
        if pin not in activity:
            fail(f"no activity for {pin}")
        return activity[pin][0] / 2.0 / clock_rate

    def duty(pin):
        if pin not in activity:
            fail(f"no activity for {pin}")
        return activity[pin][1]

    # totals by group
    groups = collections.Counter()
    counts = collections.Counter()
    for name, (cell, watts) in power.items():
        if name.startswith(PHYSICAL):
            continue
        if MACRO.match(cell):
            group = "macros (Liberty)"
        elif SEQUENTIAL.match(cell):
            group = "registers"
        elif GATE.match(cell):
            group = "clock gates"
        elif name.startswith(("clkbuf", "clkload", "macro_clock_buffer", "clk_balance", "cfg_clk_balance")):
            group = "clock tree buffers"
        else:
            group = "combinational, buffers and inverters"
        groups[group] += watts * 1e3
        counts[group] += 1
    macro_added = sum(added.get(cell, 0.0) for cell, _ in power.values())
    macro_count = sum(1 for cell, _ in power.values() if cell in added)
    total = sum(groups.values()) + macro_added

    print("Power by group")
    print()
    print("=========================================  =======  ========")
    print("Group                                      Cells    mW")
    print("=========================================  =======  ========")
    print(f"{'macros (specification addition)':<41}  {macro_count:>7}  {macro_added:8.2f}")
    for group in ("macros (Liberty)", "registers", "clock tree buffers",
                  "combinational, buffers and inverters", "clock gates"):
        print(f"{group:<41}  {counts[group]:>7}  {groups[group]:8.2f}")
    print(f"{'total':<41}  {sum(counts.values()):>7}  {total:8.2f}")
    print("=========================================  =======  ========")
    print()

    # macros with their enables
    print("Macros")
    print()
    print("==========================================  ===================  ======  =======  =======  ========")
    print("Instance                                    Cell                 mW      clock    enable   enable")
    print("                                                                         edges    pin      duty")
    print("==========================================  ===================  ======  =======  =======  ========")
    for name in sorted(power):
        cell, watts = power[name]
        if not MACRO.match(cell):
            continue
        _, pins = instances[name]
        for clock_pin, enable_pin in (("clk", "ce_in"), ("wclk", "wen_in"), ("rclk", "ren_in")):
            if clock_pin not in pins:
                continue
            label = f"{name}" if clock_pin in ("clk", "wclk") else ""
            cell_label = cell if clock_pin in ("clk", "wclk") else ""
            milliwatts = f"{watts * 1e3:6.2f}" if clock_pin in ("clk", "wclk") else ""
            print(f"{label:<42}  {cell_label:<19}  {milliwatts:>6}  {edges(name + '.' + clock_pin):7.3f}  "
                  f"{enable_pin:<7}  {duty(name + '.' + enable_pin):8.3f}")
    print("==========================================  ===================  ======  =======  =======  ========")
    print()

    # units
    units = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, watts) in power.items():
        if name.startswith(PHYSICAL):
            continue
        unit = unit_of(name)
        units[unit][0] += 1
        units[unit][1] += watts * 1e3
        if SEQUENTIAL.match(cell):
            units[unit][2] += watts * 1e3
    print("Units (Liberty power, without the specification's macro addition). Flat synthesis names only"
          " registers, clock gates and macros by unit, so the other cells and every cell that the layout added"
          " count under (top).")
    print()
    print("==============================  =======  ========  =========")
    print("Unit                            Cells    mW        registers")
    print("==============================  =======  ========  =========")
    for unit, (number, milliwatts, registers) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{unit:<30}  {number:>7}  {milliwatts:8.2f}  {registers:9.2f}")
    print("==============================  =======  ========  =========")
    print()

    # registers by clock gate
    gates = collections.defaultdict(lambda: [0, 0.0, 0.0, ""])
    for name, (cell, watts) in power.items():
        if not SEQUENTIAL.match(cell):
            continue
        _, pins = instances[name]
        gate = root(pins["CLK"])
        if gate.startswith("undriven") or " " in gate:
            fail(f"clock of {name} traces to {gate}")
        entry = gates[gate]
        entry[0] += 1
        entry[1] += watts * 1e3
        output = "QN" if "QN" in pins else "Q"
        entry[2] += edges(f"{name}.{output}")
        entry[3] = name
    print(f"Registers by clock root, the {args.top} with most power")
    print()
    print("The gated-edge share is the gate's output edges over the core clock's edges. The load share is"
          " the register output's transitions over the edges it receives, averaged over the group, so it"
          " is the share of its edges on which a register takes a new value.")
    print()
    print("=================================================  =====  ======  ======  ======")
    print("Clock root (a gate's instance, or the port)           Flops  mW      Gated   Load")
    print("                                                                   edges   share")
    print("=================================================  =====  ======  ======  ======")
    ranked = sorted(gates.items(), key=lambda item: -item[1][1])
    for gate, (number, milliwatts, toggles, example) in ranked[:args.top]:
        if gate in CLOCK_PORTS:
            received = 1.0
        else:
            received = edges(gate + ".GCLK")
        load = toggles / number / max(received, 1e-9)
        label = gate.replace(".u_icg", "")
        print(f"{label:<49}  {number:>5}  {milliwatts:6.2f}  {received:6.3f}  {load:6.3f}")
    rest = ranked[args.top:]
    if rest:
        print(f"{'other ' + str(len(rest)) + ' gates':<49}  {sum(e[0] for _, e in rest):>5}  "
              f"{sum(e[1] for _, e in rest):6.2f}")
    print("=================================================  =====  ======  ======  ======")
    print()

    # registers on the free clock by module path
    modules = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, watts) in power.items():
        if not SEQUENTIAL.match(cell):
            continue
        _, pins = instances[name]
        gate = root(pins["CLK"])
        if gate not in CLOCK_PORTS:
            continue
        register = re.sub(r"(\[\d+\])+(\$_.*)?$", "", re.sub(r"\$_.*$", "", name))
        register = re.sub(r"\[\d+\]$", "", register)
        output = "QN" if "QN" in pins else "Q"
        entry = modules[register]
        entry[0] += 1
        entry[1] += watts * 1e3
        entry[2] += edges(f"{name}.{output}")
    print(f"Registers on the free clocks by register name, the {args.top} with most power")
    print()
    print("==================================================  =====  ======  ======")
    print("Register                                            Flops  mW      Load")
    print("                                                                   share")
    print("==================================================  =====  ======  ======")
    ranked = sorted(modules.items(), key=lambda item: -item[1][1])
    for register, (number, milliwatts, toggles) in ranked[:args.top]:
        print(f"{register:<50}  {number:>5}  {milliwatts:6.2f}  {toggles / number:6.3f}")
    rest = ranked[args.top:]
    print(f"{'other ' + str(len(rest)) + ' registers':<50}  {sum(e[0] for _, e in rest):>5}  "
          f"{sum(e[1] for _, e in rest):6.2f}")
    print("==================================================  =====  ======  ======")
    print("power_breakdown: done", file=sys.stderr)


if __name__ == "__main__":
    main()
