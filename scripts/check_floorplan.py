#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py: placed design against floorplan and scan targets
# ============================================================================
"""Check a placed DEF against the floorplan and scan targets of the flow."""

import argparse
import pathlib
import json
import re
import sys
import tomllib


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
            command = ""
            if not match:
                continue
            name, value = match.groups()
            value = " ".join(value.strip("{}").split())
            try:
                settings[name] = float(value)
            except ValueError:
                settings[name] = value
        if command:
            raise ValueError(f"{path}: braces of a set command are not closed")
    return settings


def read_lef_sizes(paths):
    """Cell sizes, the names of block macros, and the core site's height."""
    sizes = {}
    blocks = set()
    site_height = None
    for path in paths:
        macro = None
        site = False
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "SITE" and macro is None:
                site = True
            elif site and len(words) >= 4 and words[0] == "SIZE":
                site_height = float(words[3])
                site = False
            elif macro and len(words) >= 2 and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(macro)
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    if site_height is None:
        raise ValueError("no SITE with a SIZE in the LEF files")
    return sizes, blocks, site_height


def def_statements(text, section):
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not body:
        return []
    return [" ".join(item.split()) for item in body.group(1).split(";") if item.strip()]


def read_def(path):
    text = open(path).read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = [value / units for value in die]

    components = {}
    for item in def_statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", item)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name.replace("\\", "")] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    pin_boxes = {}
    for item in def_statements(text, "PINS"):
        match = re.match(r"- (\S+) .*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                         r" .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if match and not re.search(r"\+ USE (POWER|GROUND)", item):
            name, layer, x1, y1, x2, y2, x, y, orient = match.groups()
            if orient != "N":
                raise ValueError(f"pin {name} in orientation {orient}")
            name = name.replace("\\", "")
            pins[name] = (layer, int(x) / units, int(y) / units)
            pin_boxes[name] = [(int(x) + int(x1)) / units, (int(y) + int(y1)) / units,
                               (int(x) + int(x2)) / units, (int(y) + int(y2)) / units]
    design["pins"] = pins
    design["pin_boxes"] = pin_boxes

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units))
    if not rows:
        raise ValueError("DEF has no rows")
    design["rows"] = rows

    blockages = []
    for item in def_statements(text, "BLOCKAGES"):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        layer = re.search(r"- LAYER (\S+)", item)
        kind = "routing" if layer else ("soft" if "SOFT" in item else "placement")
        box = [int(value) / units for value in rect.groups()]
        blockages.append((kind, layer.group(1) if layer else None, box))
    design["blockages"] = blockages

    nets = {}
    wiring_layers = {}
    for item in def_statements(text, "NETS"):
        match = re.match(r"- (\S+)(.*)", item)
        if not match:
            continue
        name, rest = match.groups()
        name = name.replace("\\", "")
        nets[name] = [(inst.replace("\\", ""), pin)
                      for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])]
        wiring_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", rest))
    design["nets"] = nets
    design["wiring_layers"] = wiring_layers

    special_layers = {}
    for item in def_statements(text, "SPECIALNETS"):
        match = re.match(r"- (\S+)(.*)", item)
        if match:
            special_layers[match.group(1)] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", match.group(2)))
    design["special_layers"] = special_layers
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The macro placer moves a macro onto its pin grid, by 24 nm in this floorplan
SNAP_UM = 0.05

# Feed points are written to the nanometre
FEED_TOLERANCE_UM = 0.001

# Pending keys of the checks that can stand open
PENDING_KEYS = {
    "north row spans": "floorplan_north_row",
    "chain lengths": "scan_chain_balance",
}


class Report:
    def __init__(self):
        self.faults = []

    def check(self, condition, text):
        print(("ok    " if condition else "FAIL  ") + text)
        if not condition:
            self.faults.append(text)


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def same_box(box, other):
    return all(abs(a - b) < 0.002 for a, b in zip(box, other))


def layer_range(text):
    low, high = text.split("-")
    return int(low[1:]), int(high[1:])


