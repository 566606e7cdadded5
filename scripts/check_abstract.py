#!/usr/bin/env python3
# ============================================================================
# check_abstract.py: abstract LEF leaves the keep-out free
# ============================================================================
"""Check that the abstract's pins and obstructions leave the keep-out free."""

import argparse
import re
import sys


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_settings(paths):
    """Settings files in order, a later file overriding an earlier one."""
    settings = {}
    for line in (line for path in paths for line in open(path)):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


class LefError(Exception):
    pass


def rect_of(words, line_number):
    try:
        values = [float(word) for word in words[1:5]]
    except ValueError:
        raise LefError(f"line {line_number}: rectangle without four numbers")
    if len(values) != 4 or words[5:] != [";"]:
        raise LefError(f"line {line_number}: unexpected RECT form")
    x1, y1, x2, y2 = values
    return [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]


def polygon_box(words, line_number):
    if words[-1] != ";":
        raise LefError(f"line {line_number}: polygon not on one line")
    try:
        values = [float(word) for word in words[1:-1]]
    except ValueError:
        raise LefError(f"line {line_number}: polygon with a word that is no number")
    if len(values) < 6 or len(values) % 2:
        raise LefError(f"line {line_number}: polygon with an odd count of numbers")
    xs, ys = values[0::2], values[1::2]
    return [min(xs), min(ys), max(xs), max(ys)]


def read_abstract(path):
    """Macro size, and (owner, layer, box) for each pin and obstruction shape.

    Every statement inside a PORT or OBS must be understood: a shape that the
    reader skipped could lie in the keep-out.
    """
    macros = []
    shapes = []
    owner = None
    layer = None
    ended = False
    for line_number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macros.append({"name": words[1], "size": None})
        elif keyword == "SIZE" and macros and owner is None:
            if len(words) != 5 or words[2] != "BY":
                raise LefError(f"line {line_number}: unexpected SIZE form")
            macros[-1]["size"] = (float(words[1]), float(words[3].rstrip(";")))
        elif keyword == "PIN" and owner is None:
            owner = ("pin", words[1])
        elif keyword == "OBS":
            owner = ("obstruction", "OBS")
            layer = None
        elif keyword == "PORT":
            layer = None
        elif owner and keyword == "LAYER":
            layer = words[1]
        elif owner and keyword == "RECT":
            if layer is None:
                raise LefError(f"line {line_number}: rectangle before any LAYER")
            shapes.append((owner, layer, rect_of(words, line_number)))
        elif owner and keyword == "POLYGON":
            if layer is None:
                raise LefError(f"line {line_number}: polygon before any LAYER")
            shapes.append((owner, layer, polygon_box(words, line_number)))
        elif owner and keyword == "END":
            if owner[0] == "obstruction" or (len(words) > 1 and words[1] == owner[1]):
                owner = None
            elif len(words) > 1 and macros and words[1] == macros[-1]["name"]:
                raise LefError(f"line {line_number}: macro ends inside {owner[1]}")
        elif owner and keyword in ("DIRECTION", "USE", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
                                   "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL", "CLASS"):
            continue
        elif owner:
            raise LefError(f"line {line_number}: unknown statement {keyword} in {owner[1]}")
        elif keyword == "END" and macros and len(words) > 1 and words[1] == macros[-1]["name"]:
            ended = True
    if len(macros) != 1:
        raise LefError(f"{len(macros)} macros, one expected")
    if macros[0]["size"] is None or not ended:
        raise LefError("macro without SIZE or END")
    if not any(owner[0] == "pin" for owner, _, _ in shapes):
        raise LefError("no pin shapes")
    return macros[0], shapes


def read_kit(paths):
    """Wire widths, vias and macro sizes of the kit's LEF files."""
    kit = {"widths": {}, "vias": {}, "sizes": {}, "routing": set()}
    for path in paths:
        block = None
        for line in open(path):
            words = line.split()
            if words == ["PROPERTYDEFINITIONS"]:
                block = ("PROPERTYDEFINITIONS", "PROPERTYDEFINITIONS")
            if len(words) < 2:
                continue
            if words[0] in ("LAYER", "VIA", "MACRO") and block is None:
                block = (words[0], words[1])
                if words[0] == "VIA":
                    kit["vias"][words[1]] = (set(), [0.0, 0.0, 0.0, 0.0])
            elif block and words[0] == "END" and words[1] == block[1]:
                block = None
            elif block and block[0] == "LAYER" and words[:2] == ["TYPE", "ROUTING"]:
                kit["routing"].add(block[1])
            elif block and block[0] == "LAYER" and words[0] == "WIDTH":
                kit["widths"][block[1]] = float(words[1])
            elif block and block[0] == "VIA" and words[0] == "LAYER":
                kit["vias"][block[1]][0].add(words[1])
            elif block and block[0] == "VIA" and words[0] == "RECT":
                grow(kit["vias"][block[1]][1], [float(value) for value in words[1:5]])
            elif block and block[0] == "MACRO" and words[0] == "SIZE":
                kit["sizes"][block[1]] = (float(words[1]), float(words[3]))
    return kit


