#!/usr/bin/env python3
# Decap leakage and capacitance from the kit netlists

import argparse
import concurrent.futures
import csv
import glob
import gzip
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile

DECAPS = ("DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CORNERS = ("TT", "SS", "FF")
AC_FREQUENCY = 1e9
SUPPLY_NOISE = 1e-12
RESISTANCE_FLOOR = 0.01

# The inverter is simulated in both input states, because its Liberty leakage without a condition is their mean
REFERENCE_CELL = "INVx1"
REFERENCE_STATES = ({"A": 0}, {"A": 1})

POWER_UNITS = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12, "fW": 1e-15}
RESULT = re.compile(r"^(leakage|supply|capacitance)\s*=\s*(\S+)\s*$", re.M)


class KitError(Exception):
    pass


def say(text):
    sys.stdout.write(text + "\n")
    sys.stdout.flush()


def kit_file(pattern):
    matches = sorted(glob.glob(pattern))
    if not matches:
        raise KitError(f"no kit file matches {pattern}")
    return matches[-1]


# Liberty header and reference leakage

def read_liberty(flavor, corner):
    path = kit_file(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM",
                                 f"asap7sc7p5t_INVBUF_{FLAVORS[flavor]}_{corner}_nldm_*.lib*"))
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    header = {}
    for key in ("nom_voltage", "nom_temperature"):
        found = re.search(rf"\b{key}\s*:\s*([-\d.eE+]+)\s*;", text)
        if not found:
            raise KitError(f"{path} has no {key}")
        header[key] = float(found.group(1))
    unit = re.search(r'leakage_power_unit\s*:\s*"?([\d.]+)\s*(\w+)"?\s*;', text)
    cell = re.search(rf"cell\s*\(\s*{REFERENCE_CELL}_ASAP7_75t_{flavor}\s*\)\s*\{{(.*?)\n\s*pin\s*\(", text, re.S)
    if not unit or unit.group(2) not in POWER_UNITS or not cell:
        raise KitError(f"{path} has no leakage unit or no {REFERENCE_CELL} cell")
    values = [float(value) for body in re.findall(r"leakage_power\s*\(\s*\)\s*\{(.*?)\}", cell.group(1), re.S)
              if "when" not in body for value in re.findall(r"value\s*:\s*([-\d.eE+]+)", body)]
    if not values:
        raise KitError(f"{path} gives no leakage for {REFERENCE_CELL}")
    power = sum(values) * float(unit.group(1)) * POWER_UNITS[unit.group(2)]
    return header["nom_voltage"], header["nom_temperature"], power / header["nom_voltage"], path


