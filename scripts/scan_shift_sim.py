#!/usr/bin/env python3
# Scan shift simulation of the stitched netlist

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb", "scan_shift_tb.sv")
MODELS = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.sv")))
SIMULATION_SECONDS = 300
CHAINS = 16
CLOCK_PORTS = ("clk", "cfg_clk")
SKIP_STATEMENTS = ("module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1")


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            self.add(statement.strip())

    def add(self, statement):
        assignment = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if assignment:
            self.connect(f"assign {assignment.group(1)}", "assign", {"A": assignment.group(2), "Y": assignment.group(1)})
            return
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in SKIP_STATEMENTS:
            return
        cell, name, body = match.groups()
        self.connect(name, cell, {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)})

    def connect(self, name, cell, pins):
        self.cells[name] = cell
        self.pins[name] = pins
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK", "H", "L"):
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_buffer(cell):
    return cell == "assign" or re.match(r"(BUF|HB\d|INV|CKINV)", cell) is not None


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


def next_stage(netlist, net):
    """Follow buffers and inverters from a net to the scan inputs and scan outputs that it reaches."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        port = re.fullmatch(r"scan_out\[(\d+)\]", current)
        if port:
            found.append(("port", int(port.group(1)), inversions))
        for name, pin in netlist.loads.get(current, []):
            cell = netlist.cells[name]
            if is_scan_flop(cell) and pin == "SI":
                found.append(("flop", name, inversions))
            elif is_buffer(cell) and pin == "A":
                pending.append((netlist.pins[name]["Y"], inversions + is_inverter(cell)))
    return found


def tied_clock(netlist, flop):
    """Tell whether a tie cell holds a flop's clock pin."""
    driver = netlist.driver.get(netlist.pins[flop].get("CLK"))
    return driver is not None and netlist.cells[driver[0]].startswith("TIE")


def clock_port(netlist, flop):
    """Return the clock port that reaches a flop through buffers and clock gates."""
    net = netlist.pins[flop].get("CLK")
    for _ in range(100):
        if net in CLOCK_PORTS:
            return net
        if net not in netlist.driver:
            return None
        name, _ = netlist.driver[net]
        pins = netlist.pins[name]
        net = pins.get("CLK", pins.get("A"))
    return None


def trace(netlist, chain):
    """Walk one chain from its scan input. Return (flops, inversions, clocks, error)."""
    flops = []
    inversions = 0
    net = f"scan_in[{chain}]"
    on_chain = set()
    while True:
        found = next_stage(netlist, net)
        if len(found) != 1:
            where = f"after {flops[-1]}" if flops else "at the scan input"
            reached = ", ".join(str(item[1]) for item in found) or "nothing"
            return flops, inversions, None, f"{len(flops)} flops, then {reached} {where}"
        kind, target, path_inversions = found[0]
        inversions += path_inversions
        if kind == "port":
            if target != chain:
                return flops, inversions, None, f"ends at scan_out[{target}]"
            break
        if target in on_chain:
            return flops, inversions, None, f"loops back to {target}"
        on_chain.add(target)
        flops.append(target)
        inversions += 1
        net = netlist.pins[target].get("QN")
    clocks = sorted({str(clock_port(netlist, flop)) for flop in flops})
    return flops, inversions, clocks, None


def read_report(path):
    report = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 3 and fields[0].isdigit():
            report[int(fields[0])] = (fields[1], int(fields[2]))
    return report


def kit_models():
    folder = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        raise SystemExit(f"FAIL: no cell models in {folder}")
    return files + [os.path.join(folder, "empty.v")]


