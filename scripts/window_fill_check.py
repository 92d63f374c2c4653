#!/usr/bin/env python3
# Target window fill against live patches

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKER = os.path.join(ROOT, "tb", "window_fill_check.sv")
MODELS = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.sv")))
KIT_CELLS = os.path.join("platforms", "asap7", "verilog", "stdcell", "asap7sc7p5t_AO_RVT_TT_201020.v")
RUN_SECONDS = 600

# A one-cycle read round trip without stalls fills the next window soonest after its tile opens.
RUNS = [
    ("workload_latency_1", "workload", {"read_latency": "1", "stall": "0"}),
    ("workload", "workload", {}),
    ("motion48", "motion48", {}),
    ("sizes", "sizes", {}),
]


def plusargs(text, overrides):
    words = text.split()
    for name, value in overrides.items():
        word = f"+{name}={value}"
        found = [i for i, old in enumerate(words) if old.startswith(f"+{name}=")]
        if found:
            words[found[0]] = word
        else:
            words.append(word)
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--rtl-dir", default=os.path.join(ROOT, "rtl"), help="folder that stands in for rtl/")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "window_fill_check"))
    parser.add_argument("--simulator", default=os.environ.get("SIM_RUN") or os.path.join(ROOT, "tools", "simulate.sh"),
                        help="simulator command")
    parser.add_argument("--run", action="append", choices=[name for name, _, _ in RUNS],
                        help="run only this one (repeatable)")
    args = parser.parse_args()
    design = json.load(open(args.design))
    bench = design["bench"]

    # the checker reaches inside the design, so the sign-off bench must not see it
    listed = [path for path in design["files"] + bench["files"] if os.path.basename(path) == os.path.basename(CHECKER)]
    if listed:
        print(f"FAIL: {listed[0]} is listed in {os.path.basename(args.design)}")
        return 1

    # list the sources, with the RTL taken from --rtl-dir
    rtl_dir = os.path.abspath(args.rtl_dir)
    rtl = []
    for path in design["files"]:
        if not path.startswith("rtl/"):
            print(f"FAIL: RTL file {path} is not under rtl/")
            return 1
        rtl.append(os.path.join(rtl_dir, path[len("rtl/"):]))
    sources = rtl + MODELS + [os.path.join(ROOT, path) for path in bench["files"]] + [CHECKER]
    missing = [path for path in sources if not os.path.exists(path)]
    if missing:
        print(f"FAIL: missing source files {missing}")
        return 1
    kit_cells = os.path.join(os.environ.get("FLOW_HOME", ""), KIT_CELLS)
    if not os.path.exists(kit_cells):
        print(f"FAIL: no kit cell model {kit_cells} ($FLOW_HOME)")
        return 1
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    sources_file = os.path.join(work, "sources.f")
    with open(sources_file, "w") as out:
        out.write("\n".join(sources) + "\n")
    libraries_file = os.path.join(work, "libraries.f")
    with open(libraries_file, "w") as out:
        out.write(kit_cells + "\n")
    print(f"window fill check of {design['top']} with RTL from {rtl_dir}", flush=True)

    # run each bench run with the checker bound in, from the work folder
    simulator = shlex.split(args.simulator)
    if os.path.exists(simulator[0]):
        simulator[0] = os.path.abspath(simulator[0])
    case_dir = os.path.join(ROOT, bench["data"][0])
    passed = 0
    failed = 0
    for name, test, overrides in RUNS:
        if args.run and name not in args.run:
            continue
        words = plusargs(bench["plusargs"][test], overrides) + [f"+case_dir={case_dir}"]
        print(f"run {name}: {' '.join(words[:-1])}", flush=True)
        command = simulator + [bench["top"], sources_file, libraries_file] + words
        log_path = os.path.join(work, f"{name}.log")
        start = time.monotonic()
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=RUN_SECONDS, cwd=work)
            output = result.stdout
            code = result.returncode
        except OSError as error:
            print(f"FAIL: the simulator did not start: {error}")
            return 1
        except subprocess.TimeoutExpired as error:
            output = error.stdout.decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
            code = None
        seconds = time.monotonic() - start
        with open(log_path, "w") as log:
            log.write(output)

        # judge the run
        hit = re.search(r"^WINDOW FILL FAIL.*$", output, re.M)
        summary = re.search(r"^window fill check: (\d+) target window writes checked.*$", output, re.M)
        bench_pass = re.search(r"^BENCH PASS", output, re.M)
        started = re.search(rf"^{re.escape(test)}: case ", output, re.M)
        writes = int(summary.group(1)) if summary else 0
        if hit:
            verdict = hit.group(0)
        elif code is None:
            verdict = f"ran past {RUN_SECONDS} s"
        elif not started:
            verdict = f"the bench did not build or start (exit {code})"
        elif code != 0 or not bench_pass:
            verdict = f"no BENCH PASS (exit {code})"
        elif not summary:
            verdict = "no summary from the window fill checker, so it was not bound in"
        elif writes == 0:
            verdict = "no target window write checked"
        else:
            verdict = None
        if verdict:
            failed += 1
            print(f"  FAIL in {seconds:.1f} s: {verdict}, see {log_path}", flush=True)
            if not hit:
                print("\n".join("    " + line for line in output.splitlines()[-15:]))
            if not started:
                break
        else:
            passed += 1
            print(f"  pass in {seconds:.1f} s: {summary.group(0)[len('window fill check: '):]}", flush=True)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
