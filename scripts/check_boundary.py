#!/usr/bin/env python3
# ============================================================================
# check_boundary.py: hand-off views keep inside the die edge margins
# ============================================================================
"""Check that the abstract and the GDS keep each layer's margin from the die edge."""

import argparse
import math
import re
import sys
import traceback
from collections import Counter

import klayout.db as db

from check_abstract import LefError, read_abstract

EDGES = ("west", "south", "east", "north")
LISTED = 10

# The abstract's decimal microns are compared with this slack, so that a
# shape exactly on the frame is not failed by float rounding.
SLACK_UM = 1e-6

# The kit's DEF layer map draws the die outline on this GDS layer.
OUTLINE_LAYER = 235


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_settings(paths):
    """Settings files in order, a later file overriding an earlier one.

    A braced value may run over several lines, so a set command is read
    until its braces balance.
    """
    settings = {}
    for path in paths:
        command = ""
        for line in open(path):
            if not command and not re.match(r"\s*set\s", line):
                continue
            command += line
            if command.count("{") > command.count("}"):
                continue
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", command, re.S)
            if match:
                settings[match.group(1)] = match.group(2)
            command = ""
        if command:
            raise InputError(f"{path}: braces of a set command are not closed")
    return settings


def read_margins(settings):
    """Edge margin (um) by layer name, and (name, margin) by GDS layer number.

    A layer that only the LEF knows, such as a threshold-voltage implant,
    has the GDS layer "-".
    """
    value = settings.get("fp_edge_margin")
    if value is None:
        raise InputError("settings have no fp_edge_margin")
    if not (value.startswith("{") and value.endswith("}")):
        raise InputError("fp_edge_margin is not a braced list")
    body = value[1:-1]
    stray = re.sub(r"\{[^{}]*\}", " ", body).split()
    if stray:
        raise InputError(f"fp_edge_margin has words outside its triples: {' '.join(stray[:4])}")

    by_name = {}
    by_number = {}
    for entry in re.findall(r"\{([^{}]*)\}", body):
        words = entry.split()
        if len(words) != 3:
            raise InputError(f"fp_edge_margin entry {{{entry}}} is not {{name layer margin}}")
        name, layer, margin = words
        try:
            number = None if layer == "-" else int(layer)
            margin = float(margin)
        except ValueError:
            raise InputError(f"fp_edge_margin entry {{{entry}}} has a layer or margin that is no number")
        if margin < 0:
            raise InputError(f"fp_edge_margin entry {{{entry}}} has a negative margin")
        if name in by_name or number in by_number:
            raise InputError(f"fp_edge_margin names {name} or layer {number} twice")
        by_name[name] = margin
        if number is not None:
            by_number[number] = (name, margin)
    if not by_number:
        raise InputError("fp_edge_margin has no GDS layers")
    return by_name, by_number


def read_origin(path):
    for line in open(path):
        words = line.split()
        if words[:1] == ["ORIGIN"]:
            try:
                return float(words[1]), float(words[2])
            except (IndexError, ValueError):
                raise InputError(f"{path}: ORIGIN not understood")
    return 0.0, 0.0


def read_die_area(path):
    """DIEAREA of a DEF as a box in um."""
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    area = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    if not units or not area:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    values = [int(value) / int(units.group(1)) for value in re.findall(r"-?\d+", area.group(1))]
    if len(values) != 4:
        raise InputError(f"{path}: DIEAREA is not a rectangle")
    xs, ys = values[0::2], values[1::2]
    return min(xs), min(ys), max(xs), max(ys)


# ----------------------------------------------------------------------------
# Frame test and report
# ----------------------------------------------------------------------------
def crossings(box, frame, slack):
    """(edge, distance) for each side of the frame that the box crosses."""
    distances = (frame[0] - box[0], frame[1] - box[1], box[2] - frame[2], box[3] - frame[3])
    return [(edge, distance) for edge, distance in zip(EDGES, distances) if distance > slack]


