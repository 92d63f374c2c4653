#!/usr/bin/env python3
# Target window fill against live patches

import argparse
import concurrent.futures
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
KIT_CELLS = os.path.join("platforms", "asap7", "verilog", "stdcell", "asap7sc7p5t_AO_RVT_TT_201020.v")
RUN_SECONDS = 600

# A one-cycle read round trip without stalls fills the next window soonest after its tile opens. Each run names the
# least number of core resets (the first one included), aborts and target window writes after their job or level
# ended that its bench scenario must show. The fill_stops run stops eight jobs while their first window fills, so that
# words the window has already taken are written after the abort.
RUNS = [
    ("workload_latency_1", "workload", {"read_latency": "1", "stall": "0"}, (1, 0, 0)),
    ("workload", "workload", {}, (1, 0, 0)),
    ("motion48", "motion48", {}, (1, 0, 0)),
    ("sizes", "sizes", {}, (1, 0, 0)),
    ("core_reset", "core_reset", {}, (2, 0, 0)),
    ("cfg_reset", "cfg_reset", {}, (1, 0, 0)),
    ("stop_reset", "stop_reset", {}, (2, 1, 0)),
    ("fill_stops", "stop_reset", {"fill_stops": "8"}, (2, 9, 1)),
    ("read_error", "read_error", {}, (1, 1, 0)),
    ("write_error", "write_error", {}, (1, 2, 0)),
]


def say(text):
    # Write each line in one call, so that lines of runs in parallel do not mix.
    sys.stdout.write(text + "\n")
    sys.stdout.flush()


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
    parser.add_argument("--tb-dir", default=os.path.join(ROOT, "tb"), help="folder that stands in for tb/")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "window_fill_check"))
    parser.add_argument("--simulator", default=os.environ.get("SIM_RUN") or os.path.join(ROOT, "tools", "simulate.sh"),
                        help="simulator command")
    parser.add_argument("--run", action="append", choices=[run[0] for run in RUNS],
                        help="run only this one (repeatable)")
    parser.add_argument("--jobs", type=int, default=4, help="runs at once")
    parser.add_argument("--threads", type=int, default=1, help="simulator threads of each run")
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
    # take the bench, the macro models and the checker from --tb-dir
    tb_dir = os.path.abspath(args.tb_dir)
    bench_files = []
    for path in bench["files"]:
        if not path.startswith("tb/"):
            print(f"FAIL: bench file {path} is not under tb/")
            return 1
        bench_files.append(os.path.join(tb_dir, path[len("tb/"):]))
    models = sorted(glob.glob(os.path.join(tb_dir, "models", "*.sv")))
    checker = os.path.join(tb_dir, os.path.basename(CHECKER))
    sources = rtl + models + bench_files + [checker]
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

    # run the bench runs with the checker bound in, each in its own folder
    simulator = shlex.split(args.simulator)
    if os.path.exists(simulator[0]):
        simulator[0] = os.path.abspath(simulator[0])
    case_dir = os.path.join(ROOT, bench["data"][0])
    chosen = [run for run in RUNS if not args.run or run[0] in args.run]
    environment = dict(os.environ, SIM_THREADS=str(args.threads))
    print(f"{len(chosen)} runs, {args.jobs} at once, {args.threads} simulator threads each", flush=True)

    def simulate(run):
        name, test, overrides, _ = run
        words = plusargs(bench["plusargs"][test], overrides)
        say(f"run {name}: {' '.join(words)}")
        folder = os.path.join(work, name)
        os.makedirs(folder, exist_ok=True)
        command = simulator + [bench["top"], sources_file, libraries_file] + words + [f"+case_dir={case_dir}"]
        start = time.monotonic()
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=RUN_SECONDS, cwd=folder, env=environment)
            output, code = result.stdout, result.returncode
        except OSError as error:
            output, code = f"the simulator did not start: {error}", -1
        except subprocess.TimeoutExpired as error:
            output = error.stdout.decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
            code = None
        log_path = os.path.join(work, f"{name}.log")
        with open(log_path, "w") as log:
            log.write(output)
        return output, code, time.monotonic() - start, log_path

    passed = 0
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(simulate, run): run for run in chosen}
        for future in concurrent.futures.as_completed(futures):
            name, test, _, (least_resets, least_aborts, least_ended) = futures[future]
            output, code, seconds, log_path = future.result()

            # judge the run
            hit = re.search(r"^WINDOW FILL FAIL.*$", output, re.M)
            summary = re.search(r"^window fill check: (\d+) target window writes checked, \d+ of them .*, (\d+) after "
                                r"their job or level ended$", output, re.M)
            restarts = re.search(r"^window fill restarts: (\d+) core resets, (\d+) aborts, .*$", output, re.M)
            bench_pass = re.search(r"^BENCH PASS", output, re.M)
            started = re.search(rf"^{re.escape(test)}: case ", output, re.M)
            writes, ended = (int(summary.group(1)), int(summary.group(2))) if summary else (0, 0)
            resets, aborts = (int(restarts.group(1)), int(restarts.group(2))) if restarts else (0, 0)
            if hit:
                verdict = hit.group(0)
            elif code is None:
                verdict = f"ran past {RUN_SECONDS} s"
            elif not started:
                verdict = f"the bench did not build or start (exit {code})"
            elif code != 0 or not bench_pass:
                verdict = f"no BENCH PASS (exit {code})"
            elif not summary or not restarts:
                verdict = "no summary from the window fill checker, so it was not bound in"
            elif writes == 0:
                verdict = "no target window write checked"
            elif resets < least_resets or aborts < least_aborts:
                verdict = (f"{resets} core resets and {aborts} aborts seen, fewer than the run's {least_resets} and "
                           f"{least_aborts}")
            elif ended < least_ended:
                verdict = (f"{ended} target window writes after their job or level ended, fewer than the run's "
                           f"{least_ended}")
            else:
                verdict = None
            if verdict:
                failed += 1
                say(f"  {name} FAIL in {seconds:.1f} s: {verdict}, see {log_path}")
                if not hit:
                    say("\n".join("    " + line for line in output.splitlines()[-15:]))
                if not started:
                    pool.shutdown(cancel_futures=True)
            else:
                passed += 1
                say(f"  {name} pass in {seconds:.1f} s: {summary.group(0)[len('window fill check: '):]}")
                say(f"    {restarts.group(0)[len('window fill restarts: '):]}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or passed < len(chosen) else 0


if __name__ == "__main__":
    sys.exit(main())
