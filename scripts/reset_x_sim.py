#!/usr/bin/env python3
# Four-state reset simulation of the RTL

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb", "reset_x_tb.sv")
MODELS = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.sv")))
SIMULATION_SECONDS = 300


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--rtl-root", default=ROOT, help="folder that the RTL paths of the design are relative to")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "reset_sim"))
    parser.add_argument("--simulator", default=os.environ.get("SIM_RUN"), help="simulator command")
    args = parser.parse_args()
    if not args.simulator:
        print("FAIL: no simulator command given (--simulator or SIM_RUN)")
        return 1

    # list the sources
    design = json.load(open(args.design))
    rtl = [os.path.join(os.path.abspath(args.rtl_root), path) for path in design["files"]]
    missing = [path for path in rtl if not os.path.exists(path)]
    if missing:
        print(f"FAIL: missing RTL files {missing}")
        return 1
    os.makedirs(args.work, exist_ok=True)
    sources = os.path.join(args.work, "sources.f")
    with open(sources, "w") as out:
        out.write("\n".join(rtl + MODELS + [BENCH]) + "\n")
    # take the kit's cell models for the cells that the RTL instantiates
    kit_models = sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog",
                                               "stdcell", "*.v")))
    if not kit_models:
        print("FAIL: no kit cell models under $FLOW_HOME/platforms/asap7/verilog/stdcell")
        return 1
    libraries = os.path.join(args.work, "libraries.f")
    with open(libraries, "w") as out:
        out.write("\n".join(kit_models) + "\n")
    print(f"simulating {design['top']} from {len(rtl)} RTL files in four states", flush=True)

    # run the bench
    command = shlex.split(args.simulator) + ["reset_x_tb", sources, libraries]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=SIMULATION_SECONDS)
    except OSError as error:
        print(f"FAIL: the simulator did not start: {error}")
        return 1
    except subprocess.TimeoutExpired:
        print(f"FAIL: the simulation ran past {SIMULATION_SECONDS} s")
        return 1
    log_path = os.path.join(args.work, "simulation.log")
    with open(log_path, "w") as log:
        log.write(result.stdout)

    # report each port
    ports = re.findall(r"^port (\S+): (PASS|FAIL).*$", result.stdout, re.M)
    for line in result.stdout.splitlines():
        if re.match(r"(both resets|port |not checked)", line):
            print(line, flush=True)
    summary = re.search(r"^RESET X (PASS|FAIL)", result.stdout, re.M)
    if result.returncode != 0 or not summary or not ports:
        print(f"FAIL: simulation ended with exit {result.returncode} and no summary, see {log_path}")
        print("\n".join(result.stdout.splitlines()[-20:]))
        return 1
    failed = [name for name, verdict in ports if verdict != "PASS"]
    print(f"reset {'FAIL' if failed else 'PASS'}: {len(ports) - len(failed)} of {len(ports)} control outputs "
          f"known after reset" + (f", unknown: {' '.join(failed)}" if failed else ""))
    print(f"{len(ports) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
