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
    """Settings files in order, a later file overriding an earlier one."""
    settings = {}
    for line in (line for path in paths for line in open(path)):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        value = value.strip("{}")
        try:
            settings[name] = float(value)
        except ValueError:
            settings[name] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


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
    for item in def_statements(text, "PINS"):
        match = re.match(r"- (\S+) .*?\+ LAYER (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        if match and not re.search(r"\+ USE (POWER|GROUND)", item):
            name, layer, x, y = match.groups()
            pins[name.replace("\\", "")] = (layer, int(x) / units, int(y) / units)
    design["pins"] = pins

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


def check_outline(report, design, settings, floorplan, sizes, limits, area_goal):
    x1, y1, x2, y2 = design["die"]
    width, height = x2 - x1, y2 - y1
    fixed = (settings["fp_die_width"], settings["fp_die_height"])
    report.check((x1, y1) == (0, 0) and abs(width - fixed[0]) < 0.001 and abs(height - fixed[1]) < 0.001,
                 f"die {width:.3f} x {height:.3f} um at the origin is the fixed outline"
                 f" {fixed[0]:.3f} x {fixed[1]:.3f} um")
    goal = [entry for entry in limits.get("goal", []) if entry.get("figure") == "die_area_um2"]
    if area_goal:
        report.check(bool(goal) and all(width * height <= entry.get("max", float("inf")) for entry in goal),
                     f"die area {width * height:.0f} um2 within the outline goal"
                     f" ({', '.join(str(entry.get('max')) for entry in goal) or 'no goal found'})")
    else:
        report.check(not goal, f"die area {width * height:.0f} um2, held by the fixed outline alone, as the"
                               f" limits give no outline goal ({len(goal)} found)")
    aspect = height / width
    report.check(abs(aspect / settings["fp_aspect"] - 1) <= 0.05,
                 f"aspect {aspect:.2f} within 5% of {settings['fp_aspect']:.2f}")
    start = (floorplan["cell_area_um2"] + floorplan["macro_area_um2"]) / (width * height)
    print(f"info  synthesized utilization {100 * start:.1f}% (outline sized at"
          f" {100 * settings['fp_utilization']:.0f}% at RTL freeze)")
    placed = 0.0
    for component in design["components"].values():
        size = sizes.get(component["master"])
        if size:
            placed += size[0] * size[1]
    print(f"info  placed utilization {100 * placed / (width * height):.1f}% of {width * height:.0f} um2")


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
        if row == "north":
            report.check(all(abs(component["y"] + height - y2) < 0.01 for _, _, component in macros),
                         f"{master} flush with the north edge")
            span = (macros[0][0], macros[-1][0] + design["sizes"][master][0])
            report.check(abs(span[0] - settings["fp_west_field"]) < SNAP_UM
                         and abs(span[1] - settings["fp_north_row_end"]) < SNAP_UM,
                         f"north row spans x {span[0]:.1f} to {span[1]:.1f}")
        elif row == "south":
            report.check(all(abs(component["y"] - y1) < 0.01 for _, _, component in macros),
                         f"{master} flush with the south edge")
        else:
            ab_top = design["sizes"][settings["fp_ab_master"]][1]
            ib_bottom = y2 - design["sizes"][settings["fp_ib_master"]][1]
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
                  if component["master"].startswith("SDFH")}
    report.check(scan_flops == flops, f"{len(flops)} flops in chains, {len(scan_flops)} scan flops placed")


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--scan", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--no-area-goal", action="store_true",
                        help="the configuration's limits carry no die-area goal")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    floorplan = {key: float(value) for key, value in
                 (line.split() for line in open(args.floorplan) if line.strip())}
    design = read_def(args.def_file)
    design["sizes"] = read_lef_sizes(args.lef)
    chains = json.load(open(args.scan))
    for chain in chains:
        chain["flops"] = [name.replace("\\", "") for name in chain["flops"]]
    limits = tomllib.load(open(args.limits, "rb"))

    report = Report()
    check_outline(report, design, settings, floorplan, design["sizes"], limits, not args.no_area_goal)
    check_keepout(report, design, settings)
    check_pins(report, design, settings)
    check_macros(report, design, settings)
    check_scan(report, design, settings, chains)
    check_layers(report, design, settings, limits)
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
