#!/usr/bin/env python3
# Window fill check on RTL without the full-fill wait

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "window_fill_check.py")

# Without the wait a full fill of the next window starts while the current tile's patches still read the store.
PATCH_FILE = "ofe_fetch.sv"
PATCH_TEXT = "  assign rq_fill_open = !rq_full || (rq_n <= tiles_retired);\n"
PATCH_NEW = "  assign rq_fill_open = 1'b1;\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "test_window_fill_check"))
    parser.add_argument("--simulator")
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)

    # copy the RTL and open the fill at once
    print(f"case: full-fill wait removed from rtl/{PATCH_FILE}", flush=True)
    copy = os.path.join(work, "rtl")
    shutil.copytree(os.path.join(ROOT, "rtl"), copy)
    patched = os.path.join(copy, PATCH_FILE)
    text = open(patched).read()
    if text.count(PATCH_TEXT) != 1:
        print(f"FAIL: the rq_fill_open line to replace is not found once in rtl/{PATCH_FILE}")
        print("0 passed, 1 failed")
        return 1
    open(patched, "w").write(text.replace(PATCH_TEXT, PATCH_NEW))

    # run the motion48 case, which needs full fills
    command = [sys.executable, SCRIPT, "--rtl-dir", copy, "--work", os.path.join(work, "check"), "--run", "motion48"]
    if args.simulator:
        command += ["--simulator", args.simulator]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, "run.log"), "w") as log:
        log.write(result.stdout)

    # expect the checker to stop the run
    hit = re.search(r"^\s*FAIL in .*: (WINDOW FILL FAIL.*?), see ", result.stdout, re.M)
    caught = result.returncode != 0 and hit is not None
    if caught:
        print(f"  caught: exit {result.returncode}, {hit.group(1)}", flush=True)
    else:
        print(result.stdout)
        print(f"  wrong: exit {result.returncode}, no window fill failure reported")
    print(f"{int(caught)} passed, {int(not caught)} failed")
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())