def check_outline(report, design, settings, floorplan, sizes, limits):
    x1, y1, x2, y2 = design["die"]
    width, height = x2 - x1, y2 - y1
    fixed = (settings["fp_die_width"], settings["fp_die_height"])
    report.check((x1, y1) == (0, 0) and abs(width - fixed[0]) < 0.001 and abs(height - fixed[1]) < 0.001,
                 f"die {width:.3f} x {height:.3f} um at the origin is the fixed outline"
                 f" {fixed[0]:.3f} x {fixed[1]:.3f} um")
    goal = [entry for entry in limits.get("goal", []) if entry.get("figure") == "die_area_um2"]
    report.check(bool(goal) and all(width * height <= entry.get("max", float("inf")) for entry in goal),
                 f"die area {width * height:.0f} um2 within the outline goal"
                 f" ({', '.join(str(entry.get('max')) for entry in goal) or 'no goal found'})")
    aspect = height / width
    report.check(abs(aspect / settings["fp_aspect"] - 1) <= 0.05,
                 f"aspect {aspect:.2f} within 5% of {settings['fp_aspect']:.2f}")

    # Core inset on every side, rows inside it
    inset = settings["fp_core_inset"]
    core = [min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + design["row_height"]]
    wanted = [x1 + inset, y1 + inset, x2 - inset, y2 - inset]
    report.check(all(abs(a - b) < 0.001 for a, b in zip(core, wanted)),
                 f"rows span the core {core[0]:.3f} {core[1]:.3f} to {core[2]:.3f} {core[3]:.3f} um,"
                 f" {inset:.3f} um inside the die")
    core_area = (wanted[2] - wanted[0]) * (wanted[3] - wanted[1])
    report.check(abs(floorplan["core_width_um"] * floorplan["core_height_um"] - core_area) < 0.01,
                 f"floorplan core {floorplan['core_width_um']:.3f} x {floorplan['core_height_um']:.3f} um"
                 f" is the rows' core")
    start = (floorplan["cell_area_um2"] + floorplan["macro_area_um2"]) / core_area
    print(f"info  synthesized utilization {100 * start:.1f}% of the core's {core_area:.0f} um2 (outline sized"
          f" at {100 * settings['fp_utilization']:.0f}% at RTL freeze)")
    check_start_utilization(report, settings, floorplan)
    placed = 0.0
    for component in design["components"].values():
        size = sizes.get(component["master"])
        if size:
            placed += size[0] * size[1]
    print(f"info  placed utilization {100 * placed / core_area:.1f}% of the core's {core_area:.0f} um2")


def check_start_utilization(report, settings, floorplan):
    """The floorplan stage's utilization against a target, where one is set."""
    target = settings.get("fp_start_utilization")
    tolerance = settings.get("fp_start_utilization_tolerance")
    if target is None and tolerance is None:
        return
    if not (isinstance(target, float) and isinstance(tolerance, float)):
        report.check(False, f"starting utilization target {target!r} and tolerance {tolerance!r}"
                            f" both set as numbers")
        return
    figure = floorplan.get("utilization_pct")
    if figure is None:
        report.check(False, "starting utilization: no utilization_pct in the floorplan figures")
        return
    # A figure exactly on the bound passes, so float noise is allowed for.
    report.check(abs(figure - target) <= tolerance + 1e-9,
                 f"starting utilization {figure:.2f}% within {tolerance:.1f} points of {target:.1f}%"
                 f" ({figure - target:+.2f})")


def check_keepout(report, design, settings):
    x1, y1, x2, y2 = design["die"]
    keepout = [x2 - settings["fp_keepout"], y2 - settings["fp_keepout"], x2, y2]
    inside = []
    for name, component in design["components"].items():
        if component["x"] is None:
            continue
        size = design["sizes"].get(component["master"], (0, 0))
        if component["orient"] in ("E", "W", "FE", "FW"):
            size = size[::-1]
        box = [component["x"], component["y"], component["x"] + size[0], component["y"] + size[1]]
        if overlaps(box, keepout):
            inside.append(name)
    report.check(not inside, f"keep-out empty of cells ({len(inside)} inside: {inside[:5]})")
    blocked = {layer for kind, layer, box in design["blockages"]
               if kind == "routing" and same_box(box, keepout)}
    wanted = set(settings["fp_keepout_layers"].split())
    report.check(wanted <= blocked, f"keep-out blocks routing on {' '.join(sorted(wanted))}")
    report.check(any(kind == "placement" and same_box(box, keepout) for kind, _, box in design["blockages"]),
                 "keep-out has a hard placement blockage")
    pins_inside = [name for name, (layer, x, y) in design["pins"].items()
                   if keepout[0] <= x <= keepout[2] and keepout[1] <= y <= keepout[3]]
    report.check(not pins_inside, f"no pin in the keep-out ({pins_inside[:5]})")