def report_layer(view, layer, margin, offenders):
    """Print a failing layer; offenders are (owner, box in um, crossings in um)."""
    edges = Counter(edge for _, _, crossed in offenders for edge, _ in crossed)
    by_edge = ", ".join(f"{edge} {edges[edge]}" for edge in EDGES if edges[edge])
    beyond = sum(1 for _, _, crossed in offenders if max(distance for _, distance in crossed) > margin + SLACK_UM)
    print(f"FAIL  {view} {layer}: {len(offenders)} shapes outside the die less {margin:g} um ({by_edge}), "
          f"{beyond} of them past the die edge itself")
    worst_first = sorted(offenders, key=lambda item: -max(distance for _, distance in item[2]))
    for owner, box, crossed in worst_first[:LISTED]:
        edge, distance = max(crossed, key=lambda item: item[1])
        print(f"      {owner} {box[0]:.4f} {box[1]:.4f} {box[2]:.4f} {box[3]:.4f}: "
              f"{distance:.4f} um past the {edge} frame")


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
def check_abstract_view(shapes, size, margins):
    """Number of failing layers and shapes of the abstract."""
    layers = {}
    for (kind, name), layer, box in shapes:
        layers.setdefault(layer, []).append((f"{layer} {kind} {name}", box))

    failed_layers = 0
    failed_shapes = 0
    for layer in sorted(layers, key=lambda name: (len(name), name)):
        items = layers[layer]
        if layer not in margins:
            print(f"FAIL  abstract {layer}: {len(items)} shapes on a layer without an edge margin")
            failed_layers += 1
            failed_shapes += len(items)
            continue

        margin = margins[layer]
        frame = (margin, margin, size[0] - margin, size[1] - margin)
        extent = [min(box[0] for _, box in items), min(box[1] for _, box in items),
                  max(box[2] for _, box in items), max(box[3] for _, box in items)]
        if not crossings(extent, frame, SLACK_UM):
            continue
        offenders = []
        for owner, box in items:
            crossed = crossings(box, frame, SLACK_UM)
            if crossed:
                offenders.append((owner, box, crossed))
        report_layer("abstract", layer, margin, offenders)
        failed_layers += 1
        failed_shapes += len(offenders)
    return len(layers), failed_layers, failed_shapes


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
def gds_die(layout, top, def_die):
    """Die of the top cell in database units, from its outline or the DEF."""
    outline = db.Box()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == OUTLINE_LAYER:
            for shape in top.shapes(index).each():
                if not shape.is_text():
                    outline += shape.bbox()
    if outline.empty() and def_die:
        outline = db.DBox(*def_die).to_itype(layout.dbu)
    if outline.empty():
        raise InputError(f"GDS top cell {top.name} has no outline on layer {OUTLINE_LAYER}; give --def")
    return outline


def shapes_outside(layout, top, index, frame):
    """Shapes of one layer, through the hierarchy, that reach past the frame.

    Texts are labels, not layout, so they are skipped.
    """
    around = db.Region(top.bbox().enlarged(1000, 1000) + frame.enlarged(1000, 1000)) - db.Region(frame)
    iterator = db.RecursiveShapeIterator(layout, top, index, around, True)
    iterator.shape_flags = db.Shapes.SAll
    info = layout.get_info(index)
    found = []
    while not iterator.at_end():
        shape = iterator.shape()
        if not shape.is_text():
            box = shape.bbox().transformed(iterator.trans())
            crossed = crossings([box.left, box.bottom, box.right, box.top],
                                [frame.left, frame.bottom, frame.right, frame.top], 0)
            if crossed:
                owner = f"{info.layer}/{info.datatype} in {iterator.cell().name}"
                box_um = [value * layout.dbu for value in (box.left, box.bottom, box.right, box.top)]
                found.append((owner, box_um, [(edge, distance * layout.dbu) for edge, distance in crossed]))
        iterator.next()
    return found


