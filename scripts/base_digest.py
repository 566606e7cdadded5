#!/usr/bin/env python3
# ============================================================================
# base_digest.py: digest of the placement and GDS base layers
# ============================================================================
"""Write or check a digest of a DEF's placement and a GDS's base layers."""

import argparse
import hashlib
import os
import re
import sys
import traceback

from compare_masks import InputError, default_lyt, layer_names, read_gds, read_kit_layers

BLOCK = 1000
BLOCK_DIGITS = 12
LISTED = 10


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
def placement(words, path, line_number):
    """'name cell x y orientation' of a component entry, or 'name cell unplaced'."""
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise InputError(f"{path}:{line_number}: component entry not understood: {' '.join(words[:6])}")
    name, cell = words[1], words[2]
    for index, word in enumerate(words[:-1]):
        if word == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
            place = words[index + 2:index + 7]
            if len(place) < 5 or place[0] != "(" or place[3] != ")":
                raise InputError(f"{path}:{line_number}: component {name} has a location not understood")
            return f"{name} {cell} {place[1]} {place[2]} {place[4]}"
        if word == "+" and words[index + 1] == "UNPLACED":
            return f"{name} {cell} unplaced"
    return f"{name} {cell} unplaced"


def read_components(path):
    """Design name and the placement lines of the DEF's COMPONENTS, sorted."""
    design = None
    lines = []
    expected = None
    words = []
    start_line = 0
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            if expected is None:
                header = line.split()
                if header[:1] == ["DESIGN"] and len(header) > 1:
                    design = header[1]
                if header[:1] == ["COMPONENTS"]:
                    if len(header) != 3 or not header[1].isdigit():
                        raise InputError(f"{path}:{line_number}: COMPONENTS header not understood")
                    expected = int(header[1])
                continue
            if not words:
                stripped = line.strip()
                if stripped == "END COMPONENTS":
                    break
                if not stripped:
                    continue
                if not stripped.startswith("- "):
                    raise InputError(f"{path}:{line_number}: COMPONENTS line not understood: {stripped[:60]}")
                start_line = line_number
            elif line.lstrip().startswith("- "):
                raise InputError(f"{path}:{start_line}: component entry has no closing semicolon")
            words.extend(line.split())
            if words[-1] == ";":
                lines.append(placement(words, path, start_line))
                words = []
        else:
            raise InputError(f"{path}: no COMPONENTS section, or it is not closed")

    if len(lines) != expected:
        raise InputError(f"{path}: COMPONENTS announces {expected} entries, {len(lines)} read")
    lines.sort()
    names = [line.split(None, 1)[0] for line in lines]
    if len(set(names)) != len(names):
        raise InputError(f"{path}: a component name is used twice")
    return design, lines


def placement_digest(lines):
    """Total digest and one short digest for each block of components."""
    total = hashlib.sha256()
    blocks = []
    for first in range(0, len(lines), BLOCK):
        text = "".join(line + "\n" for line in lines[first:first + BLOCK]).encode()
        total.update(text)
        blocks.append(hashlib.sha256(text).hexdigest()[:BLOCK_DIGITS])
    return total.hexdigest(), blocks


# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------
def default_tech_lef():
    return os.environ.get("TECH_LEF")


def read_wiring_layers(tech_lef):
    """Names of the routing and cut layers of the technology LEF."""
    if not tech_lef:
        raise InputError("no technology LEF: give --tech-lef or set TECH_LEF")
    names = set()
    current = None
    for line in open(tech_lef):
        match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if match:
            current = match.group(1)
            continue
        match = re.match(r"\s*TYPE\s+(\w+)\s*;", line)
        if match and current:
            if match.group(1) in ("ROUTING", "CUT"):
                names.add(current)
            current = None
    if not names:
        raise InputError(f"{tech_lef} has no routing or cut layers")
    return names


def wiring_pairs(mapped, wiring_names):
    """(layer, datatype) of the metal and via layers and their pin and label datatypes.

    The kit's map gives pins and labels only for the metals, so their
    datatypes are taken for the vias' layer numbers as well.
    """
    pairs = set()
    numbers = set()
    datatypes = set()
    for name, pair in mapped.items():
        base, _, purpose = name.partition(".")
        if base not in wiring_names or purpose not in ("", "PIN", "LABEL"):
            continue
        pairs.add(pair)
        if purpose:
            datatypes.add(pair[1])
        else:
            numbers.add(pair[0])
            datatypes.add(pair[1])
    pairs.update((number, datatype) for number in numbers for datatype in datatypes)
    return pairs


