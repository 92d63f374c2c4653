#!/usr/bin/env python3
"""Wires of a fix in the lower metal layers"""

import argparse
import re
import sys

ALLOWED = {"M1", "M2", "M3", "M4", "V1", "V2", "V3"}
# width and length of the patch left where a cut wire met the kept wire, above the layer's minimum area alone
# (M2 and M3 666 nm2, M4 2,000 nm2)
WIDTH_DBU = {"M2": 18, "M3": 18, "M4": 24}
STUB_DBU = {"M2": 54, "M3": 54, "M4": 100}


def fail(message):
    print(f"fix_wires: {message}", file=sys.stderr)
    sys.exit(1)


def read_def_nets(path):
    """Return the DEF's lines, the via layers, and each net's (first, routed, last) line indices in NETS."""
    lines = open(path).read().split("\n")
    via_layers = {}
    nets = {}
    section = None
    current = None
    for index, line in enumerate(lines):
        if line.startswith("VIAS "):
            section = "vias"
            continue
        if line.startswith("NETS "):
            section = "nets"
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "vias":
            match = re.match(r"\s*- (\S+)", line)
            if match:
                layers = re.findall(r"\b(M\d)\b", line)
                if not layers:
                    fail(f"via {match.group(1)} names no metal layer")
                via_layers[match.group(1)] = sorted(set(layers))
        elif section == "nets":
            match = re.match(r"    - (\S+)", line)
            if match:
                current = match.group(1).replace("\\", "")
                nets[current] = [index, None, None]
            elif current is None:
                fail(f"line {index + 1} of {path} lies in NETS outside a net")
            if "+ ROUTED" in line and nets[current][1] is None:
                nets[current][1] = index
            if line.rstrip().endswith(";"):
                nets[current][2] = index
                current = None
    return lines, via_layers, nets


def via_metals(name, via_layers):
    if name in via_layers:
        return via_layers[name]
    match = re.fullmatch(r"VIA(\d)(\d)", name)
    if match:
        return [f"M{match.group(1)}", f"M{match.group(2)}"]
    fail(f"unknown via {name}")