def count_shapes(layout, top, index):
    iterator = db.RecursiveShapeIterator(layout, top, index)
    iterator.shape_flags = db.Shapes.SAll
    count = 0
    while not iterator.at_end():
        if not iterator.shape().is_text():
            count += 1
        iterator.next()
    return count


def check_gds_view(path, top_name, size, margins, def_die):
    """Number of layers, failing layers and failing shapes of the GDS."""
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"{path} not readable: {error}".splitlines()[0])
    top = layout.cell(top_name)
    if top is None:
        raise InputError(f"{path} has no cell {top_name}")

    die = gds_die(layout, top, def_die)
    expected = db.DBox(0, 0, *size).to_itype(layout.dbu)
    if die.width() != expected.width() or die.height() != expected.height():
        raise InputError(f"GDS die {die.to_dtype(layout.dbu)} is not the abstract's size {size[0]} x {size[1]}")
    print(f"info  GDS die {die.to_dtype(layout.dbu)}, top cell {top_name}")

    by_number = {}
    for index in layout.layer_indexes():
        by_number.setdefault(layout.get_info(index).layer, []).append(index)

    failed_layers = 0
    failed_shapes = 0
    for number in sorted(by_number):
        indexes = by_number[number]
        if number not in margins:
            count = sum(count_shapes(layout, top, index) for index in indexes)
            if count:
                print(f"FAIL  GDS layer {number}: {count} shapes on a layer without an edge margin")
                failed_layers += 1
                failed_shapes += count
            continue

        name, margin = margins[number]
        inset = math.ceil(margin / layout.dbu - 1e-9)
        frame = die.enlarged(-inset, -inset)
        extent = db.Box()
        for index in indexes:
            extent += top.bbox(index)
        if extent.empty() or extent.inside(frame):
            continue
        offenders = [item for index in indexes for item in shapes_outside(layout, top, index, frame)]
        if offenders:
            report_layer("GDS", f"{name} ({number})", margin, offenders)
            failed_layers += 1
            failed_shapes += len(offenders)
    return len(by_number), failed_layers, failed_shapes


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def summary(view, path, layers, failed_layers, failed_shapes):
    if failed_layers:
        print(f"check_boundary: {view} {path}: {failed_layers} of {layers} layers fail, {failed_shapes} shapes")
    else:
        print(f"check_boundary: {view} {path}: {layers} layers inside their margins")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract LEF of the block")
    parser.add_argument("--gds", required=True, help="merged GDS of the block")
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--top", help="top cell of the GDS (default: the abstract's macro)")
    parser.add_argument("--def", dest="def_file", help="final DEF, whose DIEAREA must agree")
    args = parser.parse_args()

    try:
        by_name, by_number = read_margins(read_settings(args.settings))
        macro, shapes = read_abstract(args.lef)
        origin = read_origin(args.lef)
        def_die = read_die_area(args.def_file) if args.def_file else None
    except (InputError, LefError, OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        print(f"check_boundary: input not understood: {error}")
        return 2
    size = macro["size"]
    if origin != (0.0, 0.0):
        print(f"check_boundary: abstract origin {origin[0]} {origin[1]}, 0 0 expected")
        return 2
    if def_die and any(abs(a - b) > SLACK_UM for a, b in zip(def_die, (0.0, 0.0, *size))):
        print(f"check_boundary: DEF die {def_die} is not the abstract's 0 0 {size[0]} {size[1]}")
        return 2
    print(f"info  die 0 0 {size[0]} {size[1]} from the abstract, {len(by_name)} layer margins")

    abstract_result = check_abstract_view(shapes, size, by_name)
    summary("abstract", args.lef, *abstract_result)

    try:
        gds_result = check_gds_view(args.gds, args.top or macro["name"], size, by_number, def_die)
    except (InputError, OSError) as error:
        print(f"check_boundary: GDS not understood: {error}")
        return 2
    summary("GDS", args.gds, *gds_result)

    return 1 if abstract_result[1] or gds_result[1] else 0


# A crash would end with status 1 and read as a violation, so it ends with 2.
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
