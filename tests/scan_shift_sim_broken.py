#!/usr/bin/env python3
# Scan shift simulation on broken chains

import argparse
import importlib.util
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "scan_shift_sim.py")


def load_script():
    spec = importlib.util.spec_from_file_location("scan_shift_sim", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def connect_scan_input(text, flop, net):
    """Return the netlist text with the SI pin of one flop moved to another net."""
    match = re.search(rf"^\s*SDFH\w+\s+{re.escape(flop)}\s*\(", text, re.M)
    if not match:
        raise SystemExit(f"no scan flop {flop} in the netlist")
    start = match.start()
    end = text.index(";", start)
    if net.startswith("\\"):
        net += " "
    statement, count = re.subn(r"\.SI\([^()]*\)", lambda _: f".SI({net})", text[start:end])
    if count != 1:
        raise SystemExit(f"no single SI pin on {flop}")
    return text[:start] + statement + text[end:]


def connect_clock(text, flop, net):
    """Return the netlist text with the CLK pin of one flop moved to another net."""
    match = re.search(rf"^\s*SDFH\w+\s+{re.escape(flop)}\s*\(", text, re.M)
    if not match:
        raise SystemExit(f"no scan flop {flop} in the netlist")
    start = match.start()
    end = text.index(";", start)
    if net.startswith("\\"):
        net += " "
    statement, count = re.subn(r"\.CLK\([^()]*\)", lambda _: f".CLK({net})", text[start:end])
    if count != 1:
        raise SystemExit(f"no single CLK pin on {flop}")
    return text[:start] + statement + text[end:]


def run(args, folder, netlist, chain, title, patterns):
    print(f"case: {title}", flush=True)
    command = [sys.executable, SCRIPT, netlist, "--chains", args.chains, "--work", os.path.join(folder, "work")]
    if args.simulator:
        command += ["--simulator", args.simulator]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    with open(os.path.join(folder, "run.log"), "w") as log:
        log.write(output)
    other_passes = len(re.findall(r"^chain (\d+): PASS", output, re.M))
    missing = [pattern for pattern in patterns if not re.search(pattern, output, re.M)]
    if result.returncode == 0 or missing or other_passes != 15:
        print(output)
        print(f"  wrong: exit {result.returncode}, {other_passes} other chains pass, missing {missing}")
        return False
    print(f"  caught: exit {result.returncode}, chain {chain} fails and the other 15 shift", flush=True)
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="stitched netlist to break")
    parser.add_argument("--chains", required=True, help="chain report of the scan stage")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "test_scan_sim"))
    parser.add_argument("--simulator")
    args = parser.parse_args()
    scan = load_script()

    # find two neighbouring flops in the middle of chain 7
    print(f"reading {args.netlist}", flush=True)
    netlist = scan.Netlist(args.netlist)
    chain = 7
    flops, _, _, error = scan.trace(netlist, chain)
    if error:
        print(f"FAIL: chain {chain} is already broken: {error}")
        return 1
    middle = len(flops) // 2
    first = flops[middle]
    second = flops[middle + 1]
    text = open(args.netlist).read()
    shutil.rmtree(args.work, ignore_errors=True)
    results = []

    # tie one scan input low
    folder = os.path.join(args.work, "cut")
    os.makedirs(folder)
    broken = os.path.join(folder, "netlist.v")
    open(broken, "w").write(connect_scan_input(text, first, "1'b0"))
    results.append(run(args, folder, broken, chain, f"scan input of {first} tied low",
                       [rf"^\s+{chain}\s+clk\s+-.*FAIL {middle} flops, then nothing",
                        rf"^chain {chain}: FAIL, first defined bit after \d+ edges \(expected {len(flops)}\)"]))

    # swap the scan inputs of the two flops, which drops one flop from the chain and loops it on itself
    folder = os.path.join(args.work, "swap")
    os.makedirs(folder)
    broken = os.path.join(folder, "netlist.v")
    swapped = connect_scan_input(text, first, netlist.pins[second]["SI"])
    swapped = connect_scan_input(swapped, second, netlist.pins[first]["SI"])
    open(broken, "w").write(swapped)
    results.append(run(args, folder, broken, chain, f"scan inputs of {first} and {second} swapped",
                       [rf"^\s+{chain}\s+clk\s+-.*FAIL {len(flops) - 1} flops where the report has {len(flops)}",
                        rf"^chain {chain}: FAIL, first defined bit after {len(flops) - 1} edges"]))

    # clock a flop that a tie cell held, such as a spare, from a real clock net: it is then a register on no chain
    tied = sorted(flop for flop, cell in netlist.cells.items() if scan.is_scan_flop(cell) and scan.tied_clock(netlist, flop))
    folder = os.path.join(args.work, "untied")
    os.makedirs(folder)
    if not tied:
        print("case: a tied-clock flop clocked\n  wrong: the netlist has no scan flop with a tied clock to break")
        results.append(False)
    else:
        spare = tied[0]
        broken = os.path.join(folder, "netlist.v")
        open(broken, "w").write(connect_clock(text, spare, netlist.pins[first]["CLK"]))
        print(f"case: clock of {spare} moved from its tie cell to the clock of {first}", flush=True)
        command = [sys.executable, SCRIPT, broken, "--chains", args.chains, "--work", os.path.join(folder, "work")]
        if args.simulator:
            command += ["--simulator", args.simulator]
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        with open(os.path.join(folder, "run.log"), "w") as log:
            log.write(output)
        pattern = rf"^FAIL: 1 scan flops on no chain, such as {re.escape(spare)}$"
        if result.returncode == 0 or not re.search(pattern, output, re.M):
            print(output)
            print(f"  wrong: exit {result.returncode}, no line matching {pattern}")
            results.append(False)
        else:
            print(f"  caught: exit {result.returncode}, {spare} is on no chain", flush=True)
            results.append(True)

    print(f"{sum(results)} of {len(results)} broken chains caught", flush=True)
    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
