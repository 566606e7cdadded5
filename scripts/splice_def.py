#!/usr/bin/env python3
# ============================================================================
# splice_def.py: ECO nets' wiring into the edited layout
# ============================================================================
"""Copies the wiring of the named nets from the DEF of the ECO's routing
session into the edited DEF, whose other nets keep their wiring as it was."""

import argparse
import re
import sys


def sections(lines):
    """Line ranges of the DEF's sections, by name."""
    found = {}
    start = None
    name = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if name is None and words[0] in ("VIAS", "NETS", "SPECIALNETS", "COMPONENTS", "PINS") and len(words) >= 2:
            name = words[0]
            start = index
        elif name is not None and words[:2] == ["END", name]:
            found[name] = (start, index)
            name = None
    return found


def entries(lines, span):
    """Entries of a section as name -> list of lines, in order."""
    start, end = span
    result = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        stripped = line.strip()
        if stripped.startswith("- "):
            current = stripped.split()[1]
            if current in result:
                sys.exit(f"splice: {current} appears twice")
            result[current] = []
            order.append(current)
        if current is None:
            sys.exit(f"splice: line outside an entry: {stripped}")
        result[current].append(line)
        if stripped.endswith(";"):
            current = None
    return result, order


def connections(entry):
    """The (instance pin) pairs of a net entry, up to its wiring."""
    text = " ".join(line.strip() for line in entry)
    text = re.split(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE|WEIGHT)\b", text)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


def escaped(name):
    """A database name as the DEF writes it, brackets escaped."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def statements(text):
    """The routing statements of a ROUTED wiring text, each as (layer,
    points, rest), with the points' stars resolved."""
    result = []
    for part in re.split(r"\bNEW\s+", text):
        part = part.strip().rstrip(";").strip()
        if not part:
            continue
        layer, body = part.split(None, 1)
        if layer not in LAYERS:
            sys.exit(f"splice: unknown layer in a kept net's wiring: {part}")
        points = []
        head = body.split("RECT")[0]
        for point in re.findall(r"\(\s*([^)]*?)\s*\)", head):
            values = point.split()
            if len(values) != 2:
                sys.exit(f"splice: a point with an extension in a kept net's wiring: {part}")
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
        rest = re.sub(r"^(\s*\([^)]*\))+", "", head).strip()
        if "RECT" in body:
            rest = (rest + " RECT" + body.split("RECT", 1)[1]).strip()
        result.append((layer, points, rest))
    return result


def vertices(items):
    """Every point at which a statement can meet another, by layer."""
    found = set()
    for layer, points, rest in items:
        for point in points:
            found.add((layer, point))
        if rest and not rest.startswith("RECT"):
            found.add((LAYERS[LAYERS.index(layer) + 1], points[-1]))
    return found


def split(items, points):
    """Segments cut at every point of another statement that lies inside
    them, so that the extraction finds each junction at a vertex. The
    shapes stay as they were."""
    result = []
    for layer, line, rest in items:
        if len(line) < 2:
            result.append((layer, line, rest))
            continue
        pieces = []
        for (x1, y1), (x2, y2) in zip(line, line[1:]):
            inside = sorted(point for point_layer, point in points if point_layer == layer
                            and (x1 == x2 == point[0] and min(y1, y2) < point[1] < max(y1, y2)
                                 or y1 == y2 == point[1] and min(x1, x2) < point[0] < max(x1, x2)))
            if (x2, y2) < (x1, y1):
                inside.reverse()
            stops = [(x1, y1)] + inside + [(x2, y2)]
            pieces.extend(zip(stops, stops[1:]))
        for number, (first, second) in enumerate(pieces):
            last = number == len(pieces) - 1
            result.append((layer, [first, second], rest if last else ""))
    return result


def covered(item, kept):
    """True for a routed segment that runs along a kept segment of its
    layer, within it. The extraction takes the pair for a loop and lost
    the routed part beyond it."""
    layer, line, rest = item
    if len(line) != 2 or rest:
        return False
    (x1, y1), (x2, y2) = line
    for kept_layer, kept_line, kept_rest in kept:
        if kept_layer != layer or len(kept_line) != 2 or kept_rest:
            continue
        (a1, b1), (a2, b2) = kept_line
        if x1 == x2 == a1 == a2 and min(b1, b2) <= min(y1, y2) and max(y1, y2) <= max(b1, b2):
            return True
        if y1 == y2 == b1 == b2 and min(a1, a2) <= min(x1, x2) and max(x1, x2) <= max(a1, a2):
            return True
    return False


def write(item):
    layer, points, rest = item
    text = layer + " " + " ".join(f"( {x} {y} )" for x, y in points)
    return (text + " " + rest).strip()


