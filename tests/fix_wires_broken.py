#!/usr/bin/env python3
# Wire cut and splice on broken inputs

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# the inputs lie beside the generated cases as files, so that the cases' own folders stay exactly the generated ones
CASES = os.path.join(ROOT, "tests", "cases")
INPUTS = ("patched.def", "fix_nets.txt", "routed.def", "metal_fix_drc.rpt")

PLAN = [
    "route _038755_ _092624_/Y spare_g003_and2/A",
    "route eco_id_bit2_n _092625_/A spare_g003_and2/Y",
    "route net1918 spare_g001_nand2/B spare_g001_and2/B",
]

# the branch of eco_read_select to spare_g001_or2/B, which the cut must take away
LOST_BRANCH = [
    "M3 ( 38907 14391 ) ( * 14463 )",
    "M2 ( 38907 14463 ) VIA23",
    "M2 ( 38907 14391 ) VIA23",
    "M1 ( 38907 14391 ) VIA12",
]

# a second lost pin of eco_read_select, reached from the first one's branch over M5
HIGH_BRANCH = """\
      NEW M5 ( 31788 14412 ) ( * 14508 )
      NEW M4 ( 31788 14412 ) ( 38907 * )
      NEW M4 ( 13905 14508 ) ( 31788 * )
      NEW M3 ( 13905 14445 ) ( * 14508 )
      NEW M4 ( 31788 14412 ) VIA45
      NEW M4 ( 31788 14508 ) VIA45
      NEW M3 ( 38907 14412 ) VIA34
      NEW M3 ( 13905 14508 ) VIA34
      NEW M2 ( 13905 14445 ) VIA23
      NEW M1 ( 13905 14445 ) VIA12
"""
HIGH_BRANCH_PIN = """\
lostshape eco_read_select spare_g000_or2/B M1 13896 14436 13955 14454
lostshape eco_read_select spare_g000_or2/B M1 13896 14535 13933 14553
lostshape eco_read_select spare_g000_or2/B M1 13896 14380 13914 14553
"""

EXTRA_VIA = ("    - VIA23_1_2_36_36 + RECT M2 ( -32 -9 ) ( 32 9 ) + RECT M3 ( -27 -14 ) ( 27 14 ) "
             "+ RECT V2 ( 9 -9 ) ( 27 9 ) + RECT V2 ( -27 -9 ) ( -9 9 ) ;\n")


def replace_once(text, old, new):
    if text.count(old) != 1:
        raise SystemExit(f"the test input holds '{old.strip()}' {text.count(old)} times, not once")
    return text.replace(old, new)


def net_block(text, net):
    match = re.search(rf"^    - {re.escape(net)} .*? ;\n", text, re.M | re.S)
    if not match:
        raise SystemExit(f"no net {net} in the test input")
    return match.group(0)


def read_nets(path):
    """Return the DEF's lines outside NETS, and each net's header and routing statements."""
    outside = []
    nets = {}
    current = None
    section = False
    for line in open(path).read().split("\n"):
        if line.startswith("NETS "):
            section = True
        elif line.startswith("END NETS"):
            section = False
        if not section or line.startswith("NETS "):
            outside.append(line)
            continue
        text = line.strip().rstrip(";").strip()
        if line.startswith("    - "):
            current = text.split()[1]
            nets[current] = [text, []]
        elif "+ ROUTED " in text:
            nets[current][0] += " " + text[:text.index("+ ROUTED ")].strip()
            nets[current][1].append(text[text.index("+ ROUTED ") + 9:].strip())
        elif text.startswith("NEW "):
            nets[current][1].append(text[4:].strip())
        else:
            nets[current][0] += " " + text
    return outside, {net: (" ".join(header.split()), statements) for net, (header, statements) in nets.items()}


def command(script, step, folder):
    def path(name):
        return os.path.join(folder, name)

    if step == "cut":
        return [sys.executable, script, "cut", "--patched", path("patched.def"), "--nets", path("fix_nets.txt"),
                "--out", path("cut.def"), "--plan", path("route_plan.txt"), "--report", path("metal_fix_cut.txt")]
    return [sys.executable, script, "splice", "--cut", path("cut.def"), "--routed", path("routed.def"),
            "--plan", path("route_plan.txt"), "--drc", path("metal_fix_drc.rpt"), "--nets", path("fix_nets.txt"),
            "--out", path("final.def"), "--report", path("metal_fix_splice.txt")]


