#!/usr/bin/env python3
# ============================================================================
# congestion_picture.py: global-route congestion map as a picture
# ============================================================================
"""Draw the gcell usage of a global route over the floorplan and list the hot spots."""

import argparse
import csv
import pathlib
import re
import struct
import sys
import zlib

import klayout.db as kdb
import numpy as np


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lef(paths):
    """Sizes and classes of the macros, directions of the routing layers."""
    sizes, blocks, directions = {}, set(), {}
    sections = ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE")
    for path in paths:
        section = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("UNITS", "PROPERTYDEFINITIONS"):
                    section = (words[0], words[0])
                elif words[0] in sections and len(words) > 1:
                    section = (words[0], words[1])
            elif len(words) < 2:
                continue
            elif words[0] == "END" and words[1] == section[1]:
                section = None
            elif section[0] == "MACRO" and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(section[1])
            elif section[0] == "MACRO" and words[0] == "SIZE" and len(words) >= 4:
                sizes[section[1]] = (float(words[1]), float(words[3]))
            elif section[0] == "LAYER" and words[0] == "DIRECTION":
                directions[section[1]] = words[1]
    if not sizes:
        raise InputError(f"no macro sizes in {' '.join(map(str, paths))}")
    return sizes, blocks, directions


def def_section(text, section, path):
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not body:
        raise InputError(f"no {section} section in {path}")
    return [" ".join(item.split()) for item in body.group(1).split(";") if item.strip()]