def shape_text(shape):
    if shape.is_box():
        return f"box {shape.box}"
    if shape.is_polygon() or shape.is_simple_polygon():
        return f"polygon {shape.polygon}"
    if shape.is_path():
        return f"path {shape.path}"
    if shape.is_text():
        text = shape.text
        return f"text {text} {text.size} {text.font} {text.halign} {text.valign}"
    if shape.is_edge():
        return f"edge {shape.edge}"
    if shape.is_edge_pair():
        return f"edge_pair {shape.edge_pair}"
    raise InputError(f"shape of an unknown kind: {shape}")


def placement_text(instance):
    array = instance.cell_inst
    text = str(array.cplx_trans)
    if array.is_regular_array():
        text += f" {array.a} {array.b} {array.na} {array.nb}"
    return text


def layer_digests(layout, top, indexes):
    """Digest of each base layer as the top cell holds it.

    A cell's digest of a layer covers its own shapes, sorted, and for each
    child that holds the layer, the child's digest with the sorted list of
    where the child is placed. This is exact without flattening, and a cell
    name plays no part.
    """
    used = set(top.called_cells()) | {top.cell_index()}
    placements = {}
    for child_index in used:
        child = layout.cell(child_index)
        if all(child.bbox(index).empty() for index in indexes.values()):
            continue
        by_parent = {}
        for parent in child.each_parent_inst():
            if parent.parent_cell_index() in used:
                by_parent.setdefault(parent.parent_cell_index(), []).append(placement_text(parent.child_inst()))
        for parent_index, texts in by_parent.items():
            placements[(parent_index, child_index)] = hashlib.sha256("\n".join(sorted(texts)).encode()).hexdigest()

    digests = {}
    for cell_index in layout.each_cell_bottom_up():
        if cell_index not in used:
            continue
        cell = layout.cell(cell_index)
        children = [child for child in cell.each_child_cell() if digests.get(child)]
        own = {}
        for pair, index in indexes.items():
            shapes = cell.shapes(index)
            parts = sorted(shape_text(shape) for shape in shapes.each()) if not shapes.is_empty() else []
            parts.append("--")
            parts += sorted(f"{digests[child][pair]} {placements[(cell_index, child)]}"
                            for child in children if pair in digests[child])
            if len(parts) > 1:
                own[pair] = hashlib.sha256("\n".join(parts).encode()).hexdigest()
        digests[cell_index] = own
    return digests[top.cell_index()]


def base_layers(gds, lyt, tech_lef):
    """Digest by base layer, with the names of the layers taken and left out."""
    mapped, described = read_kit_layers(lyt)
    names = layer_names(mapped, described)
    wiring = wiring_pairs(mapped, read_wiring_layers(tech_lef))
    layout, top = read_gds(gds)
    indexes = {}
    left_out = []
    for index in layout.layer_indexes():
        pair = (layout.get_info(index).layer, layout.get_info(index).datatype)
        if top.bbox(index).empty():
            continue
        if pair in wiring:
            left_out.append(pair)
        else:
            indexes[pair] = index
    digests = layer_digests(layout, top, indexes)

    def label(pair):
        return f"{pair[0]}/{pair[1]} {names.get(pair, '-')}"
    print(f"info  base layers: {', '.join(label(pair) for pair in sorted(indexes))}")
    print(f"info  metal and via layers left out: {', '.join(label(pair) for pair in sorted(left_out))}")
    return {pair: (digests[pair], names.get(pair, "-")) for pair in sorted(indexes)}


# ----------------------------------------------------------------------------
# Digest file
# ----------------------------------------------------------------------------
def compute(args):
    digest = {"design": None, "components": None, "blocks": [], "layers": None}
    if args.def_file:
        design, lines = read_components(args.def_file)
        total, blocks = placement_digest(lines)
        digest.update(design=design, components=(len(lines), total), blocks=blocks, names=lines)
    if args.gds:
        digest["layers"] = base_layers(args.gds, args.lyt, args.tech_lef)
    return digest


