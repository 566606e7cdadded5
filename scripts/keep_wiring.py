#!/usr/bin/env python3
# ============================================================================
# keep_wiring.py: trim kept ECO nets back from pins they left
# ============================================================================
"""Trims the wiring of the ECO nets that keep their wiring, so that nothing
of a net still reaches a pin that left it, and writes the edited DEF again.

A routing element (segment, patch or via) that touches a pin which left
the net is removed, and so is each neighbour of a removed element, as long
as the elements that must stay remain joined without it. Elements that touch
a pin that stays, elements above the top layer and elements that touch
those must stay, so that the frozen masks keep every shape."""

import argparse
import re
import sys

ROUTING = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def read_lef(path):
    """Routing layer widths and the tech vias' rectangles, in microns."""
    widths = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "WIDTH" and layer in ROUTING and layer not in widths:
            widths[layer] = float(words[1])
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif via is not None and words[0] == "LAYER":
            via_layer = words[1].rstrip(";")
        elif via is not None and words[0] == "RECT":
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            vias[via].append((via_layer, x1, y1, x2, y2))
        elif via is not None and words[0] == "END" and len(words) == 2 and words[1] == via:
            via = None
    return widths, vias


def net_entries(lines):
    """Span of each net entry of the NETS section: name -> (first, last)."""
    inside = False
    spans = {}
    name = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "NETS" and len(words) >= 2:
            inside = True
            continue
        if inside and words[:2] == ["END", "NETS"]:
            break
        if inside and words[0] == "-" and name is None:
            name = words[1]
            first = index
        if inside and name is not None and line.rstrip().endswith(";"):
            spans[name] = (first, index)
            name = None
    return spans


