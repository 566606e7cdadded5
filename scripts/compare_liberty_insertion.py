#!/usr/bin/env python3
# ============================================================================
# compare_liberty_insertion.py: clock tree paths of the views against a reference
# ============================================================================
"""Compare the clock tree path tables of a set of Liberty views with a
reference, or write the reference from a set of views."""

import argparse
import re
import sys

TABLES = [("min_clock_tree_path", "cell_rise"), ("min_clock_tree_path", "cell_fall"),
          ("max_clock_tree_path", "cell_rise"), ("max_clock_tree_path", "cell_fall")]
TABLE_NAMES = ["min rise", "min fall", "max rise", "max fall"]
INDEX_MATCH = 0.001


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"\\/]+|/(?!\*))|(.)', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = []
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens_of(text, path):
    words = []
    for match in TOKEN.finditer(text):
        string, mark, word, stray = match.groups()
        if stray is not None:
            line = text.count("\n", 0, match.start()) + 1
            raise InputError(f"{path}:{line}: unexpected character {stray!r}")
        if string is not None:
            words.append(("string", string[1:-1]))
        elif mark is not None:
            words.append((mark, mark))
        elif word is not None:
            words.append(("word", word))
    return words


def parse_liberty(path):
    text = open(path).read()
    words = tokens_of(text, path) + [("end", "")]
    position = 0

    def take(kind=None):
        nonlocal position
        if words[position][0] == "end":
            raise InputError(f"{path}: ends inside a statement")
        word = words[position]
        if kind and word[0] != kind:
            raise InputError(f"{path}: expected {kind!r} near token {position}, found {word[1]!r}")
        position += 1
        return word

    def body(group):
        while True:
            kind, name = take()
            if kind == "}":
                return
            if kind != "word":
                raise InputError(f"{path}: statement starts with {name!r} in {group.kind}")
            kind, mark = take()
            if kind == ":":
                value = []
                while words[position][0] not in (";", "end"):
                    value.append(take()[1])
                take(";")
                group.attributes[name] = " ".join(value)
            elif kind == "(":
                args = []
                while words[position][0] not in (")", "end"):
                    word = take()
                    if word[0] != ",":
                        args.append(word[1])
                take(")")
                if words[position][0] == "{":
                    take("{")
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    take(";")
                    group.complex.append((name, args))
            else:
                raise InputError(f"{path}: {name!r} followed by {mark!r}")

    kind, name = take("word")
    if name != "library":
        raise InputError(f"{path}: does not start with a library group")
    take("(")
    args = []
    while words[position][0] not in (")", "end"):
        args.append(take()[1])
    take(")")
    take("{")
    library = Group("library", args)
    body(library)
    return library


def numbers(text, path):
    try:
        return [float(value) for value in text.replace('"', "").split(",") if value.strip()]
    except ValueError:
        raise InputError(f"{path}: list of numbers not understood: {text!r}")


def time_scale(library, path):
    unit = library.attributes.get("time_unit", "").strip('"')
    match = re.fullmatch(r"(1|10|100)(ps|ns)", unit)
    if not match:
        raise InputError(f"{path}: time_unit {unit!r} not understood")
    return int(match.group(1)) * (1000 if match.group(2) == "ns" else 1)