def join_wiring(base, routed):
    """A kept net's entry: its own pins and wiring, and then the routed
    session's wiring as further paths, with segments cut where the two
    meet."""
    text = "\n".join(base).rstrip()
    if not text.endswith(";"):
        sys.exit("splice: a kept net's entry does not end with a semicolon")
    match = re.search(r"\+\s+ROUTED\s+", text)
    if not match:
        sys.exit("splice: a kept net has no wiring in the edited DEF")
    head = text[:match.start()].rstrip()
    kept = statements(text[match.end():])
    added_text = "\n".join(routed)
    match = re.search(r"\+\s+ROUTED\s+", added_text)
    if not match:
        sys.exit("splice: a kept net was not routed in the routed session")
    added = statements(added_text[match.end():])
    added = [item for item in added if not covered(item, kept)]
    points = vertices(kept + added)
    wiring = [write(item) for item in split(kept, points) + split(added, points)]
    lines = [head, "      + ROUTED " + wiring[0]] + ["      NEW " + line for line in wiring[1:]]
    lines[-1] += " ;"
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="edited DEF, the ECO's nets without wiring")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="the ECO's nets, one a line, as the DEF writes them")
    parser.add_argument("--kept", required=True,
                        help="pins of the nets that keep their wiring, as the spare stage writes them")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    kept = {}
    for line in open(args.kept):
        if line.startswith("#") or not line.strip():
            continue
        net, status, instance, pin = line.split()[:4]
        kept.setdefault(escaped(net), {"stays": [], "joins": [], "leaves": []})[status].append(
            (escaped(instance), pin))
    base = open(args.base).read().split("\n")
    routed = open(args.routed).read().split("\n")
    base_sections = sections(base)
    routed_sections = sections(routed)
    for section in ("NETS",):
        for label, found in (("base", base_sections), ("routed", routed_sections)):
            if section not in found:
                sys.exit(f"splice: the {label} DEF has no {section} section")

    base_nets, base_order = entries(base, base_sections["NETS"])
    routed_nets, _ = entries(routed, routed_sections["NETS"])
    for name in names:
        if name not in base_nets:
            sys.exit(f"splice: net {name} is not in the edited DEF")
        if name not in routed_nets:
            sys.exit(f"splice: net {name} is not among the routed session's nets")
        wired = any(re.search(r"\+\s+(ROUTED|FIXED|COVER)\b", line) for line in base_nets[name])
        if name in kept:
            pins = kept[name]
            if connections(base_nets[name]) != sorted(pins["stays"] + pins["joins"]):
                sys.exit(f"splice: kept net {name} connects differently in the edited DEF")
            routed_pins = [pair for pair in connections(routed_nets[name]) if pair[0] != "PIN"]
            if routed_pins != sorted(pins["joins"]):
                sys.exit(f"splice: kept net {name} connects differently in the routed session")
            if not wired:
                sys.exit(f"splice: kept net {name} has no wiring in the edited DEF")
            continue
        if connections(base_nets[name]) != connections(routed_nets[name]):
            sys.exit(f"splice: net {name} connects differently in the routed session")
        if wired:
            sys.exit(f"splice: net {name} still has wiring in the edited DEF")
    for name in kept:
        if name not in names:
            sys.exit(f"splice: kept net {name} is not an ECO net")

    # Vias that the router defined are added to the edited DEF's own.
    extra_vias = []
    if "VIAS" in routed_sections:
        routed_vias, routed_via_order = entries(routed, routed_sections["VIAS"])
        base_vias = entries(base, base_sections["VIAS"])[0] if "VIAS" in base_sections else {}
        for name in routed_via_order:
            if name not in base_vias:
                extra_vias.append(routed_vias[name])
            elif base_vias[name] != routed_vias[name]:
                sys.exit(f"splice: via {name} differs between the two DEFs")
    if extra_vias and "VIAS" not in base_sections:
        sys.exit("splice: the router defined vias, and the edited DEF has no VIAS section")

    wanted = set(names)
    out = []
    start, end = base_sections["NETS"]
    via_span = base_sections.get("VIAS")
    index = 0
    while index < len(base):
        line = base[index]
        if via_span and index == via_span[0]:
            count = int(line.split()[1]) + len(extra_vias)
            out.append(f"VIAS {count} ;")
        elif via_span and index == via_span[1]:
            for via in extra_vias:
                out.extend(via)
            out.append(line)
        elif index == start:
            out.append(line)
            nets, _ = entries(base, base_sections["NETS"])
            for name in base_order:
                if name in kept:
                    out.extend(join_wiring(nets[name], routed_nets[name]))
                else:
                    out.extend(routed_nets[name] if name in wanted else nets[name])
            index = end
            out.append(base[end])
        else:
            out.append(line)
        index += 1
    open(args.out, "w").write("\n".join(out))
    print(f"splice: wiring of {len(names)} nets copied, {len(extra_vias)} vias added: {args.out}")


if __name__ == "__main__":
    main()
