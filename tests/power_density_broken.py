#!/usr/bin/env python3
# Power density on broken power reports

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "power_density.py")


def run(power, layout):
    started = time.time()
    result = subprocess.run([sys.executable, SCRIPT, "--power", power, "--def", layout], capture_output=True, text=True)
    output = result.stdout + result.stderr
    last = output.strip().splitlines()[-1] if output.strip() else "no output"
    return result.returncode, output, last, time.time() - started


def expect_failure(folder, title, layout, pattern):
    print(f"case: {title}", flush=True)
    code, output, last, seconds = run(folder, layout)
    open(os.path.join(folder, "check.log"), "w").write(output)
    found = re.search(pattern, output, re.M)
    if code != 1 or not found:
        print(output)
        print(f"  wrong: exit {code}, fault {'found' if found else 'missing'} ({pattern})")
        return False
    print(f"  caught in {seconds:.1f} s: {last}", flush=True)
    for name in os.listdir(folder):
        if name != "check.log":
            os.remove(os.path.join(folder, name))
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="sign-off power folder to break")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same layout")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "test_power_density"))
    args = parser.parse_args()
    table = os.path.join(args.power, "instances.tsv")
    log = os.path.join(args.power, "power.log")

    # run on the report as it is
    print(f"clean report {args.power} with {args.def_file}", flush=True)
    code, output, last, seconds = run(args.power, args.def_file)
    clean = code == 0
    print(f"  {'passed' if clean else 'failed'} in {seconds:.1f} s: {last}", flush=True)
    if code not in (0, 1):
        print(output)
        print("power-density broken cases: FAIL (the script did not run on the clean report)")
        return 1

    shutil.rmtree(args.work, ignore_errors=True)
    lines = open(table).read().splitlines(keepends=True)
    results = []

    def folder(name, rows=None, log_text=None):
        path = os.path.join(args.work, name)
        os.makedirs(path)
        if rows is not None:
            open(os.path.join(path, "instances.tsv"), "w").write("".join(rows))
        open(os.path.join(path, "power.log"), "w").write(open(log).read() if log_text is None else log_text)
        return path

    # cut the report in the middle of a line
    half = len(lines) // 2
    cut = lines[:half] + [lines[half][:len(lines[half]) // 2]]
    work = folder("cut_mid_line", cut)
    results.append(expect_failure(work, f"report cut inside line {half + 1}", args.def_file,
                                  rf"instances\.tsv:{half + 1}: cannot parse"))

    # cut the report at the end of a line
    work = folder("cut_at_line_end", lines[:half])
    results.append(expect_failure(work, f"report cut after line {half}", args.def_file,
                                  r"components of the DEF are not in the power report"))

    # spoil one total
    spoiled = list(lines)
    fields = spoiled[half].rstrip("\n").split("\t")
    fields[-1] = "nan-"
    spoiled[half] = "\t".join(fields) + "\n"
    work = folder("total_not_a_number", spoiled)
    results.append(expect_failure(work, f"total of line {half + 1} spoiled", args.def_file,
                                  rf"instances\.tsv:{half + 1}: total nan- is not a number"))

    # leave the run unfinished
    unfinished = "".join(line for line in open(log) if "SCRIPT FINISHED" not in line)
    work = folder("run_unfinished", lines, unfinished)
    results.append(expect_failure(work, "power run without its last line", args.def_file,
                                  r"power\.log does not end with SCRIPT FINISHED"))

    # drop the report
    work = folder("report_missing")
    results.append(expect_failure(work, "no instances.tsv", args.def_file, r"instances\.tsv is missing"))

    caught = sum(results)
    if not clean:
        print(output)
        print(f"power-density broken cases: FAIL ({caught} of {len(results)} caught, but the clean report fails)")
        return 1
    verdict = "PASS" if caught == len(results) else "FAIL"
    print(f"power-density broken cases: {verdict} ({caught} of {len(results)} caught)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