def clock_tree_paths(path, cell_name):
    """Each clock pin's four tables, as (index, values) in ps."""
    library = parse_liberty(path)
    scale = time_scale(library, path)
    templates = {}
    for template in library.find("lu_table_template"):
        templates[template.args[0]] = dict(template.complex)
    cells = [cell for cell in library.find("cell") if cell.args == [cell_name]]
    if len(cells) != 1:
        raise InputError(f"{path}: {len(cells)} cells named {cell_name}")

    pins = []
    stack = [cells[0]]
    while stack:
        group = stack.pop()
        for child in group.groups:
            if child.kind == "pin":
                pins.append(child)
            elif child.kind == "bus":
                stack.append(child)

    found = {}
    for pin in pins:
        name = pin.args[0]
        tables = {}
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            for table in timing.groups:
                key = (kind, table.kind)
                if key not in TABLES:
                    continue
                if key in tables:
                    raise InputError(f"{path}: pin {name} has two {kind} {table.kind} tables")
                local = dict(table.complex)
                template = templates.get(table.args[0] if table.args else "", {})
                index = local.get("index_1", template.get("index_1"))
                values = local.get("values")
                if not index or not values or len(index) != 1 or len(values) != 1 or "index_2" in template:
                    raise InputError(f"{path}: pin {name} {kind} {table.kind} is not a table over one index")
                index = [value * scale for value in numbers(index[0], path)]
                values = [value * scale for value in numbers(values[0], path)]
                if len(index) != len(values) or len(index) < 2 or index != sorted(set(index)):
                    raise InputError(f"{path}: pin {name} {kind} {table.kind} has {len(index)} index"
                                     f" points, not rising, or {len(values)} values")
                tables[key] = (index, values)
        if tables or pin.attributes.get("clock") == "true":
            found[name] = tables
    return found


def value_at(index, values, point):
    """Linear in the table's own index, extended past its ends."""
    segment = 0
    while segment < len(index) - 2 and point > index[segment + 1]:
        segment += 1
    x1, x2 = index[segment], index[segment + 1]
    y1, y2 = values[segment], values[segment + 1]
    return y1 + (y2 - y1) * (point - x1) / (x2 - x1)


# ----------------------------------------------------------------------------
# Reference file
# ----------------------------------------------------------------------------
def read_reference(path):
    """Rows (mode, corner, pin) to a list of (index, four values)."""
    rows = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        try:
            figures = [float(word) for word in words[3:]]
        except ValueError:
            figures = []
        if len(words) != 8 or len(figures) != 5:
            raise InputError(f"{path}:{number}: not 'mode corner pin index min_rise min_fall max_rise"
                             f" max_fall': {line.rstrip()!r}")
        points = rows.setdefault(tuple(words[:3]), [])
        if any(abs(point - figures[0]) <= INDEX_MATCH for point, _ in points):
            raise InputError(f"{path}:{number}: {' '.join(words[:3])} at {words[3]} given twice")
        points.append((figures[0], figures[1:]))
    if not rows:
        raise InputError(f"{path}: no reference rows")
    return rows


def view_path(views, cell, mode, corner):
    return f"{views}/{cell}.{mode}.{corner}.lib"


