#!/usr/bin/env python3
# Spare-cell check on broken layouts

import argparse
import importlib.util
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "spare_check.py")
OPEN_NET = "broken_spare_output"
OTHER_FLAVOR = "NAND2x1_ASAP7_75t_L"


def load_script():
    spec = importlib.util.spec_from_file_location("spare_check", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def run(layout, netlist, extra=()):
    started = time.time()
    command = [sys.executable, SCRIPT, "--def", layout, "--netlist", netlist, "--settings", SETTINGS[0], *extra]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    last = output.strip().splitlines()[-1] if output.strip() else "no output"
    return result.returncode, output, last, time.time() - started


def statement_span(text, instance):
    match = re.search(rf"^\s*\w+\s+{re.escape(instance)}\s*\(", text, re.M)
    if not match:
        raise SystemExit(f"no instance {instance} in the netlist")
    return match.start(), text.index(";", match.start()) + 1


def write_def(source, target, change):
    """Copy the DEF line by line, passing each line of COMPONENTS and NETS through change(section, line)."""
    section = None
    with open(source) as reading, open(target, "w") as writing:
        for line in reading:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
            elif words[:2] in (["END", "COMPONENTS"], ["END", "NETS"]):
                section = None
            elif section:
                line = change(section, line)
            writing.write(line)


def expect_failure(folder, title, layout, netlist, pattern, extra=()):
    print(f"case: {title}", flush=True)
    code, output, last, seconds = run(layout, netlist, extra)
    open(os.path.join(folder, "check.log"), "w").write(output)
    found = re.search(pattern, output, re.M)
    if code != 1 or not found:
        print(output)
        print(f"  wrong: exit {code}, fault {'found' if found else 'missing'} ({pattern})")
        return False
    print(f"  caught in {seconds:.1f} s: {found.group(0).strip()}", flush=True)
    for name in os.listdir(folder):
        if name != "check.log":
            os.remove(os.path.join(folder, name))
    return True


SETTINGS = []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="routed netlist to break")
    parser.add_argument("layout", metavar="DEF", help="routed DEF to break")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "test_spare_check"))
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    args = parser.parse_args()
    SETTINGS.append(args.settings)
    check = load_script()

    # check the layout as it is
    print(f"clean layout {args.layout} with {args.netlist}", flush=True)
    code, output, last, seconds = run(args.layout, args.netlist)
    clean = code == 0
    print(f"  {'passed' if clean else 'failed'} in {seconds:.1f} s: {last}", flush=True)
    if code not in (0, 1):
        print(output)
        print("spare-check broken cases: FAIL (the check did not run on the clean layout)")
        return 1

    # pick the first group and a functional inverter or buffer
    print(f"reading {args.layout}", flush=True)
    layout = check.Layout(args.layout)
    groups, strays = check.spare_groups(layout.components)
    if not groups:
        print(output)
        print("spare-check broken cases: FAIL (the layout has no spare group to break)")
        return 1
    group = next(iter(groups))
    print(f"breaking group {group}", flush=True)
    text = open(args.netlist).read()
    functional = re.search(r"^\s*(?:INV|BUF)x\w+_ASAP7_75t_\w+\s+((?!spare_)(?:\\\S+ |[\w$]+))\s*"
                           r"\(\s*\.A\(([^()]+)\),\s*\.Y\(([^()]+)\)\);", text, re.M)
    if not functional:
        raise SystemExit("no functional inverter or buffer in the netlist")
    cell, cell_input, cell_output = functional.groups()
    cell_name = check.shown(cell.strip())
    print(f"functional cell {cell_name}", flush=True)
    shutil.rmtree(args.work, ignore_errors=True)
    results = []

    def folder(name):
        path = os.path.join(args.work, name)
        os.makedirs(path)
        return path

    # move a spare input onto the functional cell's output net
    work = folder("input_on_functional_net")
    spare = f"spare_{group}_nand2"
    start, end = statement_span(text, spare)
    statement, count = re.subn(r"\.A\([^()]*\)", f".A({cell_output})", text[start:end])
    if count != 1:
        raise SystemExit(f"no pin A on {spare}")
    netlist = os.path.join(work, "netlist.v")
    open(netlist, "w").write(text[:start] + statement + text[end:])
    net = check.shown(check.normal_name(cell_output))
    results.append(expect_failure(work, f"{spare}/A moved onto {net}", args.layout, netlist,
                                  rf"^\s+{group}: {spare}/A reads {re.escape(net)}, not a tie net"))

    # wire a spare output to the functional cell's input
    work = folder("output_to_functional_input")
    spare = f"spare_{group}_inv_x2"
    start, end = statement_span(text, spare)
    statement = text[start:end]
    if re.search(r"\.Y\(", statement):
        statement = re.sub(r"\.Y\([^()]*\)", f".Y({OPEN_NET})", statement)
    else:
        statement = re.sub(r"\)\s*;$", f",\n    .Y({OPEN_NET}));", statement)
    broken = text[:start] + statement + text[end:]
    cell_start = broken.index(functional.group(0))
    rewired = functional.group(0).replace(f".A({cell_input})", f".A({OPEN_NET})", 1)
    broken = broken[:cell_start] + rewired + broken[cell_start + len(functional.group(0)):]
    header = re.compile(r"\bmodule\s+\S+\s*\([^;]*;").search(broken)
    broken = broken[:header.end()] + f"\n wire {OPEN_NET};" + broken[header.end():]
    netlist = os.path.join(work, "netlist.v")
    open(netlist, "w").write(broken)
    results.append(expect_failure(work, f"{spare}/Y wired to {cell_name}/A", args.layout, netlist,
                                  rf"^\s+{group}: output {spare}/Y drives {OPEN_NET}, which reaches "
                                  rf"{re.escape(cell_name)}/A"))

    # remove one kind from the group
    work = folder("missing_kind")
    spare = f"spare_{group}_xor2"

    def drop(section, line):
        if section == "COMPONENTS":
            if re.match(rf"\s*-\s+{spare}\s", line):
                return ""
            return line
        return re.sub(rf"\(\s*{spare}\s+\w+\s*\)\s*", "", line)

    broken_def = os.path.join(work, "layout.def")
    write_def(args.layout, broken_def, drop)
    body = open(broken_def).read()
    body = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - 1} ;", body, count=1, flags=re.M)
    open(broken_def, "w").write(body)
    start, end = statement_span(text, spare)
    netlist = os.path.join(work, "netlist.v")
    open(netlist, "w").write(text[:start] + text[end:])
    results.append(expect_failure(work, f"{spare} removed", broken_def, netlist, rf"^\s+{group}: no xor2 "))

    # leave a spare movable
    work = folder("placed_not_fixed")
    spare = f"spare_{group}_flop_a"

    def unfix(section, line):
        if section == "COMPONENTS" and re.match(rf"\s*-\s+{spare}\s", line):
            return re.sub(r"\+ (FIXED|FIRM) ", "+ PLACED ", line)
        return line

    broken_def = os.path.join(work, "layout.def")
    write_def(args.layout, broken_def, unfix)
    results.append(expect_failure(work, f"{spare} PLACED", broken_def, args.netlist,
                                  rf"^\s+{group}: {spare} is PLACED, not FIRM or FIXED"))

    # move a spare into the fence
    fences = [(name, boxes[0]) for name, (kind, boxes) in layout.regions.items() if kind == "FENCE"]
    if fences:
        work = folder("inside_fence")
        spare = f"spare_{group}_nand2"
        region, box = fences[0]
        corner = f"( {round(box[0] * layout.dbu)} {round(box[1] * layout.dbu)} )"

        def into_fence(section, line):
            if section == "COMPONENTS" and re.match(rf"\s*-\s+{spare}\s", line):
                return re.sub(r"\(\s*-?\d+\s+-?\d+\s*\)", corner, line)
            return line

        broken_def = os.path.join(work, "layout.def")
        write_def(args.layout, broken_def, into_fence)
        results.append(expect_failure(work, f"{spare} moved into {region}", broken_def, args.netlist,
                                      rf"^\s+{group}: {spare} at .* is inside region {re.escape(region)}"))
    else:
        print("case: spare inside the fence not built, the layout has no FENCE region")
        results.append(False)

    # swap a spare to another threshold voltage
    work = folder("wrong_master")
    spare = f"spare_{group}_nand2"
    master = check.SPARE_MASTERS["nand2"]

    def swap(section, line):
        if section == "COMPONENTS" and re.match(rf"\s*-\s+{spare}\s", line):
            return line.replace(f" {master} ", f" {OTHER_FLAVOR} ")
        return line

    broken_def = os.path.join(work, "layout.def")
    write_def(args.layout, broken_def, swap)
    start, end = statement_span(text, spare)
    netlist = os.path.join(work, "netlist.v")
    open(netlist, "w").write(text[:start] + text[start:end].replace(master, OTHER_FLAVOR, 1) + text[end:])
    results.append(expect_failure(work, f"{spare} as {OTHER_FLAVOR}", broken_def, netlist,
                                  rf"^\s+{group}: {spare} is {OTHER_FLAVOR}, not {master}"))

    # list a free spare as used by a fix
    work = folder("used_but_open")
    spare = f"spare_{group}_or2"
    used = os.path.join(work, "used_spares.txt")
    open(used, "w").write(spare + "\n")
    results.append(expect_failure(work, f"{spare} listed as used with its output open", args.layout, args.netlist,
                                  rf"^\s+{group}: {spare} is listed as used but its output drives nothing",
                                  ("--used", used)))

    # list a functional cell as a used spare
    work = folder("used_not_spare")
    used = os.path.join(work, "used_spares.txt")
    open(used, "w").write(cell_name + "\n")
    results.append(expect_failure(work, f"{cell_name} listed as a used spare", args.layout, args.netlist,
                                  rf"^\s+{re.escape(cell_name)} is listed as used but is not a spare cell",
                                  ("--used", used)))

    # hold the layout to a reach that no group meets
    work = folder("short_reach")
    results.append(expect_failure(work, "reach of 1 um", args.layout, args.netlist,
                                  r"^\s+\d+ functional cells are farther than 1 um from a whole group", ("--reach", "1")))

    # stop the keep-out's placement blockage 1 um short of the die's east edge
    work = folder("keepout_uncovered")
    body = open(args.layout).read()
    body, count = re.subn(r"^(\s*- PLACEMENT RECT \( -?\d+ -?\d+ \) \( )(\d+)( -?\d+ \))",
                          lambda match: f"{match.group(1)}{int(match.group(2)) - int(layout.dbu)}{match.group(3)}", body,
                          count=1, flags=re.M)
    if count:
        broken_def = os.path.join(work, "layout.def")
        open(broken_def, "w").write(body)
        results.append(expect_failure(work, "keep-out blockage 1 um short of the east edge", broken_def, args.netlist,
                                      r"^\s+no placement blockage covers the 20 um keep-out"))
    else:
        print("case: keep-out blockage not built, the layout has no placement blockage")
        results.append(False)

    caught = sum(results)
    if not clean:
        print(output)
        print(f"spare-check broken cases: FAIL ({caught} of {len(results)} caught, but the clean layout fails the check)")
        return 1
    verdict = "PASS" if caught == len(results) else "FAIL"
    print(f"spare-check broken cases: {verdict} ({caught} of {len(results)} caught)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