def check_pins(report, design, settings):
    x1, y1, x2, y2 = design["die"]
    sides = {"west": [], "east": [], "south": [], "north": []}
    for name, (layer, x, y) in design["pins"].items():
        side = min((abs(x - x1), "west"), (abs(x - x2), "east"),
                   (abs(y - y1), "south"), (abs(y - y2), "north"))[1]
        sides[side].append((name, layer, x, y))
    rules = [("west", r"^(hit|nxt|hnd)_", settings["fp_pin_layers_we"]),
             ("east", r"^dp_", settings["fp_pin_layers_we"]),
             ("south", r"^(ahb|test|core)_", settings["fp_pin_layers_sn"])]
    for side, pattern, layers in rules:
        wanted = [name for name in design["pins"] if re.match(pattern, name)]
        placed = {name for name, *_ in sides[side]}
        missing = [name for name in wanted if name not in placed]
        report.check(not missing, f"{len(wanted)} pins {pattern} on the {side} edge ({missing[:3]})")
        wrong = [name for name, layer, *_ in sides[side] if layer not in layers.split()]
        report.check(not wrong, f"{side} pins on {layers} ({wrong[:3]})")
    report.check(not sides["north"], f"no pin on the north edge ({len(sides['north'])})")
    inset = settings["fp_pin_inset"]
    gaps = {}
    for name, box in design["pin_boxes"].items():
        gaps[name] = min(box[0] - x1, box[1] - y1, x2 - box[2], y2 - box[3])
    off = [name for name, gap in gaps.items() if abs(gap - inset) > 0.0005]
    report.check(not off, f"pins {inset:.3f} um inside the die edge ({off[:3]}"
                          f"{', gaps ' + str(sorted({round(gaps[name], 3) for name in off})[:5]) if off else ''})")
    keepout_y = y2 - settings["fp_keepout"]
    high = [name for name, layer, x, y in sides["east"] if y > keepout_y]
    report.check(not high, "east pins below the keep-out")
    west = sorted(sides["west"], key=lambda pin: pin[3])
    order = {name: index for index, (name, *_) in enumerate(west)}
    apart = [name for name in order if name.startswith("hit_hdr[")
             and abs(order[name] - order.get(name.replace("hit_", "nxt_"), -9)) != 1]
    report.check(not apart, f"hit_hdr[i] beside nxt_hdr[i] ({apart[:3]})")


def check_macros(report, design, settings):
    x1, y1, x2, y2 = design["die"]
    rows = {"fp_ib_master": ("north", ["FN", "N", "FN", "N"]),
            "fp_ab_master": ("south", ["FN", "N"]),
            "fp_ctx_master": ("band", None)}
    for key, (row, orients) in rows.items():
        master = settings[key]
        macros = sorted(((component["x"], name, component) for name, component
                         in design["components"].items() if component["master"] == master))
        height = design["sizes"][master][1]
        report.check(all(component["status"] in ("FIXED", "FIRM") for _, _, component in macros),
                     f"{len(macros)} {master} fixed")
        if orients:
            seen = [component["orient"] for _, _, component in macros]
            report.check(seen == orients, f"{master} orientations {seen} are {orients}")
        else:
            report.check(all(component["orient"] == "N" for _, _, component in macros),
                         f"{master} in R0")
        inset = settings["fp_macro_inset"]
        if row == "north":
            report.check(all(abs(component["y"] + height - (y2 - inset)) < 0.01 for _, _, component in macros),
                         f"{master} {inset:.3f} um inside the north edge")
            span = (macros[0][0], macros[-1][0] + design["sizes"][master][0])
            report.check(abs(span[0] - settings["fp_west_field"]) < SNAP_UM
                         and abs(span[1] - settings["fp_north_row_end"]) < SNAP_UM,
                         f"north row spans x {span[0]:.1f} to {span[1]:.1f}")
        elif row == "south":
            report.check(all(abs(component["y"] - (y1 + inset)) < 0.01 for _, _, component in macros),
                         f"{master} {inset:.3f} um inside the south edge")
        else:
            ab_top = y1 + inset + design["sizes"][settings["fp_ab_master"]][1]
            ib_bottom = y2 - inset - design["sizes"][settings["fp_ib_master"]][1]
            report.check(all(ab_top < component["y"] and component["y"] + height < ib_bottom
                             for _, _, component in macros), f"{master} in the central band")
            width = design["sizes"][master][0]
            channels = [right[0] - (left[0] + width) for left, right in zip(macros, macros[1:])]
            report.check(bool(channels) and min(channels) >= settings["fp_ctx_channel"] - 0.001,
                         f"{master} pin channels at least {settings['fp_ctx_channel']:.1f} um"
                         f" ({min(channels, default=0):.2f} to {max(channels, default=0):.2f})")


