#!/usr/bin/env python3
# Port to macro check on broken netlists

import argparse
import importlib.util
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "port_macro_check.py")
INPUT_PORT = "s_axil_wdata[0]"
OUTPUT_PORT = "m_axi_wdata[0]"
OPEN_NET = "port_macro_open"


def load_script():
    spec = importlib.util.spec_from_file_location("port_macro_check", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def written(net):
    if net is None:
        return "1'b0"
    return net + " " if net.startswith("\\") else net


def statement_span(text, instance):
    match = re.search(rf"^\s*\w+\s+{re.escape(instance)}\s*\(", text, re.M)
    if not match:
        raise SystemExit(f"no instance {instance} in the netlist")
    return match.start(), text.index(";", match.start())


STATIC = []


def run(netlist):
    started = time.time()
    command = [sys.executable, SCRIPT, netlist] + [f"--static={port}" for port in STATIC]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    last = output.strip().splitlines()[-1] if output.strip() else "no output"
    found = re.search(r"^port-macro FAIL: (\d+) paths? without a register", output, re.M)
    paths = int(found.group(1)) if found else 0
    return result.returncode, output, last, paths, time.time() - started


def expect_failure(folder, title, text, pattern, clean_paths):
    print(f"case: {title}", flush=True)
    os.makedirs(folder)
    netlist = os.path.join(folder, "netlist.v")
    open(netlist, "w").write(text)
    code, output, last, paths, seconds = run(netlist)
    open(os.path.join(folder, "check.log"), "w").write(output)
    if code != 1 or not re.search(pattern, output, re.M) or paths != clean_paths + 1:
        print(output)
        print(f"  wrong: exit {code}, {paths} paths where {clean_paths + 1} were expected, pattern {'found' if re.search(pattern, output, re.M) else 'missing'}")
        return False
    print(f"  caught in {seconds:.1f} s: exit {code}, {last}", flush=True)
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="routed or synthesized netlist to break")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "test_port_macro"))
    parser.add_argument("--static", action="append", default=[], metavar="PORT",
                        help="input held constant in functional mode, passed on to the check")
    args = parser.parse_args()
    STATIC.extend(args.static)
    check = load_script()

    # check the netlist as it is
    print(f"clean netlist {args.netlist}", flush=True)
    code, output, last, clean_paths, seconds = run(args.netlist)
    clean = code == 0
    print(f"  {'passed' if clean else 'failed'} in {seconds:.1f} s: {last}", flush=True)
    if code not in (0, 1) or (not clean and not clean_paths):
        print(output)
        print("port-macro broken cases: FAIL (the check did not run on the clean netlist)")
        return 1

    print(f"reading {args.netlist}", flush=True)
    netlist = check.Netlist(args.netlist)
    text = open(args.netlist).read()
    shutil.rmtree(args.work, ignore_errors=True)
    results = []

    # wire the lowest address bit of the first 256x128 macro straight to an input port bit
    macro = next(index for index, cell in enumerate(netlist.cells) if cell.startswith("fakeram_256x128"))
    name = netlist.names[macro]
    start, end = statement_span(text, name)
    connection = re.search(r"\.addr_in\s*\(([^()]*)\)", text[start:end])
    if not connection:
        raise SystemExit(f"no addr_in pin on {name}")
    address = netlist.bits(connection.group(1))
    address[-1] = INPUT_PORT
    rewired = ".addr_in({" + ", ".join(written(net) for net in address) + "})"
    broken = text[:start + connection.start()] + rewired + text[start + connection.end():]
    pin = "addr_in[0]" if len(address) > 1 else "addr_in"
    results.append(expect_failure(os.path.join(args.work, "macro_input"),
                                  f"{check.shown(name)}/{pin} wired to input {INPUT_PORT}", broken,
                                  rf"^\s+input {re.escape(INPUT_PORT)} reaches {re.escape(check.shown(name))}/"
                                  rf"{re.escape(pin)} .*through 0 cells", clean_paths))

    # Move the output port bit's own driver to an open net, and drive the port instead through one
    # new buffer from bit 0 of the first macro's read data.
    drivers = netlist.drivers.get(OUTPUT_PORT, [])
    if len(drivers) != 1 or "[" in drivers[0][1]:
        raise SystemExit(f"{OUTPUT_PORT} has no single driver on a one-bit pin")
    driver, driver_pin = drivers[0]
    start, end = statement_span(text, netlist.names[driver])
    statement, count = re.subn(rf"\.{driver_pin}\s*\(\s*{re.escape(OUTPUT_PORT)}\s*\)", f".{driver_pin}({OPEN_NET})", text[start:end])
    if count != 1:
        raise SystemExit(f"cannot find {OUTPUT_PORT} on {netlist.names[driver]}/{driver_pin}")
    macro = next(index for index, kind in enumerate(netlist.kinds) if kind == "macro")
    read_net, read_pin = next((net, label) for net in netlist.outputs[macro]
                              for index, label in netlist.drivers[net] if index == macro and label.endswith("[0]"))
    broken = text[:start] + statement + text[end:]
    header = re.compile(rf"\bmodule\s+{check.TOP}\b[^;]*;").search(broken)
    ending = re.compile(r"^\s*endmodule\b", re.M).search(broken, start)
    buffer = f" BUFx2_ASAP7_75t_R port_macro_buffer (.A({written(read_net)}),\n    .Y({OUTPUT_PORT}));\n"
    broken = (broken[:header.end()] + f"\n wire {OPEN_NET};" + broken[header.end():ending.start()]
              + buffer + broken[ending.start():])
    results.append(expect_failure(os.path.join(args.work, "macro_output"),
                                  f"output {OUTPUT_PORT} driven from {check.shown(netlist.names[macro])}/{read_pin} through a buffer", broken,
                                  rf"^\s+output {re.escape(OUTPUT_PORT)} is reached from {re.escape(check.shown(netlist.names[macro]))}/"
                                  rf"{re.escape(read_pin)} .*through 1 cell: port_macro_buffer", clean_paths))

    # move one input of a cell that drives nothing (a spare) from its tie net to an input port: the check must
    # then refuse the netlist, since it takes such a cell as idle only while tie cells hold all of its inputs
    print("case: an input of a cell with no output connected moved to a port", flush=True)
    if not netlist.idle:
        print("  wrong: the netlist has no cell with no output connected to break")
        results.append(False)
    else:
        name, cell, pins = netlist.idle[0]
        pin = next(pin for pin, nets in pins if any(net is not None for net in nets))
        start, end = statement_span(text, name)
        statement, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}({written(INPUT_PORT)})", text[start:end])
        folder = os.path.join(args.work, "idle_input")
        os.makedirs(folder)
        broken_path = os.path.join(folder, "netlist.v")
        open(broken_path, "w").write(text[:start] + statement + text[end:])
        code, output, last, paths, seconds = run(broken_path)
        open(os.path.join(folder, "check.log"), "w").write(output)
        pattern = rf"{re.escape(check.shown(name))} \({cell}\) has no output pin .* its pin {pin} reads "
        if count != 1 or code != 1 or not re.search(pattern, output, re.M):
            print(output)
            print(f"  wrong: exit {code}, pattern {'found' if re.search(pattern, output, re.M) else 'missing'}")
            results.append(False)
        else:
            print(f"  caught in {seconds:.1f} s: exit {code}, {last}", flush=True)
            results.append(True)

    caught = sum(results)
    if not clean:
        print(f"port-macro broken cases: FAIL ({caught} of {len(results)} caught, but the clean netlist fails the check)")
        return 1
    verdict = "PASS" if caught == len(results) else "FAIL"
    print(f"port-macro broken cases: {verdict} ({caught} of {len(results)} caught)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
