#!/usr/bin/env python3
# Four-state reset simulation on RTL with a reset removed

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "reset_x_sim.py")

# Without this reset the skid buffers' valids feed each other through the register access logic and stay unknown.
PATCH_FILE = "rtl/ofe_skid_buffer.sv"
PATCH_LINE = "      out_valid  <= 1'b0;\n"
EXPECTED_UNKNOWN = ["s_axil_bvalid", "s_axil_rvalid"]


def run(args, rtl_root, work):
    command = [sys.executable, SCRIPT, "--rtl-root", rtl_root, "--work", work]
    if args.simulator:
        command += ["--simulator", args.simulator]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    with open(os.path.join(work, "run.log"), "w") as log:
        log.write(output)
    verdicts = dict(re.findall(r"^port (\S+): (PASS|FAIL)", output, re.M))
    return result.returncode, verdicts, output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "test_reset_sim"))
    parser.add_argument("--simulator")
    args = parser.parse_args()
    shutil.rmtree(args.work, ignore_errors=True)

    # run the RTL as it stands
    print("case: RTL as it stands", flush=True)
    work = os.path.join(args.work, "as_is")
    os.makedirs(work)
    _, reference, output = run(args, ROOT, work)
    if not reference:
        print(output)
        print("FAIL: the simulation of the RTL as it stands reported no port")
        return 1
    known = sorted(name for name, verdict in reference.items() if verdict == "PASS")
    print(f"  {len(known)} of {len(reference)} control outputs known", flush=True)

    # copy the RTL and remove the reset of the skid buffers' output valid
    print(f"case: reset of out_valid removed from {PATCH_FILE}", flush=True)
    work = os.path.join(args.work, "no_reset")
    copy = os.path.join(work, "tree")
    for path in json.load(open(os.path.join(ROOT, "design.json")))["files"]:
        os.makedirs(os.path.dirname(os.path.join(copy, path)), exist_ok=True)
        shutil.copy(os.path.join(ROOT, path), os.path.join(copy, path))
    patched = os.path.join(copy, PATCH_FILE)
    text = open(patched).read()
    if text.count(PATCH_LINE) != 1:
        print(f"FAIL: the reset line to remove is not found once in {PATCH_FILE}")
        return 1
    open(patched, "w").write(text.replace(PATCH_LINE, ""))
    code, verdicts, output = run(args, copy, work)

    # expect outputs that were known to turn unknown
    turned = sorted(name for name in known if verdicts.get(name) == "FAIL")
    missing = [name for name in EXPECTED_UNKNOWN if name not in turned]
    caught = code != 0 and not missing
    if caught:
        print(f"  caught: exit {code}, unknown after reset: {' '.join(turned)}", flush=True)
    else:
        print(output)
        print(f"  wrong: exit {code}, newly unknown {turned}, expected {EXPECTED_UNKNOWN}")
    print(f"{int(caught)} passed, {int(not caught)} failed")
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())