def segment(start, end, half):
    """Box of a wire from start to end, each point (x, y, reach past it)."""
    (xa, ya, reach_a), (xb, yb, reach_b) = sorted((start, end))
    if ya == yb:
        return xa - reach_a, ya - half, xb + reach_b, ya + half
    if xa == xb:
        (_, ya, reach_a), (_, yb, reach_b) = sorted((start, end), key=lambda point: point[1])
        return xa - half, ya - reach_a, xa + half, yb + reach_b
    raise ValueError(f"diagonal wire from {start[:2]} to {end[:2]}")


def grow(box, rect):
    box[0] = min(box[0], rect[0], rect[2])
    box[1] = min(box[1], rect[1], rect[3])
    box[2] = max(box[2], rect[0], rect[2])
    box[3] = max(box[3], rect[1], rect[3])


def def_section(text, name):
    body = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not body:
        raise ValueError(f"DEF has no {name} section")
    return body.group(1).split(";")


def def_vias(text, units, kit):
    """Layers and extent about the centre, in DEF units, of every via."""
    vias = {name: (layers, [value * units for value in box]) for name, (layers, box) in kit["vias"].items()}
    for item in def_section(text, "VIAS"):
        match = re.match(r"\s*- (\S+)(.*)", item, re.S)
        if not match:
            continue
        name, rest = match.groups()
        box = [0.0, 0.0, 0.0, 0.0]
        rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", rest)
        if rule:
            numbers = {key: [float(value) for value in found.split()] for key, found in
                       re.findall(r"\+ (CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL|ORIGIN|OFFSET) ([-\d ]+)", rest)}
            cut_x, cut_y = numbers["CUTSIZE"]
            space_x, space_y = numbers.get("CUTSPACING", [0, 0])
            rows, columns = numbers.get("ROWCOL", [1, 1])
            enclosure = numbers.get("ENCLOSURE", [0, 0, 0, 0])
            shift = sum(abs(value) for key in ("ORIGIN", "OFFSET") for value in numbers.get(key, []))
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + max(enclosure[0], enclosure[2]) + shift
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + max(enclosure[1], enclosure[3]) + shift
            vias[name] = (set(rule.groups()), [-half_x, -half_y, half_x, half_y])
            continue
        layers = set()
        for layer, numbers in re.findall(r"\+ (?:RECT|POLYGON) (\S+)((?: \( -?\d+ -?\d+ \))+)", rest):
            layers.add(layer)
            values = [float(value) for value in re.findall(r"-?\d+", numbers)]
            grow(box, [min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])])
        vias[name] = (layers, box)
    return vias