def run(script, step, folder):
    started = time.time()
    result = subprocess.run(command(script, step, folder), capture_output=True, text=True)
    output = result.stdout + result.stderr
    open(os.path.join(folder, f"{step}.log"), "w").write(output)
    return result.returncode, output, time.time() - started


def write_inputs(folder, inputs):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for name, text in inputs.items():
        open(os.path.join(folder, name), "w").write(text)


def check_good(script, folder, inputs):
    """Run both steps on the good inputs and compare their outputs with the inputs, net by net."""
    write_inputs(folder, inputs)
    faults = []
    for step in ("cut", "splice"):
        code, output, seconds = run(script, step, folder)
        last = output.strip().splitlines()[-1] if output.strip() else "no output"
        print(f"  {step} ended with exit {code} in {seconds:.1f} s: {last}", flush=True)
        if code != 0:
            print(output)
            return [f"{step} failed on good inputs"]

    # compare the plan
    plan = open(os.path.join(folder, "route_plan.txt")).read().splitlines()
    if plan != PLAN:
        faults.append(f"route plan {plan}, expected {PLAN}")

    # compare the cut layout with the patched one
    patched_outside, patched = read_nets(os.path.join(folder, "patched.def"))
    cut_outside, cut = read_nets(os.path.join(folder, "cut.def"))
    expected = {net: (header, list(statements)) for net, (header, statements) in patched.items()}
    expected["_038755_"][1].clear()
    expected["eco_read_select"] = (expected["eco_read_select"][0],
                                   [text for text in patched["eco_read_select"][1] if text not in LOST_BRANCH])
    if len(expected["eco_read_select"][1]) != len(patched["eco_read_select"][1]) - len(LOST_BRANCH):
        faults.append("the test input lacks part of eco_read_select's lost branch")
    if cut_outside != patched_outside:
        faults.append("the cut layout differs from the patched one outside NETS")
    for net in sorted(set(expected) | set(cut)):
        if cut.get(net) != expected.get(net):
            faults.append(f"net {net} in the cut layout: {cut.get(net)}, expected {expected.get(net)}")

    # compare the spliced layout with the cut one and the routes
    routed = read_nets(os.path.join(folder, "routed.def"))[1]
    final_outside, final = read_nets(os.path.join(folder, "final.def"))
    expected = {net: (header, list(statements)) for net, (header, statements) in cut.items()}
    for line in PLAN:
        net = line.split()[1]
        expected[net][1].extend(routed[net][1])
    if final_outside != cut_outside:
        faults.append("the spliced layout differs from the cut one outside NETS")
    for net in sorted(set(expected) | set(final)):
        if final.get(net) != expected.get(net):
            faults.append(f"net {net} in the spliced layout: {final.get(net)}, expected {expected.get(net)}")
    return faults


def check_broken(script, folder, inputs, step, pattern):
    """Run the cut, and the splice after it for a splice case, and expect the last step to stop with pattern."""
    write_inputs(folder, inputs)
    if step == "splice":
        code, output, _ = run(script, "cut", folder)
        if code != 0:
            print(output)
            return f"the cut before the splice ended with exit {code}"
    code, output, seconds = run(script, step, folder)
    found = re.search(pattern, output, re.M)
    outputs = ("cut.def", "route_plan.txt") if step == "cut" else ("final.def",)
    written = [name for name in outputs if os.path.exists(os.path.join(folder, name))]
    if code != 1 or not found or "Traceback" in output or written:
        print(output)
        return f"exit {code}, message {'found' if found else 'missing'} ({pattern}), written {written or 'nothing'}"
    print(f"  stopped in {seconds:.1f} s: {found.group(0)}", flush=True)
    return None