def read_area(flavor, cell):
    path = kit_file(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef", f"asap7sc7p5t_28_{flavor}_1x_*.lef"))
    with open(path) as handle:
        found = re.search(rf"MACRO {cell}\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.S)
    if not found:
        raise KitError(f"{path} has no {cell}")
    return float(found.group(1)) * float(found.group(2))


# extracted cell netlist

def read_cell(netlist, cell):
    lines = []
    ports = None
    gates = []
    keep = False
    with open(netlist) as handle:
        for line in handle:
            fields = line.split()
            keyword = fields[0].lower() if fields else ""
            if keyword == ".subckt" and fields[1:2] and (fields[1] == cell or fields[1].startswith(f"PM_{cell}%")):
                keep = True
                if fields[1] == cell:
                    ports = fields[2:]
            if not keep:
                continue

            # rename devices for the compiled model, which also takes no W
            if fields and fields[0][0] in "Mm":
                fields = ["N" + fields[0]] + [field for field in fields[1:] if not field.upper().startswith("W=")]
                gates.append((fields[2], fields[5].lower().startswith("p")))
                line = " ".join(fields) + "\n"

            # The extractor writes 10 uOhm stand-ins for touching shapes. Their conductance puts a rounding noise of
            # tens of pA on the node currents and stalls the operating point, so they are raised to 10 mOhm, which
            # is still far below what changes the capacitance at the analysis frequency.
            if fields and fields[0][0] in "Rr" and len(fields) > 3 and float(fields[3]) < RESISTANCE_FLOOR:
                line = " ".join(fields[:3] + [f"{RESISTANCE_FLOOR:g}"] + fields[4:]) + "\n"
            lines.append(line)
            if keyword == ".ends":
                keep = False
    if ports is None:
        raise KitError(f"{netlist} has no subcircuit {cell}")
    return "".join(lines), ports, gates


def write_deck(path, master, netlist, models, voltage, temperature, state):
    body, ports, gates = read_cell(netlist, master)
    if "VDD" not in ports or "VSS" not in ports:
        raise KitError(f"{master} has no VDD or VSS port")
    nodes = {"VDD": "vdd", "VSS": "return"}
    lines = [f"* {master} at {voltage} V and {temperature} C, written by scripts/decap_spice.py",
             f".include {models}",
             f".option klu temp={temperature} tnom=25",
             body]

    # tie the inputs to the rails and leave the outputs open
    for port in ports:
        if port in state:
            nodes[port] = nodes["VDD"] if state[port] else nodes["VSS"]
        nodes.setdefault(port, port.lower())
    lines.append(f"Xcell {' '.join(nodes[port] for port in ports)} {master}")
    lines.append(f"Vsupply vdd 0 dc {voltage} ac 1")
    lines.append("Vreturn return 0 dc 0")

    # start a decap's cross-coupled pair in its on state
    internal = [(gate, pmos) for gate, pmos in gates if gate not in ports]
    if internal and not state:
        lines.append(".nodeset " + " ".join(f"v(xcell.{gate})={0 if pmos else voltage}" for gate, pmos in internal))

    lines += [".control",
              "op",
              "let leakage = i(vreturn)",
              "let supply = -i(vsupply)",
              "print leakage supply",
              f"ac lin 1 {AC_FREQUENCY:g} {AC_FREQUENCY:g}",
              f"let capacitance = imag(i(vreturn)) / (2 * pi * {AC_FREQUENCY:g})",
              "print capacitance",
              ".endc",
              ".end"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_deck(deck):
    run = subprocess.run(["ngspice", "-b", os.path.basename(deck)], cwd=os.path.dirname(deck),
                         capture_output=True, text=True, timeout=120, env=dict(os.environ, OMP_NUM_THREADS="1"))
    with open(deck + ".log", "w") as handle:
        handle.write(run.stdout + run.stderr)
    values = {}
    for name, value in RESULT.findall(run.stdout):
        try:
            values[name] = float(value)
        except ValueError:
            pass
    if run.returncode != 0 or set(values) != {"leakage", "supply", "capacitance"}:
        raise KitError(f"ngspice gave no leakage and capacitance for {deck} (exit {run.returncode}, see {deck}.log)")
    for name, value in values.items():
        if not math.isfinite(value) or value <= 0:
            raise KitError(f"ngspice gave a {name} of {value} for {deck}")

    # The current is read at the VSS side, where the node sits at 0 V. The VDD side carries a rounding noise of up
    # to a few pA in the wider cells, so it only has to agree within 10% and 1 pA, which still catches an unsettled
    # operating point.
    if abs(values["supply"] - values["leakage"]) > 0.1 * values["leakage"] + SUPPLY_NOISE:
        raise KitError(f"{deck} draws {values['supply']:.4g} A from VDD but returns {values['leakage']:.4g} A")
    return values["leakage"], values["capacitance"]


def main():
    parser = argparse.ArgumentParser(description="simulate the kit's decap cells for leakage and VDD-VSS capacitance")
    parser.add_argument("--out", help="write the table here too")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--flavors", nargs="+", default=list(FLAVORS), choices=list(FLAVORS))
    parser.add_argument("--work", help="deck folder (default: a temporary one)")
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5))
    args = parser.parse_args()

    if not shutil.which("ngspice"):
        say("decap-spice FAIL: ngspice is not on PATH")
        return 1
    for variable in ("PDK_ROOT", "FLOW_HOME"):
        if not os.environ.get(variable):
            say(f"decap-spice FAIL: {variable} is not set")
            return 1
    kit = os.path.join(os.environ["PDK_ROOT"], "asap7")
    work = args.work or tempfile.mkdtemp(prefix="decap_spice_")
    os.makedirs(work, exist_ok=True)

    # load the FinFET model
    try:
        osdi = kit_file(os.path.join(kit, "models/osdi/bsimcmg.osdi"))
        with open(os.path.join(work, ".spiceinit"), "w") as handle:
            handle.write(f"osdi {osdi}\n")

        # write one deck a cell, flavor, corner and input state
        jobs = []
        for corner in args.corners:
            models = kit_file(os.path.join(kit, f"models/ngspice/7nm_{corner}.pm"))
            for flavor in args.flavors:
                netlist = kit_file(os.path.join(kit, f"netlist/asap7sc7p5t_28_{flavor}.sp"))
                voltage, temperature, liberty_current, liberty = read_liberty(flavor, corner)
                say(f"{corner} {flavor}: {voltage} V, {temperature} C from {os.path.basename(liberty)}")
                cells = [(name, ({},), None) for name in DECAPS]
                cells.append((REFERENCE_CELL, REFERENCE_STATES, liberty_current))
                for name, states, reference in cells:
                    master = f"{name}_ASAP7_75t_{flavor}"
                    decks = []
                    for index, state in enumerate(states):
                        deck = os.path.join(work, f"{master}_{corner}_{index}.sp")
                        write_deck(deck, master, netlist, models, voltage, temperature, state)
                        decks.append(deck)
                    area = read_area(flavor, master)
                    jobs.append((name, flavor, corner, voltage, temperature, area, reference, decks))

        # run the decks
        say(f"running {sum(len(job[-1]) for job in jobs)} decks in {work}, {args.jobs} at a time")
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {deck: pool.submit(run_deck, deck) for job in jobs for deck in job[-1]}
            try:
                results = {deck: future.result() for deck, future in futures.items()}
            except Exception:
                pool.shutdown(cancel_futures=True)
                raise
    except (KitError, OSError, ValueError, subprocess.SubprocessError) as problem:
        say(f"decap-spice FAIL: {problem}")
        return 1

    # average the input states and scale
    header = ["cell", "flavor", "corner", "voltage_v", "temperature_c", "area_um2", "leakage_na", "capacitance_ff",
              "leakage_na_per_um2", "capacitance_ff_per_um2", "liberty_leakage_na"]
    rows = []
    for name, flavor, corner, voltage, temperature, area, reference, decks in jobs:
        leakage = sum(results[deck][0] for deck in decks) / len(decks) * 1e9
        capacitance = sum(results[deck][1] for deck in decks) / len(decks) * 1e15
        rows.append([name, flavor, corner, f"{voltage:g}", f"{temperature:g}", f"{area:.5f}", f"{leakage:.4g}",
                     f"{capacitance:.4g}", f"{leakage / area:.4g}", f"{capacitance / area:.4g}",
                     "" if reference is None else f"{reference * 1e9:.4g}"])
        if reference is not None:
            say(f"{name} {flavor} {corner}: {leakage:.4g} nA against {reference * 1e9:.4g} nA in Liberty, "
                f"ratio {leakage / (reference * 1e9):.3f}")

    # print and write the table
    say(" ".join(f"{column:>14}" for column in header))
    for row in rows:
        say(" ".join(f"{value:>14}" for value in row))
    if args.out:
        folder = os.path.dirname(args.out)
        if folder:
            os.makedirs(folder, exist_ok=True)
        with open(args.out, "w", newline="") as handle:
            handle.write("# Written by scripts/decap_spice.py with ngspice from the kit's extracted cell netlists, "
                         f"with the capacitance from an AC analysis at {AC_FREQUENCY / 1e9:g} GHz\n")
            writer = csv.writer(handle)
            writer.writerow(header)
            writer.writerows(rows)
        say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