def parse_element(text, via_layers):
    """Return the layers, nodes (layer, x, y) and segments of one routing statement."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    if not tokens:
        fail("empty routing statement")
    layer = tokens[0]
    position = 1
    while position < len(tokens) and tokens[position] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
        position += 1 if tokens[position] == "TAPER" else 2
    nodes = []
    segments = []
    layers = {layer}
    previous = None
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            end = tokens.index(")", position)
            values = tokens[position + 1:end]
            if len(values) not in (2, 3):
                fail(f"unparsed point in '{text}'")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None:
                segments.append((layer, previous[0], previous[1], x, y))
            nodes.append((layer, x, y))
            previous = (x, y)
            position = end + 1
        elif token == "RECT":
            end = tokens.index(")", position)
            position = end + 1
        elif token == "VIRTUAL":
            fail(f"virtual wire in '{text}'")
        elif token == "MASK":
            position += 2
        else:
            metals = via_metals(token, via_layers)
            if previous is None:
                fail(f"via without a point in '{text}'")
            bottom, top = metals[0], metals[-1]
            cut = f"V{bottom[1:]}"
            layers.update((bottom, top, cut))
            nodes.append((bottom, previous[0], previous[1]))
            nodes.append((top, previous[0], previous[1]))
            position += 1
    return {"text": text, "layers": layers, "nodes": nodes, "segments": segments}


def on_segment(node, segment):
    layer, x, y = node
    seg_layer, x1, y1, x2, y2 = segment
    return layer == seg_layer and min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and \
        (x1 == x2 or y1 == y2)


def touches(element_a, element_b):
    nodes_a = set(element_a["nodes"])
    if nodes_a & set(element_b["nodes"]):
        return True
    for node in element_a["nodes"]:
        if any(on_segment(node, segment) for segment in element_b["segments"]):
            return True
    for node in element_b["nodes"]:
        if any(on_segment(node, segment) for segment in element_a["segments"]):
            return True
    return False


def touches_pin(element, shapes):
    for layer, x1, y1, x2, y2 in shapes:
        for node_layer, x, y in element["nodes"]:
            if node_layer == layer and x1 <= x <= x2 and y1 <= y <= y2:
                return True
        for seg_layer, sx1, sy1, sx2, sy2 in element["segments"]:
            if seg_layer == layer and max(min(sx1, sx2), x1) <= min(max(sx1, sx2), x2) and \
                    max(min(sy1, sy2), y1) <= min(max(sy1, sy2), y2):
                return True
    return False


def routing_statements(lines, span):
    first, routed, last = span
    if routed is None:
        return []
    statements = []
    for index in range(routed, last + 1):
        text = lines[index].strip().rstrip(";").strip()
        if index == routed:
            text = text[text.index("+ ROUTED") + len("+ ROUTED"):].strip()
        elif text.startswith("NEW "):
            text = text[4:].strip()
        else:
            fail(f"unparsed routing line {index + 1}: {lines[index]}")
        if text:
            statements.append(text)
    return statements


def read_fix_nets(path):
    nets = {}
    lost_shapes = {}
    current = None
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "net":
            current = {"kind": fields[2], "lost": [], "gained": [], "shapes": {}}
            nets[fields[1]] = current
        elif fields[0] == "lost":
            current["lost"].append(fields[1])
        elif fields[0] == "gained":
            current["gained"].append(fields[1])
        elif fields[0] == "shape":
            current["shapes"].setdefault(fields[1], []).append((fields[2], *map(int, fields[3:7])))
        elif fields[0] == "lostshape":
            lost_shapes.setdefault(fields[1], {}).setdefault(fields[2], []).append((fields[3], *map(int, fields[4:8])))
        else:
            fail(f"unparsed line {number} of {path}: {line.strip()}")
    for net, pins in lost_shapes.items():
        if net in nets:
            nets[net]["lost_shapes"] = pins
    return nets


def components(elements):
    parent = list(range(len(elements)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for a in range(len(elements)):
        for b in range(a + 1, len(elements)):
            if touches(elements[a], elements[b]):
                parent[find(a)] = find(b)
    return [find(item) for item in range(len(elements))]


class CutError(Exception):
    pass


def cut_branches(net, info, pins, elements):
    """Remove the branches that serve only the pins that left the net, and return what stays."""
    kept_pins = {pin: info["shapes"][pin] for pin in pins}
    lost_pins = info.get("lost_shapes", {})
    kept_touch = [any(touches_pin(element, shapes) for shapes in kept_pins.values()) for element in elements]
    lost_touch = [any(touches_pin(element, shapes) for shapes in lost_pins.values()) for element in elements]
    neighbours = [[b for b in range(len(elements)) if b != a and touches(elements[a], elements[b])]
                  for a in range(len(elements))]
    pin_elements = {pin: {index for index in range(len(elements)) if touches_pin(elements[index], shapes)}
                    for pin, shapes in kept_pins.items()}
    pin_elements = {pin: hits for pin, hits in pin_elements.items() if hits}

    def joined(removed):
        """Tell whether the wire without the removed statements still joins every pin that it reached."""
        live = [hits - removed for hits in pin_elements.values()]
        if not live or any(not hits for hits in live):
            return not live
        seen = set(live[0])
        stack = list(seen)
        while stack:
            for other in neighbours[stack.pop()]:
                if other not in removed and other not in seen:
                    seen.add(other)
                    stack.append(other)
        return all(hits & seen for hits in live)

    # walk out from each lost pin, taking away what the other pins don't need
    # The walk stops below M5, so that a branch that climbs higher stays as a stub of the net.
    removed = set()
    queue = [index for index in range(len(elements)) if lost_touch[index]]
    while queue:
        index = queue.pop(0)
        if index in removed or kept_touch[index] or elements[index]["layers"] - ALLOWED:
            continue
        if joined(removed | {index}):
            removed.add(index)
            queue.extend(other for other in neighbours[index] if other not in removed)

    # drop pieces that the cut left apart from every pin
    reach = set()
    for hits in pin_elements.values():
        reach |= hits - removed
    stack = list(reach)
    while stack:
        for other in neighbours[stack.pop()]:
            if other not in removed and other not in reach:
                reach.add(other)
                stack.append(other)
    apart = {index for index in range(len(elements)) if index not in reach}
    removed |= apart
    for index in removed:
        above = elements[index]["layers"] - ALLOWED
        if above:
            raise CutError(f"net {net}: the branch of a lost pin reaches {' '.join(sorted(above))}: "
                           f"{elements[index]['text']}")
    kept = [element for index, element in enumerate(elements) if index not in removed]

    # leave a patch of each cut wire at the point where it met the kept wire
    # A via whose wire was cut would keep only its own landing there, which is below the layer's minimum area.
    stubs = []
    for index in sorted(removed):
        for layer, x1, y1, x2, y2 in elements[index]["segments"]:
            if layer == "M1":
                continue
            for (x, y), (far_x, far_y) in (((x1, y1), (x2, y2)), ((x2, y2), (x1, y1))):
                node = (layer, x, y)
                if not any(node in element["nodes"] or any(on_segment(node, segment) for segment in element["segments"])
                           for element in kept):
                    continue
                length = min(STUB_DBU[layer], abs(far_x - x) + abs(far_y - y))
                if length == 0:
                    continue
                half = WIDTH_DBU[layer] // 2
                if far_y == y:
                    box = (0, -half, length, half) if far_x > x else (-length, -half, 0, half)
                else:
                    box = (-half, 0, half, length) if far_y > y else (-half, -length, half, 0)
                stubs.append(parse_element(f"{layer} ( {x} {y} ) RECT ( {' '.join(map(str, box))} )", {}))
    kept.extend(stubs)
    for pin, shapes in lost_pins.items():
        if any(touches_pin(element, shapes) for element in kept):
            raise CutError(f"net {net}: its wire still touches the pin {pin} that left it")
    roots = components(kept)
    touched_roots = {}
    for pin, shapes in kept_pins.items():
        hits = {roots[index] for index, element in enumerate(kept) if touches_pin(element, shapes)}
        if hits:
            touched_roots[pin] = hits
    joined = set().union(*touched_roots.values()) if touched_roots else set()
    if len(joined) > 1:
        raise CutError(f"net {net}: the wire left after the cut falls apart into {len(joined)} pieces")
    untouched = [pin for pin in pins if pin not in touched_roots]
    if any(pin not in info["gained"] for pin in untouched):
        missing = " ".join(pin for pin in untouched if pin not in info["gained"])
        raise CutError(f"net {net}: the kept wire reaches no shape of {missing}")
    return kept, removed, untouched, touched_roots


def cut(args):
    lines, via_layers, spans = read_def_nets(args.patched)
    fix_nets = read_fix_nets(args.nets)
    plan = []
    replaced = {}
    report = []
    for net, info in sorted(fix_nets.items()):
        if net not in spans:
            fail(f"net {net} is not in {args.patched}")
        pins = sorted(info["shapes"])
        elements = [parse_element(text, via_layers) for text in routing_statements(lines, spans[net])]
        high = sorted({layer for element in elements for layer in element["layers"]} - ALLOWED)
        print(f"net {net}: {len(elements)} routing statements, {len(pins)} pins, lost {len(info['lost'])}, "
              f"gained {len(info['gained'])}, layers above the fix: {' '.join(high) or 'none'}")
        if not high:
            # a net on M1 to M4 alone is routed anew, which changes no layer above them
            replaced[net] = []
            if len(pins) >= 2:
                plan.append((net, pins))
            report.append(f"{net}: {len(elements)} statements removed, routed anew on M1 to M4" if elements else
                          f"{net}: routed on M1 to M4")
            continue
        try:
            kept, removed, untouched, touched_roots = cut_branches(net, info, pins, elements)
        except CutError as error:
            if high:
                fail(str(error))
            replaced[net] = []
            if len(pins) >= 2:
                plan.append((net, pins))
            report.append(f"{net}: {error}; its {len(elements)} statements removed, routed anew on M1 to M4")
            continue
        kept_pins = {pin: info["shapes"][pin] for pin in pins}
        if len(pins) < 2 and not high:
            kept = []
        replaced[net] = [element["text"] for element in kept]
        report.append(f"{net}: {len(removed)} statements of lost branches cut, {len(kept)} kept")
        if not kept:
            if len(pins) >= 2:
                plan.append((net, pins))
                report.append(f"{net}: routed anew on M1 to M4")
            continue
        if untouched:
            # route the new pins to the kept pin nearest to them, whose shape the kept wire already reaches
            centre_x = sum((s[1] + s[3]) / 2 for pin in untouched for s in kept_pins[pin]) / \
                sum(len(kept_pins[pin]) for pin in untouched)
            centre_y = sum((s[2] + s[4]) / 2 for pin in untouched for s in kept_pins[pin]) / \
                sum(len(kept_pins[pin]) for pin in untouched)

            def distance(pin):
                shape = kept_pins[pin][0]
                return abs((shape[1] + shape[3]) / 2 - centre_x) + abs((shape[2] + shape[4]) / 2 - centre_y)

            anchor = min(touched_roots, key=distance)
            plan.append((net, sorted(untouched) + [anchor]))
            report.append(f"{net}: {' '.join(untouched)} routed to the kept pin {anchor}")

    # write the cut layout and the plan
    out = []
    skip_until = -1
    starts = {span[0]: net for net, span in spans.items() if net in replaced}
    for index, line in enumerate(lines):
        if index <= skip_until:
            continue
        if index in starts:
            net = starts[index]
            first, routed, last = spans[net]
            header_end = (routed - 1) if routed is not None else last
            header = lines[first:header_end + 1]
            statements = replaced[net]
            if statements:
                out.extend(header)
                out.append(f"      + ROUTED {statements[0]}")
                out.extend(f"      NEW {text}" for text in statements[1:])
                out[-1] += " ;"
            else:
                header = [line.rstrip().rstrip(";").rstrip() for line in header]
                header[-1] += " ;"
                out.extend(header)
            skip_until = last
            continue
        out.append(line)
    open(args.out, "w").write("\n".join(out))
    with open(args.plan, "w") as plan_file:
        for net, pins in plan:
            plan_file.write(f"route {net} {' '.join(pins)}\n")
    with open(args.report, "w") as report_file:
        report_file.write("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"wrote {args.out} and {args.plan}: {len(plan)} nets to route")


def check_violations(path, plan_pins, fix_nets):
    """Fail on a router violation of a routed net, but for a short with its own held wire on the kept pin."""
    text = open(path).read()
    entries = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), "
                         r"([-\d.]+)\) on Layer (\S+)", text)
    if text.count("violation type:") != len(entries):
        fail(f"unparsed violations in {path}")
    allowed = 0
    for kind, sources, x1, y1, x2, y2, layer in entries:
        nets = [item[4:] for item in sources.split() if item.startswith("net:")]
        routed = [net for net in nets if net in plan_pins]
        if not routed:
            continue
        net = routed[0]
        box = [round(float(value) * 1000) for value in (x1, y1, x2, y2)]
        on_pin = kind == "Short" and set(nets) == {net, f"held_{net}"} and any(
            shape[0] == layer and shape[1] <= box[0] and shape[2] <= box[1] and box[2] <= shape[3] and box[3] <= shape[4]
            for pin in plan_pins[net] for shape in fix_nets[net]["shapes"].get(pin, []))
        if not on_pin:
            fail(f"router violation on net {net}: {kind} on {layer} at {box}")
        allowed += 1
    print(f"{len(entries)} router violations read; {allowed} are routed nets meeting their own held wire on a kept "
          f"pin, and the rest lie between held shapes alone")


def splice(args):
    plan_pins = {line.split()[1]: line.split()[2:] for line in open(args.plan) if line.startswith("route ")}
    check_violations(args.drc, plan_pins, read_fix_nets(args.nets))
    lines, via_layers, spans = read_def_nets(args.cut)
    routed_lines, routed_vias, routed_spans = read_def_nets(args.routed)
    plan = [line.split()[1] for line in open(args.plan) if line.startswith("route ")]
    added = {}
    for net in plan:
        if net not in routed_spans:
            fail(f"net {net} is not in {args.routed}")
        statements = routing_statements(routed_lines, routed_spans[net])
        if not statements:
            fail(f"the router left net {net} without wires")
        for text in statements:
            element = parse_element(text, routed_vias)
            above = element["layers"] - ALLOWED
            if above:
                fail(f"net {net}: the router used {' '.join(sorted(above))}: {text}")
            for token in text.replace("(", " ").replace(")", " ").split()[1:]:
                if token in routed_vias and token not in via_layers:
                    fail(f"net {net}: the router's via {token} is not defined in the cut layout")
        added[net] = statements
    out = []
    skip_until = -1
    starts = {spans[net][0]: net for net in added}
    for index, line in enumerate(lines):
        if index <= skip_until:
            continue
        if index in starts:
            net = starts[index]
            first, routed, last = spans[net]
            if routed is None:
                header = [text.rstrip().rstrip(";").rstrip() for text in lines[first:last + 1]]
                out.extend(header)
                out.append(f"      + ROUTED {added[net][0]}")
                out.extend(f"      NEW {text}" for text in added[net][1:])
            else:
                body = lines[first:last + 1]
                body[-1] = body[-1].rstrip().rstrip(";").rstrip()
                out.extend(body)
                out.extend(f"      NEW {text}" for text in added[net])
            out[-1] += " ;"
            skip_until = last
            continue
        out.append(line)
    open(args.out, "w").write("\n".join(out))
    total = sum(len(statements) for statements in added.values())
    with open(args.report, "w") as report_file:
        for net, statements in added.items():
            layers = sorted({layer for text in statements for layer in parse_element(text, routed_vias)["layers"]})
            report_file.write(f"{net}: {len(statements)} statements on {' '.join(layers)}\n")
    print(f"spliced {total} routing statements of {len(added)} nets into {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    cut_parser = commands.add_parser("cut")
    cut_parser.add_argument("--patched", required=True)
    cut_parser.add_argument("--nets", required=True)
    cut_parser.add_argument("--out", required=True)
    cut_parser.add_argument("--plan", required=True)
    cut_parser.add_argument("--report", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--cut", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--plan", required=True)
    splice_parser.add_argument("--drc", required=True)
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--out", required=True)
    splice_parser.add_argument("--report", required=True)
    args = parser.parse_args()
    cut(args) if args.command == "cut" else splice(args)


if __name__ == "__main__":
    main()