def broken_cases(good):
    """Return (name, title, step, inputs, expected message) for each broken input."""
    cases = []

    def case(name, title, step, pattern, changes):
        inputs = dict(good)
        for file_name, change in changes.items():
            inputs[file_name] = change(good[file_name])
        cases.append((name, title, step, inputs, pattern))

    # lost branch above M4
    case("a_lost_branch_m5", "(a) a second lost pin of eco_read_select is reached over M5", "cut",
         r"net eco_read_select: the branch of a lost pin reaches M5\b.*", {
             "patched.def": lambda text: replace_once(text, "      NEW M1 ( 38907 14391 ) VIA12\n",
                                                      "      NEW M1 ( 38907 14391 ) VIA12\n" + HIGH_BRANCH),
             "fix_nets.txt": lambda text: replace_once(text, "lost spare_g001_or2/B\n",
                                                       "lost spare_g001_or2/B\nlost spare_g000_or2/B\n")
             + HIGH_BRANCH_PIN})

    # wire left on a lost pin or in pieces
    case("b_touches_lost_pin", "(b) the kept trunk of eco_read_select crosses an M2 shape of the lost pin", "cut",
         r"net eco_read_select: its wire still touches the pin spare_g001_or2/B that left it", {
             "fix_nets.txt": lambda text: text
             + "lostshape eco_read_select spare_g001_or2/B M2 38898 14454 38916 14472\n"})
    case("b_falls_apart", "(b) net1918 loses the M4 wire between its M5 drop and spare_g001_and2/B", "cut",
         r"net net1918: the wire left after the cut falls apart into 2 pieces", {
             "patched.def": lambda text: replace_once(text, "      NEW M4 ( 31788 14508 ) ( 38583 * )\n", "")})
    case("b_pin_unreached", "(b) net1918 has no via on its kept pin _091847_/B", "cut",
         r"net net1918: the kept wire reaches no shape of _091847_/B", {
             "patched.def": lambda text: replace_once(text, "      NEW M1 ( 57861 25245 ) VIA12\n", "")})

    # unparsed lines
    case("c_net_description", "(c) the net description holds a line of an unknown kind", "cut",
         r"unparsed line 22 of \S+fix_nets.txt: moved spare_g001_or2/B eco_read_select", {
             "fix_nets.txt": lambda text: replace_once(
                 text, "lost spare_g001_or2/B\n", "lost spare_g001_or2/B\nmoved spare_g001_or2/B eco_read_select\n")})
    case("c_patched_routing", "(c) a routing statement of eco_read_select is wrapped onto a second line", "cut",
         r"unparsed routing line \d+:\s+\( 46764 \* \)", {
             "patched.def": lambda text: replace_once(text, "      NEW M4 ( 40635 14508 ) ( 46764 * )\n",
                                                      "      NEW M4 ( 40635 14508 )\n        ( 46764 * )\n")})
    case("c_routed_routing", "(c) a routed statement of net1918 is wrapped onto a second line", "splice",
         r"unparsed routing line \d+:\s+\( 38583 \* \)", {
             "routed.def": lambda text: replace_once(text, "      NEW M2 ( 38457 14499 ) ( 38583 * )\n",
                                                     "      NEW M2 ( 38457 14499 )\n        ( 38583 * )\n")})

    # router violations
    case("d_spacing", "(d) a spacing violation between _038755_ and a held wire", "splice",
         r"router violation on net _038755_: Metal Spacing on M2 at \[69000, 18396, 69018, 18414\]", {
             "metal_fix_drc.rpt": lambda text: text + "violation type: Metal Spacing\n"
             "\tsrcs: net:_038755_ net:held__036329_\n"
             "\tbbox = (69.0000, 18.3960) - (69.0180, 18.4140) on Layer M2\n"})
    case("d_short_off_pin", "(d) a short of net1918 with its own held wire outside the kept pin", "splice",
         r"router violation on net net1918: Short on M2 at \[38448, 14454, 38466, 14472\]", {
             "metal_fix_drc.rpt": lambda text: text + "violation type: Short\n"
             "\tsrcs: net:net1918 net:held_net1918\n"
             "\tbbox = (38.4480, 14.4540) - (38.4660, 14.4720) on Layer M2\n"})
    case("d_short_other_net", "(d) a short of net1918 with another net's held wire inside the kept pin", "splice",
         r"router violation on net net1918: Short on M1 at \[38574, 14452, 38592, 14474\]", {
             "metal_fix_drc.rpt": lambda text: replace_once(text, "net:net1918 net:held_net1918",
                                                            "net:net1918 net:held__048032_")})
    case("d_spacing_on_pin", "(d) a spacing violation of net1918 with its own held wire inside the kept pin", "splice",
         r"router violation on net net1918: Metal Spacing on M1 at \[38574, 14452, 38592, 14474\]", {
             "metal_fix_drc.rpt": lambda text: replace_once(text, "Short\n\tsrcs: net:net1918 net:held_net1918",
                                                            "Metal Spacing\n\tsrcs: net:net1918 net:held_net1918")})
    case("d_unparsed", "(d) the router's report ends inside a violation entry", "splice",
         r"unparsed violations in \S+metal_fix_drc.rpt", {
             "metal_fix_drc.rpt": lambda text: text.rsplit("\tbbox", 1)[0]})

    # routes outside the fix
    case("e_layer", "(e) the router climbs to M5 on net1918", "splice",
         r"net net1918: the router used M5 V4: M4 \( 38457 14508 \) VIA45", {
             "routed.def": lambda text: replace_once(text, "      NEW M2 ( 38457 14499 ) VIA23\n",
                                                     "      NEW M4 ( 38457 14508 ) VIA45\n"
                                                     "      NEW M2 ( 38457 14499 ) VIA23\n")})
    case("e_via", "(e) the router uses a via that the cut layout does not define", "splice",
         r"net net1918: the router's via VIA23_1_2_36_36 is not defined in the cut layout", {
             "routed.def": lambda text: replace_once(replace_once(replace_once(
                 text, "VIAS 3 ;\n", "VIAS 4 ;\n"), "END VIAS\n", EXTRA_VIA + "END VIAS\n"),
                 "      NEW M2 ( 38457 14463 ) VIA23\n", "      NEW M2 ( 38457 14463 ) VIA23_1_2_36_36\n")})

    # planned nets without routes
    case("f_no_wires", "(f) the router leaves eco_id_bit2_n without wires", "splice",
         r"the router left net eco_id_bit2_n without wires", {
             "routed.def": lambda text: replace_once(text, net_block(text, "eco_id_bit2_n"),
                                                     "    - eco_id_bit2_n ( spare_g003_and2 Y ) ( _092625_ A ) "
                                                     "+ USE SIGNAL ;\n")})
    case("f_missing", "(f) the routed layout lacks eco_id_bit2_n", "splice",
         r"net eco_id_bit2_n is not in \S+routed.def", {
             "routed.def": lambda text: replace_once(replace_once(text, net_block(text, "eco_id_bit2_n"), ""),
                                                     "NETS 3 ;\n", "NETS 2 ;\n")})
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "test_fix_wires"))
    parser.add_argument("--script", default=os.path.join(ROOT, "flow", "fix_wires.py"),
                        help="wire script under test")
    args = parser.parse_args()
    good = {name: open(os.path.join(CASES, "fix_wires_" + name)).read() for name in INPUTS}
    shutil.rmtree(args.work, ignore_errors=True)
    print(f"testing {args.script} with the inputs of {CASES}", flush=True)
    results = []

    # run the good inputs
    print("case: good inputs, cut and splice", flush=True)
    faults = check_good(args.script, os.path.join(args.work, "good"), good)
    for fault in faults:
        print(f"  wrong: {fault}")
    results.append(("good", not faults))
    print(f"{'pass' if not faults else 'FAIL'}: good", flush=True)

    # run each broken input
    for name, title, step, inputs, pattern in broken_cases(good):
        print(f"case: {title}", flush=True)
        fault = check_broken(args.script, os.path.join(args.work, name), inputs, step, pattern)
        if fault:
            print(f"  wrong: {fault}")
        results.append((name, fault is None))
        print(f"{'pass' if fault is None else 'FAIL'}: {name}", flush=True)

    failed = [name for name, passed in results if not passed]
    print(f"fix-wires broken cases: {len(results) - len(failed)} of {len(results)} handled as expected"
          + (f", FAIL: {' '.join(failed)}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