def write_threshold_models(netlist, model_files, path):
    """Write the low- and super-low-threshold cells as wrappers of the regular-threshold models of the same function."""
    headers = {}
    for model in model_files:
        text = open(model).read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)endmodule", text, re.S | re.M):
            ports = [port.strip() for port in match.group(2).split(",")]
            declarations = [line.strip() for line in match.group(3).splitlines()
                            if re.match(r"\s*(input|output)\b", line)]
            headers[match.group(1)] = (ports, declarations)
        # keep the physical-only cells, which have no ports
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*;", text, re.M):
            headers[match.group(1)] = ([], [])
    wanted = sorted({cell for cell in netlist.cells.values() if re.search(r"_ASAP7_75t_S?L$", cell)})
    with open(path, "w") as out:
        out.write("// Generated by scripts/scan_shift_sim.py from the kit's regular-threshold cell models\n\n")
        for cell in wanted:
            base = re.sub(r"_ASAP7_75t_S?L$", "", cell)
            if base not in headers:
                raise SystemExit(f"FAIL: no model for {cell}")
            ports, declarations = headers[base]
            if not ports:
                out.write(f"module {cell};\nendmodule\n\n")
                continue
            connections = ", ".join(f".{port}({port})" for port in ports)
            out.write(f"module {cell} ({', '.join(ports)});\n")
            for line in declarations:
                out.write(f"  {line}\n")
            out.write(f"  {base}_ASAP7_75t_R u_cell ({connections});\nendmodule\n\n")
    return len(wanted)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="stitched netlist")
    parser.add_argument("--chains", help="chain report of the scan stage (chain clock length ...)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan_sim"))
    parser.add_argument("--simulator", default=os.environ.get("SIM_RUN"), help="simulator command")
    parser.add_argument("--tail", type=int, default=64, help="pattern bits beyond the longest chain")
    args = parser.parse_args()
    if not args.simulator:
        print("FAIL: no simulator command given (--simulator or SIM_RUN)")
        return 1
    failed = set()

    # trace the chains
    for path in [args.netlist] + ([args.chains] if args.chains else []):
        if not os.path.isfile(path):
            print(f"FAIL: {path} does not exist")
            return 1
    print(f"reading {args.netlist}", flush=True)
    netlist = Netlist(args.netlist)
    scan_flops = {name for name, cell in netlist.cells.items() if is_scan_flop(cell)}
    cells = sum(1 for cell in netlist.cells.values() if cell != "assign")
    print(f"  {cells} cells, {len(scan_flops)} scan flops", flush=True)
    report = read_report(args.chains) if args.chains else {}
    if args.chains and sorted(report) != list(range(CHAINS)):
        print(f"FAIL: {args.chains} lists chains {sorted(report)}")
        return 1

    expected = {}
    chained = set()
    print(f"{'chain':>5} {'clock':>8} {'length':>7} {'report':>7} {'inverted':>9}  trace")
    for chain in range(CHAINS):
        flops, inversions, clocks, error = trace(netlist, chain)
        chained.update(flops)
        planned_clock, planned_length = report.get(chain, (CLOCK_PORTS[chain == CHAINS - 1], None))
        if error is None and clocks != [planned_clock]:
            error = f"clocked by {', '.join(clocks)}, not {planned_clock}"
        if error is None and planned_length is not None and len(flops) != planned_length:
            error = f"{len(flops)} flops where the report has {planned_length}"
        if error is None:
            expected[chain] = (len(flops), inversions % 2)
        elif planned_length is not None:
            # Simulate a broken chain with the planned length, each scan flop inverting once, to show the miss.
            expected[chain] = (planned_length, planned_length % 2)
        if error:
            failed.add(chain)
        length_text = len(flops) if error is None else "-"
        inverted_text = ("yes" if inversions % 2 else "no") if error is None else "-"
        report_text = "-" if planned_length is None else str(planned_length)
        print(f"{chain:>5} {planned_clock:>8} {length_text!s:>7} {report_text:>7} {inverted_text:>9}  "
              f"{'FAIL ' + error if error else 'ok'}", flush=True)
    # A scan flop whose clock pin a tie cell holds is no register of the design (a spare): it has no clock to shift
    # with and stays off the chains. Every other scan flop must be on a chain.
    tied = {flop for flop in scan_flops - chained if tied_clock(netlist, flop)}
    loose = scan_flops - chained - tied
    if tied:
        print(f"  {len(tied)} scan flops with a tied clock stay off the chains")
    if loose:
        print(f"FAIL: {len(loose)} scan flops on no chain, such as {sorted(loose)[0]}")

    # write the file lists and the cell wrappers
    os.makedirs(args.work, exist_ok=True)
    kit = kit_models()
    wrappers = os.path.join(args.work, "threshold_cells.v")
    count = write_threshold_models(netlist, kit, wrappers)
    print(f"wrapped {count} low-threshold cells in {wrappers}", flush=True)
    sources = os.path.join(args.work, "sources.f")
    with open(sources, "w") as out:
        out.write("\n".join([BENCH, os.path.abspath(args.netlist), wrappers] + MODELS) + "\n")
    libraries = os.path.join(args.work, "libraries.f")
    with open(libraries, "w") as out:
        out.write("\n".join(kit) + "\n")

    # shift through every chain
    if len(expected) < CHAINS:
        missing = [chain for chain in range(CHAINS) if chain not in expected]
        print(f"FAIL: no length known for chains {missing}, which are not simulated")
    plusargs = [f"+tail={args.tail}"]
    for chain in range(CHAINS):
        length, inverted = expected.get(chain, (0, 0))
        plusargs += [f"+length_{chain}={length}", f"+inverted_{chain}={inverted}"]
    command = shlex.split(args.simulator) + ["--gates", "scan_shift_tb", sources, libraries] + plusargs
    print("simulating the shift", flush=True)
    log_path = os.path.join(args.work, "simulation.log")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=SIMULATION_SECONDS)
    except OSError as error:
        print(f"FAIL: the simulator did not start: {error}")
        return 1
    except subprocess.TimeoutExpired:
        print(f"FAIL: the simulation ran past {SIMULATION_SECONDS} s")
        return 1
    with open(log_path, "w") as log:
        log.write(result.stdout)
    simulated = {}
    for line in result.stdout.splitlines():
        match = re.match(r"chain (\d+): (PASS|FAIL)", line)
        if match and int(match.group(1)) in expected:
            simulated[int(match.group(1))] = match.group(2)
            print(line, flush=True)
    finished = re.search(r"^SCAN SHIFT (PASS|FAIL)", result.stdout, re.M)
    if result.returncode != 0 or not finished:
        print(f"FAIL: simulation ended with exit {result.returncode} and no summary, see {log_path}")
        print("\n".join(result.stdout.splitlines()[-20:]))
        return 1
    for chain in range(CHAINS):
        if simulated.get(chain) != "PASS":
            failed.add(chain)

    passed = CHAINS - len(failed)
    print(f"scan shift {'FAIL' if failed or loose else 'PASS'}: {passed} of {CHAINS} chains shift correctly"
          + (f", {len(loose)} scan flops on no chain" if loose else ""))
    print(f"{passed} passed, {len(failed) + bool(loose)} failed")
    return 1 if failed or loose else 0


if __name__ == "__main__":
    sys.exit(main())