def check_scan(report, design, settings, chains):
    groups = int(settings["scan_groups"])
    per_group = int(settings["scan_chains_per_group"])
    report.check(len(chains) == groups * per_group, f"{len(chains)} scan chains")
    for group in range(groups):
        clocks = [chain["chain"] for chain in chains if chain["clock"] == f"shift_clk{group}"]
        report.check(sorted(clocks) == list(range(per_group * group, per_group * (group + 1))),
                     f"chains {clocks} on shift_clk{group}")
    lengths = [chain["length"] for chain in chains]
    spread = max(lengths) / min(lengths) - 1
    report.check(spread <= settings["scan_balance"],
                 f"chain lengths {min(lengths)} to {max(lengths)} within {100 * settings['scan_balance']:.0f}%"
                 f" ({100 * spread:.1f}%)")
    outputs = {"Y", "QN", "Q"}
    source = {}
    loads = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if pin in outputs:
                source[net] = (inst, pin)
            loads.setdefault((inst, pin), net)

    def origin(net):
        """The flop or port behind a net, through buffers and inverter pairs."""
        inverted = 0
        while True:
            pins = design["nets"].get(net, [])
            ports = [pin for inst, pin in pins if inst == "PIN"]
            if net not in source:
                return (ports[0] if ports else None), inverted
            inst, pin = source[net]
            master = design["components"].get(inst, {}).get("master", "")
            if master.startswith(("BUF", "HB")):
                net = loads.get((inst, "A"))
            elif master.startswith("INV"):
                inverted ^= 1
                net = loads.get((inst, "A"))
            else:
                return inst, inverted

    broken = []
    flops = set()
    for chain in chains:
        previous = chain["scan_in"]
        for flop in chain["flops"]:
            flops.add(flop)
            if origin(loads.get((flop, "SI"))) != (previous, 0):
                broken.append(flop)
            previous = flop
        if origin(loads.get((chain["gate"], "A"))) != (previous, 0):
            broken.append(chain["gate"])
    report.check(not broken, f"chains connected in the DEF as written ({broken[:3]})")
    scan_flops = {name for name, component in design["components"].items()
                  if component["master"].startswith("SDFH") and not name.startswith("spare_")}
    report.check(scan_flops == flops, f"{len(flops)} flops in chains, {len(scan_flops)} scan flops placed"
                                      f" besides the spares")


