#!/usr/bin/env python3
# Routed timing against sign-off

import argparse
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
SIDES = {"max": "setup", "min": "hold"}
BANK_ROWS = ("bank_read", "bank_align", "line_to_lane", "bank_input")


class ReportError(Exception):
    pass


def bare(name):
    return name.replace("\\", "")


def read_flow(path):
    worst = {}
    endpoints = {"max": [], "min": []}
    banks = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "worst" and len(fields) == 3 and fields[1] in SIDES:
                worst[fields[1]] = float(fields[2])
            elif fields[0] == "endpoint" and len(fields) == 5 and fields[1] in SIDES:
                endpoints[fields[1]].append((float(fields[2]), bare(fields[3]), bare(fields[4])))
            elif fields[0] in BANK_ROWS and len(fields) == 5 and fields[1] in SIDES:
                banks.append((fields[0], fields[1], float(fields[2]), bare(fields[3]), bare(fields[4])))
            else:
                raise ValueError
        except ValueError:
            raise ReportError(f"{path}:{number}: cannot parse {line!r}")
    for side in SIDES:
        if side not in worst:
            raise ReportError(f"{path}: no worst {SIDES[side]} slack")
        if len(endpoints[side]) != 10:
            raise ReportError(f"{path}: {len(endpoints[side])} {SIDES[side]} endpoints, expected 10")
    if sorted(row[0] for row in banks) != sorted(BANK_ROWS):
        raise ReportError(f"{path}: target bank rows {[row[0] for row in banks]}, expected {list(BANK_ROWS)}")
    return worst, endpoints, banks


def read_signoff(path):
    # Sign-off writes many kinds of facts; only slacks and worst slacks are read, and each of them must parse
    worst = {}
    slacks = {"max": {}, "min": {}}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in SIDES:
                    raise ValueError
                endpoint = bare(fields[5])
                slack = float(fields[4]) * 1000.0
                known = slacks[fields[1]].get(endpoint)
                if known is None or slack < known[0]:
                    slacks[fields[1]][endpoint] = (slack, bare(fields[6]))
            elif fields[0] == "worst":
                if len(fields) != 3 or fields[1] not in SIDES:
                    raise ValueError
                worst[fields[1]] = float(fields[2]) * 1000.0
            elif fields[0] == "end":
                ended = True
        except ValueError:
            raise ReportError(f"{path}:{number}: cannot parse {line!r}")
    if not ended:
        raise ReportError(f"{path}: no end line, the sign-off run did not finish")
    for side in SIDES:
        if side not in worst:
            raise ReportError(f"{path}: no worst {SIDES[side]} slack")
    return worst, slacks


def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def row(check, side, slack, endpoint, startpoint, signoff_slacks):
    # An endpoint that sign-off leaves untimed, such as one behind a clock stopped by case analysis, is shown as such
    if endpoint not in signoff_slacks[side]:
        return [check, endpoint, f"{slack:.2f}", "not timed", ""]
    other, other_start = signoff_slacks[side][endpoint]
    mark = "" if other_start == startpoint else " *"
    return [check, endpoint, f"{slack:.2f}", f"{other:.2f}{mark}", f"{other - slack:.2f}"]


def compare(mode, corner, flow, signoff):
    worst, endpoints, banks = flow
    signoff_worst, signoff_slacks = signoff
    rows = []
    for side, check in SIDES.items():
        difference = signoff_worst[side] - worst[side]
        rows.append([f"worst {check}", "", f"{worst[side]:.2f}", f"{signoff_worst[side]:.2f}", f"{difference:.2f}"])
    for side, check in SIDES.items():
        for slack, endpoint, startpoint in endpoints[side]:
            rows.append(row(check, side, slack, endpoint, startpoint, signoff_slacks))
    for name, side, slack, endpoint, startpoint in banks:
        rows.append(row(f"{name} {SIDES[side]}", side, slack, endpoint, startpoint, signoff_slacks))
    title = f"{mode} mode at {corner}"
    lines = [title, "-" * len(title), ""]
    lines += table(["Check", "Endpoint", "Flow (ps)", "Sign-off (ps)", "Difference (ps)"], rows)
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Compare the flow's routed timing with sign-off's")
    parser.add_argument("--flow", required=True, type=Path, help="folder of the flow's <mode>_<corner>.tsv reports")
    parser.add_argument("--signoff", required=True, type=Path, help="timing folder of a sign-off output")
    parser.add_argument("--output", type=Path, help="reStructuredText file to write; default standard output")
    arguments = parser.parse_args()

    lines = [
        "Routed timing, flow against sign-off",
        "====================================",
        "",
        f"Written by scripts/timing_compare.py (make timing-compare) from the flow's reports in {arguments.flow}",
        f"and the sign-off slacks in {arguments.signoff}.",
        "The difference is sign-off's slack less the flow's, so a negative one is tighter at sign-off.",
        "Sign-off keeps only the worst path of each endpoint, and an asterisk marks one that starts elsewhere than the",
        "flow's.",
        "",
    ]
    try:
        for mode in MODES:
            for corner in CORNERS:
                flow_path = arguments.flow / f"{mode}_{corner}.tsv"
                signoff_path = arguments.signoff / mode / corner / "sta.tsv"
                for path in (flow_path, signoff_path):
                    if not path.is_file():
                        raise ReportError(f"missing {path}")
                print(f"comparing {mode} at {corner}", file=sys.stderr)
                lines += compare(mode, corner, read_flow(flow_path), read_signoff(signoff_path))
    except ReportError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1

    text = "\n".join(lines)
    if arguments.output:
        arguments.output.write_text(text)
        print(f"wrote {arguments.output}", file=sys.stderr)
    else:
        print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
