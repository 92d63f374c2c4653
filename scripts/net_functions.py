#!/usr/bin/env python3
# Functions of a netlist's nets over a few register outputs

import argparse
import glob
import gzip
import itertools
import os
import re
import sys

LIB_GLOB = "platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_*"
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL")


def say(text):
    print(text, flush=True)


# Read each cell's output functions from the kit's Liberty
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", pin.group(2))
                if function:
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = function.group(1)
    if not functions:
        raise ValueError("no cell functions found in the Liberty files")
    return functions


# Read the instances of a flat netlist as {name: (master, {pin: net})}
def read_netlist(path):
    instances = {}
    for match in INSTANCE.finditer(open(path).read()):
        master, name, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        instances[name] = (master, {pin: net.strip() for pin, net in PIN.findall(body)})
    if not instances:
        raise ValueError(f"no instances read from {path}")
    return instances


def main():
    parser = argparse.ArgumentParser(description="find the nets that compute given terms of a few register outputs")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--leaf", action="append", required=True,
                        help="INSTANCE/PIN of a register output; the first is variable a0, the next a1 and so on")
    parser.add_argument("--invert", action="store_true", help="the leaves are inverted outputs (QN): a_i is !leaf")
    parser.add_argument("--max-literals", type=int, default=10, help="longest AND term to report")
    args = parser.parse_args()
    if len(args.leaf) > 12:
        sys.exit("net-functions FAIL: at most 12 leaves")

    liberty = sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", ""), LIB_GLOB)))
    if not liberty:
        sys.exit(f"net-functions FAIL: no Liberty under $FLOW_HOME/{LIB_GLOB}")
    say(f"reading {len(liberty)} Liberty files")
    functions = read_functions(liberty)
    say(f"reading {args.netlist}")
    instances = read_netlist(args.netlist)
    drivers = {}
    loads = {}
    for name, (master, pins) in instances.items():
        outputs = set(functions.get(master, {})) | ({"QN", "Q"} if master.startswith(SEQUENTIAL) else set())
        for pin, net in pins.items():
            if pin in outputs:
                drivers[net] = (name, master, pin)
            else:
                loads.setdefault(net, []).append(f"{name}/{pin}")
    say(f"  {len(instances)} instances, {len(drivers)} driven nets")

    # give each leaf its truth table over all input combinations
    count = len(args.leaf)
    rows = 1 << count
    full = (1 << rows) - 1
    known = {}
    for index, leaf in enumerate(args.leaf):
        instance, pin = leaf.rsplit("/", 1)
        if instance not in instances or pin not in instances[instance][1]:
            sys.exit(f"net-functions FAIL: no pin {leaf}")
        table = sum(1 << row for row in range(rows) if (row >> index) & 1)
        known[instances[instance][1][pin]] = full ^ table if args.invert else table

    # evaluate a net from its driver back to the leaves, or give up where it leaves them
    def evaluate(net, depth=0):
        if net in known:
            return known[net]
        driver = drivers.get(net)
        if driver is None or depth > 60:
            known[net] = None
            return None
        name, master, pin = driver
        if master.startswith("TIELO"):
            known[net] = 0
        elif master.startswith("TIEHI"):
            known[net] = full
        elif master.startswith(SEQUENTIAL) or pin not in functions.get(master, {}):
            known[net] = None
        else:
            expression = functions[master][pin]
            values = {}
            for name_in in set(re.findall(r"[A-Za-z_]\w*", expression)):
                values[name_in] = evaluate(instances[name][1].get(name_in, ""), depth + 1)
                if values[name_in] is None:
                    known[net] = None
                    return None
            python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            known[net] = eval(python, {}, values) & full
        return known[net]

    # name every AND term of the variables and their inverses
    terms = {}
    for literals in itertools.product((0, 1, 2), repeat=count):
        if sum(1 for literal in literals if literal < 2) > args.max_literals:
            continue
        table = 0
        for row in range(rows):
            if all(literal == 2 or ((row >> index) & 1) == literal for index, literal in enumerate(literals)):
                table |= 1 << row
        text = " ".join(("a%d" if literal else "!a%d") % index for index, literal in enumerate(literals) if literal < 2)
        terms.setdefault(table, text or "1")

    # report each net that is a term or the inverse of one
    found = 0
    for net in sorted(drivers):
        table = evaluate(net)
        if table is None or drivers[net][1].startswith(("TIELO", "TIEHI")):
            continue
        for value, prefix in ((table, ""), (full ^ table, "not ")):
            if value in terms:
                name, master, pin = drivers[net]
                say(f"{net}: {prefix}({terms[value]}), driven by {name} ({master}), {len(loads.get(net, []))} loads")
                found += 1
                break
    say(f"net-functions: {found} nets are terms of the {count} leaves")
    return 0 if found else 1


if __name__ == "__main__":
    sys.exit(main())
