#!/usr/bin/env python3
# Floorplan check on wrong inputs

import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKER = os.path.join(ROOT, "scripts", "check_floorplan.py")
SETTINGS = os.path.join(ROOT, "flow", "settings.tcl")
BREACH = os.path.join(ROOT, "tests", "cases", "keepout_breach.def")


def run(def_file, settings, extra=()):
    result = subprocess.run([sys.executable, CHECKER, "--def", def_file, "--settings", settings, *extra],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def expect_failure(title, def_file, settings, lines, extra=()):
    print(f"case: {title}", flush=True)
    code, output = run(def_file, settings, extra)
    missing = [line for line in lines if not re.search(line, output, re.M)]
    if code == 0 or missing:
        print(output)
        print(f"  wrong: exit {code}, missing {missing}")
        return False
    print(f"  caught: exit {code}, " + ", ".join(lines))
    return True


def clock_a_tied_flop(def_file, folder):
    """Write a copy of a placed DEF with the clock pin of one tied-clock flop (a spare) moved onto clk."""
    text = open(def_file).read()
    masters = dict(re.findall(r"^    - (\S+) (\S+) \+", text, re.M))
    nets = text.index("\nNETS ")
    tied = None
    for net in re.finditer(r"^    - (\S+) (\([^;]*);", text[nets:], re.M):
        pins = re.findall(r"\( (\S+) (\S+) \)", net.group(2))
        if not any(masters.get(inst, "").startswith("TIE") for inst, pin in pins):
            continue
        flops = [inst for inst, pin in pins if pin == "CLK"]
        if flops:
            tied = (nets + net.start(), nets + net.end(), net.group(0), flops[0])
            break
    if tied is None:
        raise SystemExit(f"no flop with a tied clock in {def_file}")
    start, end, body, flop = tied
    entry = f"( {flop} CLK ) "
    text = text[:start] + body.replace(entry, "", 1) + text[end:]
    text, count = re.subn(r"^(    - clk \( PIN clk \) )", lambda m: m.group(1) + entry, text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"no net clk in {def_file}")
    path = os.path.join(folder, "clocked_spare.def")
    open(path, "w").write(text)
    return path, flop


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", help="placed DEF with spare flops, for the tied-clock case")
    args = parser.parse_args()
    results = []

    # breach the keep-out and put an AXI4 pin on the north edge
    results.append(expect_failure("keep-out breach and a pin on the wrong edge", BREACH, SETTINGS,
                                  [r"^FAIL keep-out: 1 cells inside, such as u_cfg.status_q; no M1 blockage",
                                   r"^FAIL pin sides: m_axi_arvalid on the north edge"]))

    # let signals onto the supply mesh
    with tempfile.TemporaryDirectory() as folder:
        settings = os.path.join(folder, "settings.tcl")
        text = open(SETTINGS).read()
        text = re.sub(r"^set signal_layers .*$", "set signal_layers {M2 M8}", text, flags=re.M)
        open(settings, "w").write(text)
        results.append(expect_failure("signal routing up to M8", BREACH, settings,
                                      [r"^FAIL settings: signal_layers M2-M8 leave M1 to M7"]))

    # put back the die of the first floorplan, 1.486:1, and then a 1.5:1 die of the wrong size
    with tempfile.TemporaryDirectory() as folder:
        for title, die, line in [
                ("die of 1.486:1", "( 0 0 ) ( 252018 169560 )", r"^FAIL outline: die 252.02 x 169.56 um is 1.486:1, not 1.5:1"),
                ("1.5:1 die two rows short", "( 0 0 ) ( 252720 168480 )", r"^FAIL outline: die \(0.0, 0.0, 252.72, 168.48\) um is not the settings'")]:
            def_file = os.path.join(folder, "outline.def")
            text = open(BREACH).read()
            text = re.sub(r"^DIEAREA .*$", f"DIEAREA {die} ;", text, flags=re.M)
            open(def_file, "w").write(text)
            results.append(expect_failure(title, def_file, SETTINGS, [line]))

    # hold the block's die to the compact derivative's largest die
    with tempfile.TemporaryDirectory() as folder:
        def_file = os.path.join(folder, "block_die.def")
        text = open(BREACH).read()
        text = re.sub(r"^DIEAREA .*$", "DIEAREA ( 0 0 ) ( 253530 169020 ) ;", text, flags=re.M)
        open(def_file, "w").write(text)
        results.append(expect_failure("block's die against the derivative's 35,600 um2", def_file, SETTINGS,
                                      [r"^FAIL outline: .*die 42851.\d um2 is over 35600 um2"], ["--die-max", "35600"]))

    # clock a spare flop, whose clock a tie cell held, from the clock port: it is then a register on no chain
    if args.def_file:
        with tempfile.TemporaryDirectory() as folder:
            def_file, flop = clock_a_tied_flop(args.def_file, folder)
            results.append(expect_failure(f"clock of {flop} moved from its tie cell to clk", def_file, SETTINGS,
                                          [r"^FAIL scan chains: .*1 scan flops on no chain"]))
    else:
        print("case: a clocked spare flop\n  wrong: no placed DEF given (--def)")
        results.append(False)

    # give a DEF that does not exist
    results.append(expect_failure("missing DEF", os.path.join(ROOT, "tests", "cases", "missing.def"), SETTINGS,
                                  [r"No such file"]))

    print(f"{sum(results)} of {len(results)} cases caught", flush=True)
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