def elements(text, dbu, widths, vias):
    """Routing elements of a net's wiring text: (statement, [(layer, box)])."""
    wiring = re.split(r"\+\s+ROUTED\s+", text, maxsplit=1)
    if len(wiring) != 2:
        sys.exit("keep: a kept net has no ROUTED wiring")
    head, body = wiring
    body = body.rstrip().rstrip(";")
    statements = [part.strip() for part in re.split(r"\bNEW\s+", body) if part.strip()]
    result = []
    for statement in statements:
        match = re.fullmatch(r"(\S+)\s+(.*)", statement)
        layer, rest = match.group(1), match.group(2)
        if layer not in widths:
            sys.exit(f"keep: unknown layer {layer} in: {statement}")
        half = widths[layer] * dbu / 2
        points = []
        for point in re.findall(r"\(\s*([^)]*?)\s*\)", rest.split("RECT")[0]):
            values = point.split()
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
        tail = re.sub(r"\(\s*[^)]*?\s*\)", " ", rest.split("RECT")[0]).split()
        shapes = []
        if "RECT" in rest:
            dx1, dy1, dx2, dy2 = (int(value) for value in re.findall(r"-?\d+", rest.split("RECT")[1]))
            x, y = points[0]
            shapes.append((layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
        elif len(points) >= 2:
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                shapes.append((layer, (min(x1, x2) - half, min(y1, y2) - half,
                                       max(x1, x2) + half, max(y1, y2) + half)))
        for name in tail:
            if name not in vias:
                sys.exit(f"keep: via {name} is not a tech via: {statement}")
            x, y = points[-1]
            for via_layer, x1, y1, x2, y2 in vias[name]:
                shapes.append((via_layer, (x + x1 * dbu, y + y1 * dbu, x + x2 * dbu, y + y2 * dbu)))
        if not shapes:
            sys.exit(f"keep: no shape in: {statement}")
        result.append((statement, shapes))
    return head, result


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def connected(first, second):
    return any(layer_a == layer_b and touches(box_a, box_b)
               for layer_a, box_a in first for layer_b, box_b in second)


def joined(fixed, alive, neighbours):
    """True when every fixed element can reach the others through alive
    elements."""
    targets = fixed & alive
    if len(targets) != len(fixed):
        return False
    start = next(iter(targets))
    seen = {start}
    queue = [start]
    while queue:
        index = queue.pop()
        for other in neighbours[index] & alive:
            if other not in seen:
                seen.add(other)
                queue.append(other)
    return targets <= seen


def frozen(shapes, top):
    """True for an element with a shape above the top routing layer, cuts
    above it included."""
    for layer, _ in shapes:
        if layer in ROUTING and ROUTING.index(layer) > ROUTING.index(top):
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="edited DEF")
    parser.add_argument("--kept", required=True, help="kept nets' pins, as the spare stage writes them")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--top", required=True, help="top routing layer of the ECO")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    widths, vias = read_lef(args.lef)
    pins = {}
    for line in open(args.kept):
        if line.startswith("#") or not line.strip():
            continue
        net, status, instance, pin, *box = line.split()
        pins.setdefault(net, []).append((status, instance, pin, tuple(int(value) for value in box)))

    lines = open(args.def_file).read().split("\n")
    dbu = None
    for line in lines:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            dbu = int(match.group(1))
            break
    if dbu is None:
        sys.exit("keep: the DEF has no units")
    spans = net_entries(lines)

    replaced = {}
    for net, net_pins in sorted(pins.items()):
        name = net.replace("[", "\\[").replace("]", "\\]")
        if name not in spans:
            sys.exit(f"keep: net {net} is not in the DEF")
        first, last = spans[name]
        head, items = elements("\n".join(lines[first:last + 1]), dbu, widths, vias)
        stays = [box for status, _, _, box in net_pins if status == "stays"]
        leaves = [box for status, _, _, box in net_pins if status == "leaves"]
        if not stays:
            sys.exit(f"keep: net {net} keeps no pin of its wiring")

        def at(shapes, boxes):
            return any(touches(box, pin) for layer, box in shapes for pin in boxes
                       if layer in ("M1", "M2"))

        alive = set(range(len(items)))
        fixed = {index for index, (_, shapes) in enumerate(items)
                 if frozen(shapes, args.top) or at(shapes, stays)}
        fixed |= {index for index in range(len(items)) if index not in fixed
                  and any(connected(items[index][1], items[other][1]) for other in fixed
                          if frozen(items[other][1], args.top))}
        neighbours = {index: {other for other in range(len(items)) if other != index
                              and connected(items[index][1], items[other][1])}
                      for index in range(len(items))}
        candidates = {index for index, (_, shapes) in enumerate(items) if at(shapes, leaves)}
        removed = []
        changed = True
        while changed:
            changed = False
            for index in sorted(candidates & alive):
                if index in fixed or not joined(fixed, alive - {index}, neighbours):
                    continue
                alive.discard(index)
                removed.append(index)
                candidates |= neighbours[index]
                changed = True
        for index in alive:
            if at(items[index][1], leaves):
                sys.exit(f"keep: net {net} still reaches a pin that left it: {items[index][0]}")
        for status, instance, pin, box in net_pins:
            if status == "stays" and not any(at(items[index][1], [box]) for index in alive):
                sys.exit(f"keep: net {net}'s wiring does not reach {instance}/{pin}, which stays")
        kept = [items[index][0] for index in sorted(alive)]
        text = head.rstrip() + "\n      + ROUTED " + "\n      NEW ".join(kept) + " ;"
        replaced[first] = (last, text.split("\n"))
        print(f"keep: {net}: {len(kept)} of {len(items)} wiring elements kept, {len(removed)} removed")
        for index in sorted(removed):
            print(f"keep:   removed {items[index][0]}")

    out = []
    index = 0
    while index < len(lines):
        if index in replaced:
            last, text = replaced[index]
            out.extend(text)
            index = last + 1
            continue
        out.append(lines[index])
        index += 1
    open(args.out, "w").write("\n".join(out))


if __name__ == "__main__":
    main()