def write_digest(path, digest):
    lines = [f"# base_digest.py: placement and base layers of {digest['design'] or 'a GDS'}"]
    if digest["components"]:
        count, total = digest["components"]
        lines.append(f"components {count} {total}")
        lines += [f"block {number} {value}" for number, value in enumerate(digest["blocks"])]
    if digest["layers"] is not None:
        lines += [f"layer {pair[0]}/{pair[1]} {value} {name}" for pair, (value, name) in digest["layers"].items()]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def read_digest(path):
    digest = {"components": None, "blocks": [], "layers": None}
    for line_number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "components" and len(words) == 3 and words[1].isdigit():
            digest["components"] = (int(words[1]), words[2])
        elif words[0] == "block" and len(words) == 3 and words[1] == str(len(digest["blocks"])):
            digest["blocks"].append(words[2])
        elif words[0] == "layer" and len(words) >= 3 and re.fullmatch(r"\d+/\d+", words[1]):
            layer, datatype = (int(value) for value in words[1].split("/"))
            digest["layers"] = digest["layers"] or {}
            digest["layers"][(layer, datatype)] = (words[2], " ".join(words[3:]))
        else:
            raise InputError(f"{path}:{line_number}: digest line not understood")
    return digest


def check(saved, now):
    """Printed differences, as a count."""
    failures = 0
    if saved["components"] and now["components"]:
        if saved["components"][0] != now["components"][0]:
            print(f"FAIL  components: {saved['components'][0]} in the digest, {now['components'][0]} now")
            failures += 1
        names = now["names"]
        for number in range(max(len(saved["blocks"]), len(now["blocks"]))):
            before = saved["blocks"][number] if number < len(saved["blocks"]) else None
            after = now["blocks"][number] if number < len(now["blocks"]) else None
            if before != after:
                span = names[number * BLOCK:(number + 1) * BLOCK]
                where = f"{span[0].split()[0]} to {span[-1].split()[0]}" if span else "past the last component"
                print(f"FAIL  components block {number} ({where}) differs")
                failures += 1
        if saved["components"][1] != now["components"][1] and not failures:
            print("FAIL  components: total differs")
            failures += 1

    if saved["layers"] is not None and now["layers"] is not None:
        for pair in sorted(set(saved["layers"]) | set(now["layers"])):
            label = f"{pair[0]}/{pair[1]}"
            if pair not in now["layers"]:
                print(f"FAIL  layer {label} {saved['layers'][pair][1]}: in the digest, not in the GDS")
            elif pair not in saved["layers"]:
                print(f"FAIL  layer {label} {now['layers'][pair][1]}: in the GDS, not in the digest")
            elif saved["layers"][pair][0] != now["layers"][pair][0]:
                print(f"FAIL  layer {label} {now['layers'][pair][1]} differs")
            else:
                continue
            failures += 1
    return failures


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="DEF whose COMPONENTS are digested")
    parser.add_argument("--gds", help="GDS whose base layers are digested")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="FILE")
    action.add_argument("--check", metavar="FILE")
    parser.add_argument("--lyt", default=default_lyt(), help="kit technology file (default: $KIT/KLayout/asap7.lyt)")
    parser.add_argument("--tech-lef", default=default_tech_lef(), help="kit technology LEF (default: $TECH_LEF)")
    args = parser.parse_args()
    if not args.def_file and not args.gds:
        parser.error("give --def, --gds or both")

    try:
        saved = read_digest(args.check) if args.check else None
        if saved:
            if saved["components"] and not args.def_file:
                raise InputError(f"{args.check} holds a placement digest, give --def")
            if saved["layers"] is not None and not args.gds:
                raise InputError(f"{args.check} holds base layers, give --gds")
            if args.def_file and not saved["components"]:
                raise InputError(f"{args.check} holds no placement digest")
            if args.gds and saved["layers"] is None:
                raise InputError(f"{args.check} holds no base layers")
        now = compute(args)
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"base_digest: input not understood: {error}")
        return 2

    count = now["components"][0] if now["components"] else 0
    layers = len(now["layers"]) if now["layers"] is not None else 0
    if args.write:
        write_digest(args.write, now)
        print(f"base_digest: wrote {args.write} with {count} components and {layers} base layers")
        return 0

    failures = check(saved, now)
    if failures:
        print(f"base_digest: {failures} differences from {args.check}")
        return 1
    print(f"base digest: {count} components, {layers} base layers match")
    return 0


# A crash would end with status 1 and read as a difference, so it ends with 2.
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
