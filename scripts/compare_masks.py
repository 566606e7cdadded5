#!/usr/bin/env python3
# ============================================================================
# compare_masks.py: GDS layers of an ECO against its start
# ============================================================================
"""Compare two GDS files layer by layer and fail if a frozen layer changed."""

import argparse
import os
import re
import sys
import traceback
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

import klayout.db as db

SHAPE_KINDS = ("box", "polygon", "path", "text", "edge", "edge_pair")
LISTED = 10


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Kit layer names
# ----------------------------------------------------------------------------
def default_lyt():
    kit = os.environ.get("KIT")
    return os.path.join(kit, "KLayout", "asap7.lyt") if kit else None


def read_kit_layers(lyt_path):
    """Map names and display names of the kit's GDS layers, by (layer, datatype).

    Map names come from the DEF reader's layer map in the technology file
    (M3, M3.PIN), display names from its layer properties (fin drawing).
    """
    if not lyt_path:
        raise InputError("no technology file: give --lyt or set KIT")
    try:
        technology = ElementTree.parse(lyt_path).getroot()
    except (ElementTree.ParseError, OSError) as error:
        raise InputError(f"{lyt_path} not readable: {error}")

    layer_map = technology.findtext("reader-options/lefdef/layer-map")
    if not layer_map:
        raise InputError(f"{lyt_path} has no DEF layer map")
    mapped = {}
    for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", layer_map):
        mapped[name] = (int(layer), int(datatype))
    if not mapped:
        raise InputError(f"{lyt_path}: DEF layer map has no entries")

    described = {}
    properties_file = technology.findtext("layer-properties_file")
    if properties_file:
        properties_path = os.path.join(os.path.dirname(lyt_path), properties_file)
        try:
            properties = ElementTree.parse(properties_path).getroot()
        except (ElementTree.ParseError, OSError) as error:
            raise InputError(f"{properties_path} not readable: {error}")
        for element in properties.iter():
            source = element.findtext("source")
            name = element.findtext("name")
            match = re.match(r"\s*(\d+)/(\d+)", source or "")
            if match and name:
                text = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", name).strip()
                described.setdefault((int(match.group(1)), int(match.group(2))), text)
    return mapped, described


def layer_names(mapped, described):
    names = dict(described)
    names.update({pair: name for name, pair in mapped.items()})
    return names


def parse_layers(text, mapped, described):
    """(layer, datatype) pairs of a comma-separated list of names or L/D."""
    by_name = dict(mapped)
    for pair, name in described.items():
        by_name.setdefault(name, pair)
    pairs = {}
    for word in (word.strip() for word in text.split(",")):
        if not word:
            continue
        match = re.fullmatch(r"(\d+)/(\d+)", word)
        if match:
            pairs[word] = (int(match.group(1)), int(match.group(2)))
        elif word in by_name:
            pairs[word] = by_name[word]
        else:
            raise InputError(f"layer {word} is neither L/D nor a name in the kit's layer map")
    return pairs


# ----------------------------------------------------------------------------
# GDS reading
# ----------------------------------------------------------------------------
def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"{path} not readable: {error}".splitlines()[0])
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"{path} has {len(tops)} top cells, one expected")
    return layout, tops[0]


def pair_of(layout, index):
    info = layout.get_info(index)
    return info.layer, info.datatype


class Carried:
    """Layers that a cell holds through its hierarchy, cached by cell."""

    def __init__(self, layout):
        self.layout = layout
        self.cache = {}

    def __call__(self, cell_index):
        if cell_index not in self.cache:
            cell = self.layout.cell(cell_index)
            self.cache[cell_index] = [pair_of(self.layout, index) for index in self.layout.layer_indexes()
                                      if not cell.bbox(index).empty()]
        return self.cache[cell_index]


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def new_row():
    return {"added": 0, "removed": 0, "placed": 0, "unplaced": 0, "cells": set()}


def compare(start, start_top, eco, eco_top):
    """Per-layer counts of the differences, and the notes on whole cells."""
    rows = defaultdict(new_row)
    notes = []
    carried = {"a": Carried(start), "b": Carried(eco)}
    current = {"cell": None, "pair": None}
    top_name = start_top.name

    def begin_cell(cell_a, cell_b):
        current["cell"] = cell_a.name if cell_a else cell_b.name

    def begin_layer(info, index_a, index_b):
        current["pair"] = (info.layer, info.datatype)

    # The bindings pass a callback as many arguments as it names, so every
    # callback names all of them.
    def shape_only(side):
        def record(shape, property_id):
            row = rows[current["pair"]]
            if current["cell"] == top_name:
                row["added" if side == "b" else "removed"] += 1
            else:
                row["cells"].add(current["cell"])
        return record

    def instance_only(side):
        def record(instance, property_id):
            key = "placed" if side == "b" else "unplaced"
            for pair in carried[side](instance.cell_index):
                rows[pair][key] += max(1, instance.size())
        return record

    def cell_only(side, layout):
        def record(cell):
            notes.append(f"cell {cell.name} only in the {'ECO' if side == 'b' else 'start'} GDS")
            for index in layout.layer_indexes():
                if not cell.shapes(index).is_empty():
                    rows[pair_of(layout, index)]["cells"].add(cell.name)
        return record

    def layer_only(side, layout, top):
        def record(info):
            index = layout.find_layer(info)
            pair = (info.layer, info.datatype)
            notes.append(f"layer {pair[0]}/{pair[1]} only in the {'ECO' if side == 'b' else 'start'} GDS")
            row = rows[pair]
            row["added" if side == "b" else "removed"] += top.shapes(index).size()
            for cell in layout.each_cell():
                if cell.cell_index() != top.cell_index() and not cell.shapes(index).is_empty():
                    row["cells"].add(cell.name)
        return record

    diff = db.LayoutDiff()
    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    for kind in SHAPE_KINDS:
        setattr(diff, f"on_{kind}_in_a_only", shape_only("a"))
        setattr(diff, f"on_{kind}_in_b_only", shape_only("b"))
    diff.on_instance_in_a_only = instance_only("a")
    diff.on_instance_in_b_only = instance_only("b")
    diff.on_cell_in_a_only = cell_only("a", start)
    diff.on_cell_in_b_only = cell_only("b", eco)
    diff.on_layer_in_a_only = layer_only("a", start, start_top)
    diff.on_layer_in_b_only = layer_only("b", eco, eco_top)

    # Properties hold the DEF's net and instance names, which are not mask
    # data, so they are left out.
    flags = db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
    diff.compare(start, eco, flags)
    return rows, notes