def def_used_layers(def_path, kit, box):
    """Layers that the DEF's wires, vias, pins and cells use inside box (um)."""
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scaled = [value * units for value in box]
    vias = def_vias(text, units, kit)
    half_widths = {layer: width * units / 2 for layer, width in kit["widths"].items()}
    used = {}

    def note(layer, owner):
        used.setdefault(layer, set()).add(owner)

    def touches(x1, y1, x2, y2):
        return x1 < scaled[2] and scaled[0] < x2 and y1 < scaled[3] and scaled[1] < y2

    # Wires and vias
    # A routed piece names its layer, then points, patches and vias in order,
    # and a via moves the wire onto its other metal layer. Regular wires reach
    # half their width past a point unless the point gives its own extension;
    # special wires end at their points.
    for section in ("SPECIALNETS", "NETS"):
        special = section == "SPECIALNETS"
        for item in def_section(text, section):
            match = re.match(r"\s*- (\S+)", item)
            if not match:
                continue
            net = match.group(1)
            for piece in re.split(r"(?:\+ |\s)(?:ROUTED|NEW|FIXED|COVER|NOSHIELD|SHIELD \S+)\s+", item)[1:]:
                words = piece.replace("(", " ( ").replace(")", " ) ").split()
                layer = words[0]
                half = half_widths.get(layer, 0.0)
                if special and len(words) > 1 and words[1].isdigit():
                    half = int(words[1]) / 2
                points = []
                jump = False
                index = 1
                while index < len(words):
                    word = words[index]
                    if word == "(":
                        close = words.index(")", index)
                        values = words[index + 1:close]
                        x = float(values[0]) if values[0] != "*" else points[-1][0]
                        y = float(values[1]) if values[1] != "*" else points[-1][1]
                        reach = 0.0 if special else (float(values[2]) if len(values) > 2 else half)
                        point = (x, y, reach)
                        if points and not jump and touches(*segment(points[-1], point, half)):
                            note(layer, net)
                        points.append(point)
                        jump = False
                        index = close + 1
                    elif word == "+" and index + 1 < len(words) and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                        index += 3
                    elif word == "+":
                        break
                    elif word in ("MASK", "TAPERRULE"):
                        index += 2
                    elif word == "TAPER":
                        index += 1
                    elif word == "VIRTUAL":
                        jump = True
                        index += 1
                    elif word == "RECT" and points:
                        dx1, dy1, dx2, dy2 = (float(value) for value in words[index + 2:index + 6])
                        x, y, _ = points[-1]
                        if touches(x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2)):
                            note(layer, net)
                        index += 7
                    elif word in vias and points:
                        layers, extent = vias[word]
                        x, y, _ = points[-1]
                        if touches(x + extent[0], y + extent[1], x + extent[2], y + extent[3]):
                            for via_layer in layers:
                                note(via_layer, net)
                        others = [name for name in layers if name in kit["routing"] and name != layer]
                        if layer in layers and len(others) == 1:
                            layer = others[0]
                            half = half_widths.get(layer, half)
                        index += 1
                    elif re.fullmatch(r"-?\d+", word) or word in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        index += 1
                    else:
                        raise ValueError(f"net {net}: routing word {word} not understood")

    # Pins and cells
    for item in def_section(text, "PINS"):
        found = re.search(r"- (\S+) .*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                          r".*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item, re.S)
        if found:
            name, layer, *numbers = found.groups()
            lx, ly, hx, hy, x, y = (float(value) for value in numbers)
            if touches(x + min(lx, hx), y + min(ly, hy), x + max(lx, hx), y + max(ly, hy)):
                note(layer, f"pin:{name}")

    for item in def_section(text, "COMPONENTS"):
        found = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        width, height = (value * units for value in kit["sizes"].get(master, (0, 0)))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if touches(float(x), float(y), float(x) + width, float(y) + height):
            note("cells", name)
    return used


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def overlap(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract LEF of the block")
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", help="final DEF, to confirm that the free layers are empty")
    parser.add_argument("--kit-lef", nargs="+", default=[], help="technology and cell LEFs, with --def")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    free = settings["views_keepout_free"].split()
    size = float(settings["fp_keepout"])
    try:
        macro, shapes = read_abstract(args.lef)
    except (LefError, OSError, ValueError, IndexError) as error:
        print(f"FAIL  {args.lef} not understood: {error}")
        return 1
    width, height = macro["size"]
    keepout = [width - size, height - size, width, height]
    print(f"info  keep-out {keepout[0]:.3f} {keepout[1]:.3f} {keepout[2]:.3f} {keepout[3]:.3f}, "
          f"free layers {' '.join(free)}")

    faults = 0
    if args.def_file:
        used = def_used_layers(args.def_file, read_kit(args.kit_lef), keepout)
        for layer in sorted(used, key=lambda name: (len(name), name)):
            owners = sorted(used[layer])
            print(f"info  layout uses {layer} in the keep-out: {len(owners)} nets or cells, {' '.join(owners[:4])}")
        wrong = sorted(set(used) & (set(free) | {"cells"}))
        if wrong:
            print(f"FAIL  layout uses {' '.join(wrong)} in the keep-out, which the settings call free")
            faults += 1

    layers = {layer for _, layer, _ in shapes}
    missing = sorted(set(free) - layers)
    if missing:
        print(f"info  abstract has no shapes at all on {' '.join(missing)}")
    covering = [(owner, layer, box) for owner, layer, box in shapes if layer in free and overlap(box, keepout)]
    for (kind, name), layer, box in covering[:20]:
        print(f"FAIL  {kind} {name} on {layer} covers the keep-out: "
              f"{box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}")
    faults += len(covering)
    counted = sum(1 for _, layer, _ in shapes if layer in free)
    print(f"info  {len(shapes)} shapes read, {counted} on free layers")
    if faults:
        print(f"check_abstract: {faults} faults")
        return 1
    print("check_abstract: keep-out free on " + " ".join(free))
    return 0


if __name__ == "__main__":
    sys.exit(main())