def write_reference(args):
    lines = []
    for mode in args.modes:
        for corner in args.corners:
            path = view_path(args.views, args.cell, mode, corner)
            found = clock_tree_paths(path, args.cell)
            if not found:
                raise InputError(f"{path}: no clock pins")
            for pin, tables in sorted(found.items()):
                missing = [name for key, name in zip(TABLES, TABLE_NAMES) if key not in tables]
                if missing:
                    raise InputError(f"{path}: pin {pin} has no {', '.join(missing)} clock tree path")
                index = tables[TABLES[0]][0]
                if any(tables[key][0] != index for key in TABLES):
                    raise InputError(f"{path}: pin {pin} has tables over different indexes")
                for position, point in enumerate(index):
                    values = " ".join(f"{tables[key][1][position]:9.3f}" for key in TABLES)
                    lines.append(f"{mode:<8} {corner:<5} {pin:<12} {point:8.3f} {values}")
    with open(args.write, "w") as file:
        file.write(f"# Generated by scripts/compare_liberty_insertion.py --write from {args.origin}: mode, corner,"
                   f" clock pin, input transition, then min rise, min fall, max rise and max fall clock tree"
                   f" path, in ps\n")
        file.write("\n".join(lines) + "\n")
    print(f"compare_liberty_insertion: {len(lines)} rows of {len(args.modes) * len(args.corners)} views"
          f" written to {args.write}")
    return 0


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def compare(args):
    reference = read_reference(args.reference)
    views = sorted({(mode, corner) for mode, corner, _ in reference})
    faults = []
    print(f"{'mode':<8} {'corner':<6} {'pin':<12} {'points':>6} {'worst':>8}  {'table':<9} {'at':>8}")
    for mode, corner in views:
        path = view_path(args.views, args.cell, mode, corner)
        try:
            found = clock_tree_paths(path, args.cell)
        except (InputError, OSError, UnicodeDecodeError) as error:
            faults.append(f"{mode} {corner}: {error}")
            print(f"{mode:<8} {corner:<6} FAIL {error}")
            continue
        pins = sorted({pin for row_mode, row_corner, pin in reference if (row_mode, row_corner) == (mode, corner)})
        for pin in sorted(set(found) - set(pins)):
            faults.append(f"{mode} {corner} {pin}: clock pin not in the reference")
            print(f"{mode:<8} {corner:<6} {pin:<12} FAIL clock pin not in the reference")
        for pin in pins:
            if pin not in found:
                faults.append(f"{mode} {corner} {pin}: clock pin missing")
                print(f"{mode:<8} {corner:<6} {pin:<12} FAIL clock pin missing")
                continue
            tables = found[pin]
            missing = [name for key, name in zip(TABLES, TABLE_NAMES) if key not in tables]
            if missing:
                faults.append(f"{mode} {corner} {pin}: no {', '.join(missing)} table")
                print(f"{mode:<8} {corner:<6} {pin:<12} FAIL no {', '.join(missing)} table")
                continue

            # Each table is read at the reference's points, which are its own
            # unless the pin's transition limit, the last point, has moved.
            worst = (0.0, TABLE_NAMES[0], 0.0)
            offsets = []
            points = reference[(mode, corner, pin)]
            for point, expected in points:
                for key, name, wanted in zip(TABLES, TABLE_NAMES, expected):
                    index, values = tables[key]
                    difference = value_at(index, values, point) - wanted
                    if abs(difference) > abs(worst[0]):
                        worst = (difference, name, point)
                    if abs(difference) > args.tolerance + 1e-6:
                        offsets.append(f"{name} at {point:.3f} ps: {value_at(index, values, point):.3f}"
                                       f" against {wanted:.3f} ({difference:+.3f})")
            shifted = any(len(tables[key][0]) != len(points)
                          or any(abs(a - b[0]) > INDEX_MATCH for a, b in zip(tables[key][0], points))
                          for key in TABLES)
            print(f"{mode:<8} {corner:<6} {pin:<12} {len(points):6d} {worst[0]:+8.3f}  {worst[1]:<9}"
                  f" {worst[2]:8.3f}{'  index differs, read between points' if shifted else ''}"
                  f"{'  FAIL' if offsets else ''}")
            for offset in offsets:
                print(f"      {offset}")
            faults += [f"{mode} {corner} {pin} {offset}" for offset in offsets]
    if faults:
        print(f"compare_liberty_insertion: {len(faults)} faults, tolerance {args.tolerance:g} ps")
        return 1
    print(f"compare_liberty_insertion: {len(reference)} clock pins in {len(views)} views within"
          f" {args.tolerance:g} ps of the reference")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of CELL.MODE.CORNER.lib")
    parser.add_argument("--reference")
    parser.add_argument("--tolerance", type=float, default=10.0, help="ps")
    parser.add_argument("--cell", default="sugarbird_axe")
    parser.add_argument("--write", help="write the reference from the views to this file")
    parser.add_argument("--origin", help="what the views were made from, for the reference's comment")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture", "mbist"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    args = parser.parse_args()
    try:
        if args.write:
            if not args.origin:
                raise InputError("--write needs --origin")
            return write_reference(args)
        if not args.reference:
            raise InputError("a comparison needs --reference")
        return compare(args)
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"compare_liberty_insertion: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