def changed(row):
    return bool(row["added"] or row["removed"] or row["placed"] or row["unplaced"] or row["cells"])


def write_report(path, args, table, notes):
    header = f"{'layer':<9}{'name':<18}{'status':<11}{'top shapes':>11}{'added':>9}{'removed':>9}" \
             f"{'placed':>9}{'unplaced':>10}{'cells':>7}"
    lines = [f"start GDS  {args.start}", f"ECO GDS    {args.eco}", "",
             "Top-cell shapes are counted in the ECO GDS. Placed and unplaced count the",
             "instances, in any cell, of cells that hold the layer. Cells counts the cells",
             "other than the top cell whose own shapes on the layer differ.", "", header]
    for pair, name, row, shapes in table:
        status = "changed" if changed(row) else "unchanged"
        lines.append(f"{pair[0]:>4}/{pair[1]:<4}{name:<18}{status:<11}{shapes:>11}{row['added']:>9}"
                     f"{row['removed']:>9}{row['placed']:>9}{row['unplaced']:>10}{len(row['cells']):>7}")
    if notes:
        lines += ["", "Cells and layers in one file only"] + [f"  {note}" for note in notes]
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="GDS the ECO starts from")
    parser.add_argument("--eco", required=True, help="GDS after the ECO")
    parser.add_argument("--report", required=True)
    parser.add_argument("--frozen", default="", help="comma-separated layers that must not change (M3 or 30/0)")
    parser.add_argument("--lyt", default=default_lyt(), help="kit technology file (default: $KIT/KLayout/asap7.lyt)")
    args = parser.parse_args()

    try:
        mapped, described = read_kit_layers(args.lyt)
        frozen = parse_layers(args.frozen, mapped, described)
        start, start_top = read_gds(args.start)
        eco, eco_top = read_gds(args.eco)
    except InputError as error:
        print(f"compare_masks: input not understood: {error}")
        return 2
    if start_top.name != eco_top.name:
        print(f"compare_masks: top cells differ: {start_top.name} and {eco_top.name}")
        return 2
    if abs(start.dbu - eco.dbu) > 1e-12:
        print(f"compare_masks: database units differ: {start.dbu} and {eco.dbu}")
        return 2

    rows, notes = compare(start, start_top, eco, eco_top)

    names = layer_names(mapped, described)
    pairs = set(rows)
    top_shapes = defaultdict(int)
    for index in eco.layer_indexes():
        pair = pair_of(eco, index)
        pairs.add(pair)
        top_shapes[pair] += eco_top.shapes(index).size()
    for index in start.layer_indexes():
        pairs.add(pair_of(start, index))
    table = [(pair, names.get(pair, "-"), rows.get(pair, new_row()), top_shapes[pair]) for pair in sorted(pairs)]
    write_report(args.report, args, table, notes)

    changed_layers = [(pair, name, row) for pair, name, row, _ in table if changed(row)]
    for pair, name, row in changed_layers:
        cells = sorted(row["cells"])
        shown = " ".join(cells[:LISTED]) + (" ..." if len(cells) > LISTED else "")
        print(f"info  {pair[0]}/{pair[1]} {name}: top +{row['added']} -{row['removed']}, "
              f"placements +{row['placed']} -{row['unplaced']}, {len(cells)} cells changed {shown}".rstrip())
    for note in notes:
        print(f"info  {note}")

    frozen_changed = [word if re.fullmatch(r"\d+/\d+", word) else f"{word} ({pair[0]}/{pair[1]})"
                      for word, pair in frozen.items()
                      if pair in rows and changed(rows[pair])]
    if frozen_changed:
        print(f"compare_masks: frozen layers changed: {', '.join(frozen_changed)}")
        return 1
    frozen_text = f", frozen layers {', '.join(frozen)} unchanged" if frozen else ""
    print(f"compare_masks: {len(table)} layers compared, {len(changed_layers)} changed{frozen_text}")
    return 0


# A crash would end with status 1 and read as a difference, so it ends with 2.
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