def check_spares(report, design, settings):
    spares = {name: component for name, component in design["components"].items() if name.startswith("spare_")}
    cells = [name for name, component in design["components"].items()
             if component["master"] not in design["macros"] and not component["master"].startswith("TAPCELL")
             and not name.startswith("spare_")]
    share = len(spares) / max(len(cells), 1)
    report.check(settings["spare_share_min"] <= share <= settings["spare_share_max"],
                 f"{len(spares)} spare cells, {100 * share:.2f}% of {len(cells)} placed cells"
                 f" (wanted {100 * settings['spare_share_min']:.1f} to {100 * settings['spare_share_max']:.1f}%)")

    # Every kind of the mix in every cluster
    words = settings["spare_cells"].split()
    kinds = {word.split("_")[0].lower(): int(count) for word, count in zip(words[0::2], words[1::2])}
    clusters = {}
    for name, component in spares.items():
        match = re.match(r"(spare_\d+)_(\w+?)_(\d+)$", name)
        if not match:
            report.check(False, f"spare cell {name} named as spare_CLUSTER_KIND_COPY")
            continue
        clusters.setdefault(match.group(1), []).append((match.group(2), component))
    short = [cluster for cluster, members in clusters.items()
             if any(sum(1 for kind, _ in members if kind == wanted) != count for wanted, count in kinds.items())]
    report.check(clusters and not short, f"{len(clusters)} spare clusters, each with the full mix ({short[:3]})")

    # Inputs on tie cells of their own cluster, outputs open
    wrong = []
    for net, pins in design["nets"].items():
        spare_pins = [(inst, pin) for inst, pin in pins if inst.startswith("spare_")]
        if not spare_pins:
            continue
        if net.startswith("spare_"):
            drivers = [inst for inst, pin in pins if inst.startswith("spare_") and "_tie_" in inst]
            others = [inst for inst, pin in pins if not inst.startswith("spare_")]
            if len(drivers) != 1 or others:
                wrong.append(net)
        elif any(pin != "CLK" for inst, pin in spare_pins):
            wrong.append(net)
    report.check(not wrong, f"spare inputs on their own tie cells, outputs open, flops on a clock ({wrong[:3]})")

    # Reach from every register to the nearest cluster
    centres = []
    for members in clusters.values():
        centres.append((sum(component["x"] for _, component in members) / len(members),
                        sum(component["y"] for _, component in members) / len(members)))
    reach = 0.0
    farthest = None
    for name, component in design["components"].items():
        if not component["master"].startswith("SDFH") or name.startswith("spare_"):
            continue
        distance = min((abs(component["x"] - x) + abs(component["y"] - y) for x, y in centres), default=1e9)
        if distance > reach:
            reach, farthest = distance, name
    report.check(reach <= settings["spare_reach"],
                 f"every register within {settings['spare_reach']:.0f} um of a spare cluster"
                 f" (farthest {reach:.1f} um, {farthest})")


def check_layers(report, design, settings, limits):
    signal = layer_range(settings["fp_signal_layers"])
    top = int(limits["routing"]["top_layer"][1:])
    report.check(signal == (2, top), f"signal layers {settings['fp_signal_layers']} end at M{top}")
    wrong = {net: layers for net, layers in design["wiring_layers"].items()
             if any(not (signal[0] <= int(layer[1:]) <= signal[1]) for layer in layers)}
    report.check(not wrong, f"signal wiring on M{signal[0]} to M{signal[1]} ({list(wrong)[:3]})")
    pin_layers = {layer for layer, *_ in design["pins"].values()}
    report.check(all(signal[0] <= int(layer[1:]) <= signal[1] for layer in pin_layers),
                 f"pins on {' '.join(sorted(pin_layers))}")
    high = {net for net, layers in design["special_layers"].items() if layers & {"M8", "M9"}}
    report.check(high <= {"VDD", "VSS"}, f"M8 and M9 carry only power ({sorted(high)})")


def read_feed_points(path):
    """Feed points by net, as (layer, x, y), from a grid stage's sources file."""
    data = tomllib.load(open(path, "rb"))
    sources = data.get("power", {}).get("sources")
    if not isinstance(sources, dict) or not sources:
        raise ValueError(f"{path}: no [power] sources")
    points = {}
    for net, entries in sources.items():
        if not isinstance(entries, list):
            raise ValueError(f"{path}: sources.{net} is not a list")
        points[net] = []
        for entry in entries:
            if (not isinstance(entry, list) or len(entry) != 3 or not isinstance(entry[0], str)
                    or not all(isinstance(value, (int, float)) for value in entry[1:])):
                raise ValueError(f"{path}: sources.{net} entry {entry!r} is not [layer, x, y]")
            points[net].append((entry[0], float(entry[1]), float(entry[2])))
    return points