def read_def(path, sizes, blocks):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    name = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not (units and die and name):
        raise InputError(f"no DESIGN, UNITS or rectangular DIEAREA in {path}")
    units = float(units.group(1))
    design = {"name": name.group(1), "die": [int(value) / units for value in die.groups()],
              "macros": [], "cells": []}

    for item in def_section(text, "COMPONENTS", path):
        match = re.match(r"- (\S+) (\S+)(.*)", item)
        if not match:
            raise InputError(f"unparsed component in {path}: {item[:80]}")
        instance, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            continue
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        instance = instance.replace("\\", "")
        if master in blocks:
            width, height = sizes[master]
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            design["macros"].append((instance, x, y, x + width, y + height))
        else:
            width, height = sizes.get(master, (0.0, 0.0))
            design["cells"].append((instance, x, y, x + width, y + height))

    # The keep-out is the routing blockage that covers the most layers.
    keepouts = {}
    for item in def_section(text, "BLOCKAGES", path) if "\nBLOCKAGES " in text else []:
        match = re.match(r"- LAYER \S+ .*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        if match:
            box = tuple(int(value) / units for value in match.groups())
            keepouts[box] = keepouts.get(box, 0) + 1
    design["keepout"] = max(keepouts, key=keepouts.get) if keepouts else None
    return design


def read_map(path, directions):
    """Capacity and usage by layer as arrays indexed [row, column]."""
    with open(path, newline="") as file:
        rows = list(csv.reader(file))
    if not rows:
        raise InputError(f"{path} is empty")
    header, body = rows[0], rows[1:]
    if header[:6] != ["column", "row", "x1_um", "y1_um", "x2_um", "y2_um"] or len(header) < 8 \
            or len(header) % 2:
        raise InputError(f"{path}: unexpected header {','.join(header[:8])}")
    layers = []
    for capacity, usage in zip(header[6::2], header[7::2]):
        layer = capacity.removesuffix("_capacity")
        if capacity == layer or usage != f"{layer}_usage":
            raise InputError(f"{path}: columns {capacity},{usage} are no capacity and usage pair")
        if layer not in directions:
            raise InputError(f"{path}: layer {layer} has no direction in the LEF files")
        layers.append(layer)
    if not body:
        raise InputError(f"{path} has no gcells")

    try:
        values = np.array([[float(value) for value in row] for row in body if len(row) == len(header)])
    except ValueError as error:
        raise InputError(f"{path}: {error}") from None
    if len(values) != len(body):
        raise InputError(f"{path}: {len(body) - len(values)} lines with other than {len(header)} fields")

    columns = values[:, 0].astype(int)
    rows_index = values[:, 1].astype(int)
    width, height = columns.max() + 1, rows_index.max() + 1
    if len(values) != width * height or columns.min() < 0 or rows_index.min() < 0:
        raise InputError(f"{path}: {len(values)} gcells do not fill a {width} x {height} grid")
    seen = np.zeros((height, width), dtype=bool)
    seen[rows_index, columns] = True
    if not seen.all():
        raise InputError(f"{path}: gcells repeated or missing in the {width} x {height} grid")

    grid = {"layers": layers, "capacity": {}, "usage": {},
            "x": np.zeros(width + 1), "y": np.zeros(height + 1)}
    grid["x"][columns] = values[:, 2]
    grid["x"][columns + 1] = values[:, 4]
    grid["y"][rows_index] = values[:, 3]
    grid["y"][rows_index + 1] = values[:, 5]
    if np.any(np.diff(grid["x"]) <= 0) or np.any(np.diff(grid["y"]) <= 0):
        raise InputError(f"{path}: gcell bounds do not increase with column and row")
    for index, layer in enumerate(layers):
        for kind, offset in (("capacity", 6), ("usage", 7)):
            plane = np.zeros((height, width))
            plane[rows_index, columns] = values[:, offset + 2 * index]
            grid[kind][layer] = plane
    if np.any([np.any(plane < 0) for plane in grid["capacity"].values()]):
        raise InputError(f"{path}: negative capacity")
    return grid


# ----------------------------------------------------------------------------
# Usage
# ----------------------------------------------------------------------------
def direction_usage(grid, directions):
    """Usage over capacity summed over the horizontal and over the vertical layers."""
    ratios = []
    for direction in ("HORIZONTAL", "VERTICAL"):
        layers = [layer for layer in grid["layers"] if directions[layer] == direction]
        if not layers:
            continue
        capacity = sum(grid["capacity"][layer] for layer in layers)
        usage = sum(grid["usage"][layer] for layer in layers)
        ratios.append(np.divide(usage, capacity, out=np.zeros_like(usage), where=capacity > 0))
    return np.maximum.reduce(ratios)


def over_capacity(grid):
    found = []
    for layer in grid["layers"]:
        excess = grid["usage"][layer] - grid["capacity"][layer]
        for row, column in zip(*np.nonzero(excess > 0)):
            found.append((int(excess[row, column]), layer, int(column), int(row)))
    return sorted(found, key=lambda item: (-item[0], item[1], item[3], item[2]))


def window_gcells(grid, box):
    """Columns and rows of the gcells whose centres lie in a box in um."""
    x1, y1, x2, y2 = box
    centres_x = (grid["x"][1:] + grid["x"][:-1]) / 2
    centres_y = (grid["y"][1:] + grid["y"][:-1]) / 2
    columns = np.nonzero((centres_x >= x1) & (centres_x <= x2))[0]
    rows = np.nonzero((centres_y >= y1) & (centres_y <= y2))[0]
    if not len(columns) or not len(rows):
        raise InputError(f"window ({x1}, {y1}) to ({x2}, {y2}) um holds no gcell")
    return slice(rows[0], rows[-1] + 1), slice(columns[0], columns[-1] + 1)


def macro_band(design, reach=2.0):
    """Die width between the macro rows along the south edge and along the north edge.

    A row stands along an edge when its macros lie within reach (um) of it.
    """
    x1, y1, x2, y2 = design["die"]
    south = [macro[4] for macro in design["macros"] if macro[2] - y1 < reach]
    north = [macro[2] for macro in design["macros"] if y2 - macro[4] < reach]
    if not south or not north:
        raise InputError("no macro row along the south and the north edge for the band")
    return [x1, max(south), x2, min(north)]


def covered_gcells(grid, boxes):
    """Gcells whose centres lie under any of the boxes."""
    centres_x = (grid["x"][1:] + grid["x"][:-1]) / 2
    centres_y = (grid["y"][1:] + grid["y"][:-1]) / 2
    covered = np.zeros((len(centres_y), len(centres_x)), dtype=bool)
    for x1, y1, x2, y2 in boxes:
        covered |= np.outer((centres_y >= y1) & (centres_y <= y2), (centres_x >= x1) & (centres_x <= x2))
    return covered


def describe_window(name, box, grid, usage, covered):
    """Usage in a window, without the gcells over macros and the keep-out."""
    rows, columns = window_gcells(grid, box)
    free = ~covered[rows, columns]
    if not free.any():
        raise InputError(f"window {name} lies wholly over macros or the keep-out")
    part = usage[rows, columns]
    peak = np.where(free, part, -1.0)
    row, column = np.unravel_index(np.argmax(peak), part.shape)
    row, column = row + rows.start, column + columns.start
    part = part[free]
    lines = [f"window {name} ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}) um, "
             f"{part.size} gcells off macros ({np.count_nonzero(~free)} over them left out): "
             f"usage mean {100 * part.mean():.0f}%, 95th percentile {100 * np.percentile(part, 95):.0f}%, "
             f"max {100 * usage[row, column]:.0f}% at gcell ({column}, {row}) "
             f"x {grid['x'][column]:.2f} y {grid['y'][row]:.2f} um, "
             f"{100 * np.count_nonzero(part >= 0.9) / part.size:.1f}% of gcells at 90% or more"]
    layer_lines = []
    for layer in grid["layers"]:
        capacity = grid["capacity"][layer][rows, columns][free]
        used = grid["usage"][layer][rows, columns][free]
        layer_lines.append(f"{layer} {100 * used.sum() / max(capacity.sum(), 1):.0f}%"
                           f"/{np.count_nonzero(used >= capacity)}/{np.count_nonzero(used > capacity)}")
    lines.append("    by layer, usage/gcells full/gcells over: " + ", ".join(layer_lines))
    return lines


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
# Blockages and the layer adjustment alone fill a quarter or more of almost
# every gcell, so the shades start at half full, in steps of 5%.
SHADE_FROM = 0.5
SHADES = 11
PALETTE = [(round(255 - 225 * level / (SHADES - 1)),) * 3 for level in range(SHADES)]
OVER, MACRO, KEEPOUT, WINDOW, INK, PAPER = range(SHADES, SHADES + 6)
PALETTE += [(230, 20, 20), (30, 100, 220), (150, 60, 170), (20, 150, 60), (20, 20, 20), (255, 255, 255)]

MACRO_NAMES = [(r"u_fetch\.g_ib\[(\d+)\]", "IB{}"), (r"u_fetch\.u_apply_bank", "AB0 apply"),
               (r"u_fetch\.u_write_bank", "AB1 write"), (r"u_context\.g_bank\[(\d+)\]", "CTX{}")]


def short_name(instance):
    instance = instance.removesuffix(".u_macro")
    for pattern, short in MACRO_NAMES:
        found = re.match(pattern, instance)
        if found:
            return short.format(*found.groups())
    return instance.split(".")[-1]


class Canvas:
    # Text comes from KLayout's built-in font, drawn as polygons and
    # rasterized at a hundredth of a pixel. Capitals are 0.7 x size high.
    FINE = 100

    def __init__(self, width, height):
        self.pixels = np.full((height, width), PAPER, dtype=np.uint8)
        self.font = kdb.TextGenerator.default_generator()

    def frame(self, left, top, right, bottom, colour, width=1):
        for step in range(width):
            self.pixels[top + step, left:right + 1] = colour
            self.pixels[bottom - step, left:right + 1] = colour
            self.pixels[top:bottom + 1, left + step] = colour
            self.pixels[top:bottom + 1, right - step] = colour

    def text_mask(self, text, height, upright=True):
        glyphs = self.font.text(text, 1.0 / self.FINE, height / 0.7)
        if not upright:
            glyphs.transform(kdb.Trans.R90)
        box = glyphs.bbox()
        columns = -(-box.width() // self.FINE) + 1
        rows = -(-box.height() // self.FINE) + 1
        areas = glyphs.rasterize(kdb.Point(box.left, box.bottom), kdb.Vector(self.FINE, self.FINE),
                                 columns, rows)
        return np.array(areas, dtype=float)[::-1] > 0.3 * self.FINE * self.FINE

    def text_width(self, text, height, upright=True):
        return self.text_mask(text, height, upright).shape[1]

    def text(self, text, x, y, height, colour, upright=True, halo=False):
        """Text centred on pixel (x, y)."""
        mask = self.text_mask(text, height, upright)
        top, left = y - mask.shape[0] // 2, x - mask.shape[1] // 2
        if halo:
            grown = np.zeros((mask.shape[0] + 2, mask.shape[1] + 2), dtype=bool)
            for dy in range(3):
                for dx in range(3):
                    grown[dy:dy + mask.shape[0], dx:dx + mask.shape[1]] |= mask
            self.paint(grown, top - 1, left - 1, PAPER)
        self.paint(mask, top, left, colour)

    def paint(self, mask, top, left, colour):
        height, width = self.pixels.shape
        rows = slice(max(top, 0), min(top + mask.shape[0], height))
        columns = slice(max(left, 0), min(left + mask.shape[1], width))
        part = mask[rows.start - top:rows.stop - top, columns.start - left:columns.stop - left]
        self.pixels[rows, columns][part] = colour

    def write_png(self, path):
        height, width = self.pixels.shape
        raw = b"".join(b"\x00" + row.tobytes() for row in self.pixels)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

        png = b"\x89PNG\r\n\x1a\n"
        png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
        png += chunk(b"PLTE", bytes(value for colour in PALETTE for value in colour))
        png += chunk(b"IDAT", zlib.compress(raw, 9))
        png += chunk(b"IEND", b"")
        pathlib.Path(path).write_bytes(png)


def draw(design, grid, usage, overs, windows, width):
    x1, y1, x2, y2 = design["die"]
    margin, title, legend = 8, 22, 24
    scale = (width - 2 * margin) / (x2 - x1)
    height = round((y2 - y1) * scale) + title + legend + 2 * margin
    canvas = Canvas(width, height)

    def to_pixel(x, y):
        return round(margin + (x - x1) * scale), round(title + margin + (y2 - y) * scale)

    # Gcells by usage, pixel centre by pixel centre
    left, top = to_pixel(x1, y2)
    right, bottom = to_pixel(x2, y1)
    centres_x = x1 + (np.arange(left, right) + 0.5 - left) / scale
    centres_y = y2 - (np.arange(top, bottom) + 0.5 - top) / scale
    columns = np.clip(np.searchsorted(grid["x"], centres_x, side="right") - 1, 0, len(grid["x"]) - 2)
    rows = np.clip(np.searchsorted(grid["y"], centres_y, side="right") - 1, 0, len(grid["y"]) - 2)
    steps = np.floor((usage - SHADE_FROM) / ((1 - SHADE_FROM) / (SHADES - 1))).astype(int) + 1
    shade = np.clip(steps, 0, SHADES - 1).astype(np.uint8)
    over = np.zeros(usage.shape, dtype=bool)
    for _, _, column, row in overs:
        over[row, column] = True
    shade[over] = OVER
    canvas.pixels[top:bottom, left:right] = shade[np.ix_(rows, columns)]
    canvas.frame(left - 1, top - 1, right, bottom, INK)

    # Keep-out, macros and windows
    def outline(box, colour, label, size, width=1):
        box_left, box_top = to_pixel(box[0], box[3])
        box_right, box_bottom = to_pixel(box[2], box[1])
        canvas.frame(box_left, box_top, box_right, box_bottom, colour, width)
        if label:
            upright = canvas.text_width(label, size) < 0.9 * (box_right - box_left)
            canvas.text(label, (box_left + box_right) // 2, (box_top + box_bottom) // 2, size, colour,
                        upright, halo=True)

    if design["keepout"]:
        outline(design["keepout"], KEEPOUT, "keep-out", 9, 2)
    for instance, *box in design["macros"]:
        outline(box, MACRO, short_name(instance), 11, 2)
    for name, box in windows:
        outline(box, WINDOW, None, 0, 2)
        label_x, label_y = to_pixel(box[0], box[3])
        canvas.text(name, label_x + 4 + canvas.text_width(name, 9) // 2, label_y + 10, 9, WINDOW, halo=True)

    # Rings make the over-capacity gcells stand out at this scale.
    for _, _, column, row in overs:
        centre_x, centre_y = to_pixel((grid["x"][column] + grid["x"][column + 1]) / 2,
                                      (grid["y"][row] + grid["y"][row + 1]) / 2)
        canvas.frame(centre_x - 6, centre_y - 6, centre_x + 6, centre_y + 6, OVER, 2)

    # Title and legend
    overflow = sum(excess for excess, *_ in overs)
    tracks = "1 track" if overflow == 1 else f"{overflow} tracks"
    canvas.text(f"{design['name']}  {x2 - x1:.3f} x {y2 - y1:.3f} um  global route, {tracks} over",
                width // 2, margin + 6, 9, INK)
    legend_y = bottom + margin + legend // 2
    text = f"usage <{100 * SHADE_FROM:.0f}%"
    text_left = margin
    canvas.text(text, text_left + canvas.text_width(text, 9) // 2, legend_y, 9, INK)
    swatch_left = text_left + canvas.text_width(text, 9) + 6
    for level in range(SHADES):
        canvas.pixels[legend_y - 6:legend_y + 7, swatch_left + 12 * level:swatch_left + 12 * level + 12] = level
    canvas.frame(swatch_left - 1, legend_y - 7, swatch_left + 12 * SHADES, legend_y + 7, INK)
    text = "100%"
    text_left = swatch_left + 12 * SHADES + 6
    canvas.text(text, text_left + canvas.text_width(text, 9) // 2, legend_y, 9, INK)
    text_left += canvas.text_width(text, 9) + 16
    canvas.frame(text_left, legend_y - 6, text_left + 12, legend_y + 6, OVER, 2)
    text = "over capacity"
    canvas.text(text, text_left + 18 + canvas.text_width(text, 9) // 2, legend_y, 9, OVER)
    return canvas


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True, help="gcell CSV of scripts/congestion_map.tcl")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same stage")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=600, help="picture width in pixels")
    parser.add_argument("--window", nargs=5, action="append", default=[],
                        metavar=("NAME", "X1", "Y1", "X2", "Y2"), help="named window in um")
    parser.add_argument("--unit", nargs=2, action="append", default=[], metavar=("NAME", "PATTERN"),
                        help="named window around the cells whose names match a regular expression")
    parser.add_argument("--band", action="store_true",
                        help="window over the band between the south and the north macro row")
    parser.add_argument("--list", type=int, default=20, help="over-capacity gcells listed at most")
    args = parser.parse_args()

    try:
        sizes, blocks, directions = read_lef(args.lef)
        design = read_def(args.def_file, sizes, blocks)
        grid = read_map(args.map, directions)
        if abs(grid["x"][-1] - design["die"][2]) > 0.01 or abs(grid["y"][-1] - design["die"][3]) > 0.01:
            raise InputError(f"gcell grid ends at ({grid['x'][-1]}, {grid['y'][-1]}) um, "
                             f"the die at ({design['die'][2]}, {design['die'][3]}) um")

        windows = []
        for name, *box in args.window:
            try:
                box = [float(value) for value in box]
            except ValueError:
                raise InputError(f"window {name}: bounds {' '.join(box)} are no numbers") from None
            windows.append((name, box))
        if args.band:
            windows.append(("band", macro_band(design)))

        # A few cells of a unit are often placed far off, next to a port or a
        # macro pin, so its window holds the middle 90% in x and in y.
        for name, pattern in args.unit:
            matched = np.array([cell[1:] for cell in design["cells"] if re.match(pattern, cell[0])])
            if not len(matched):
                raise InputError(f"unit {name}: no cell matches {pattern}")
            box = [np.percentile(matched[:, 0], 5), np.percentile(matched[:, 1], 5),
                   np.percentile(matched[:, 2], 95), np.percentile(matched[:, 3], 95)]
            print(f"unit {name}: {len(matched)} cells matching {pattern}, all within "
                  f"({matched[:, 0].min():.2f}, {matched[:, 1].min():.2f}) to "
                  f"({matched[:, 2].max():.2f}, {matched[:, 3].max():.2f}) um")
            windows.append((name, box))

        usage = direction_usage(grid, directions)
        overs = over_capacity(grid)
        covered = covered_gcells(grid, [macro[1:] for macro in design["macros"]]
                                 + ([design["keepout"]] if design["keepout"] else []))
        summary = []
        for name, box in windows:
            summary += describe_window(name, box, grid, usage, covered)
        canvas = draw(design, grid, usage, overs, windows, args.width)
        canvas.write_png(args.out)
    except (InputError, OSError) as error:
        print(f"congestion_picture: {error}", file=sys.stderr)
        return 1

    height, width = canvas.pixels.shape
    print(f"{len(grid['x']) - 1} x {len(grid['y']) - 1} gcells, layers {' '.join(grid['layers'])}")
    print(f"tracks over capacity {sum(excess for excess, *_ in overs)}, "
          f"in {len({(column, row) for _, _, column, row in overs})} gcells")
    for excess, layer, column, row in overs[:args.list]:
        print(f"    gcell ({column}, {row}) x {grid['x'][column]:.2f} to {grid['x'][column + 1]:.2f} um, "
              f"y {grid['y'][row]:.2f} to {grid['y'][row + 1]:.2f} um, {layer}: "
              f"usage {grid['usage'][layer][row, column]:.0f} of {grid['capacity'][layer][row, column]:.0f}, "
              f"{excess} over")
    if len(overs) > args.list:
        print(f"    and {len(overs) - args.list} more")
    print("\n".join(summary))
    print(f"wrote {args.out}, {width} x {height} px, {pathlib.Path(args.out).stat().st_size} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