def compare_feed_points(grade, reference):
    """Differences of one net's points: added, missing and (from, to) moved."""
    def distance(a, b):
        return max(abs(a[1] - b[1]), abs(a[2] - b[2]))

    left = list(grade)
    unmatched = []
    for point in reference:
        same = [other for other in left if other[0] == point[0]]
        near = min(same, key=lambda other: distance(point, other), default=None)
        if near is not None and distance(point, near) <= FEED_TOLERANCE_UM + 1e-9:
            left.remove(near)
        else:
            unmatched.append(point)

    # What is left pairs up nearest first as moved points
    pairs = sorted(((distance(a, b), index, other) for index, a in enumerate(unmatched)
                    for other, b in enumerate(left)))
    moved = []
    taken_reference, taken_grade = set(), set()
    for _, index, other in pairs:
        if index in taken_reference or other in taken_grade:
            continue
        taken_reference.add(index)
        taken_grade.add(other)
        moved.append((unmatched[index], left[other]))
    missing = [point for index, point in enumerate(unmatched) if index not in taken_reference]
    added = [point for other, point in enumerate(left) if other not in taken_grade]
    return added, missing, moved


def check_feed_points(report, grade_path, reference_path):
    grade = read_feed_points(grade_path)
    reference = read_feed_points(reference_path)
    counts = []
    details = []
    totals = [0, 0, 0]
    for net in sorted(set(grade) | set(reference)):
        added, missing, moved = compare_feed_points(grade.get(net, []), reference.get(net, []))
        counts.append(f"{net} {len(grade.get(net, []))} of {len(reference.get(net, []))}")
        for layer, x, y in added:
            details.append(f"{net} added {layer} ({x:.3f}, {y:.3f})")
        for layer, x, y in missing:
            details.append(f"{net} missing {layer} ({x:.3f}, {y:.3f})")
        for (layer, x, y), (new_layer, new_x, new_y) in moved:
            shift = max(abs(new_x - x), abs(new_y - y))
            details.append(f"{net} moved {layer} ({x:.3f}, {y:.3f}) to {new_layer} ({new_x:.3f}, {new_y:.3f})"
                           f" by {shift:.3f} um")
        for index, found in enumerate((added, missing, moved)):
            totals[index] += len(found)
    empty = not any(reference.values())
    report.check(not details and not empty,
                 f"bump feed points equal the reference's within {FEED_TOLERANCE_UM} um: {', '.join(counts)};"
                 f" {totals[0]} added, {totals[1]} missing, {totals[2]} moved"
                 f"{' (reference has none)' if empty else ''}")
    for line in details:
        print(f"      {line}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--scan", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--feed-points", help="grid stage's power_sources.toml to compare")
    parser.add_argument("--feed-reference", help="bump feed points that --feed-points must equal")
    args = parser.parse_args()
    if (args.feed_points is None) != (args.feed_reference is None):
        parser.error("--feed-points and --feed-reference go together")

    settings = read_settings(args.settings)
    floorplan = {key: float(value) for key, value in
                 (line.split() for line in open(args.floorplan) if line.strip())}
    design = read_def(args.def_file)
    design["sizes"], design["macros"], design["row_height"] = read_lef_sizes(args.lef)
    chains = json.load(open(args.scan))
    for chain in chains:
        chain["flops"] = [name.replace("\\", "") for name in chain["flops"]]
    limits = tomllib.load(open(args.limits, "rb"))

    report = Report()
    check_outline(report, design, settings, floorplan, design["sizes"], limits)
    check_keepout(report, design, settings)
    check_pins(report, design, settings)
    check_macros(report, design, settings)
    check_scan(report, design, settings, chains)
    check_spares(report, design, settings)
    check_layers(report, design, settings, limits)
    if args.feed_points:
        check_feed_points(report, args.feed_points, args.feed_reference)
    # Open misses stand in the pending list under keys without a colon
    pending = {}
    pending_path = pathlib.Path(args.limits).with_name("pending")
    if pending_path.exists():
        for line in pending_path.read_text().splitlines():
            key, _, reason = line.partition(" ")
            if key and ":" not in key:
                pending[key] = reason.strip()
    listed = [fault for fault in report.faults
              if any(fault.startswith(prefix) and key in pending for prefix, key in PENDING_KEYS.items())]
    for fault in listed:
        print(f"OPEN  {fault} (listed as pending)")
    faults = [fault for fault in report.faults if fault not in listed]
    if faults:
        print(f"check_floorplan: {len(faults)} faults")
        return 1
    print(f"check_floorplan: all checks pass, {len(listed)} open and listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
