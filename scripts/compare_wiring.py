#!/usr/bin/env python3
# ============================================================================
# compare_wiring.py: nets of an ECO DEF against its start
# ============================================================================
"""Compare the nets of two DEFs and fail on changes outside the ECO's nets."""

import argparse
import hashlib
import re
import sys
import traceback

LISTED = 20

# Keywords that open a wiring statement, and those that may follow inside
# one. A statement runs to the next keyword outside both sets. A subnet's
# pins and wiring are taken as wiring of the net.
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "RECT", "POLYGON", "VIA", "SUBNET"}
WIRING = ROUTING | {"SHAPE", "MASK", "STYLE"}

TOKENS = re.compile(r'"(?:[^"\\]|\\.)*"|\S+')


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------
def fingerprint(words):
    return hashlib.blake2b("\n".join(words).encode(), digest_size=16).digest()


def split_entry(tokens, path, line_number):
    """Fingerprints of a net's connections, other attributes and wiring.

    Connections and wiring segments are sorted, so that an order the writer
    chose does not count as a change.
    """
    if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
        raise InputError(f"{path}:{line_number}: net entry not understood: {' '.join(tokens[:6])}")
    name = tokens[1]
    connections = []
    attributes = []
    segments = []
    index = 2
    end = len(tokens) - 1

    while index < end and tokens[index] == "(":
        close = tokens.index(")", index)
        connections.append(" ".join(tokens[index + 1:close]))
        index = close + 1

    segment = None
    while index < end:
        word = tokens[index]
        if word == "+":
            keyword = tokens[index + 1] if index + 1 < end else ""
            if keyword in ROUTING or (keyword in WIRING and segment is not None):
                if keyword in ROUTING:
                    segment = [keyword]
                    segments.append(segment)
                else:
                    segment.extend(("+", keyword))
                index += 2
                continue
            segment = None
            attributes.append([keyword])
            index += 2
            continue
        if segment is not None:
            if word == "NEW":
                segment = [segments[-1][0]]
                segments.append(segment)
            else:
                segment.append(word)
        elif attributes:
            attributes[-1].append(word)
        else:
            raise InputError(f"{path}:{line_number}: net {name}: {word} outside a connection or keyword")
        index += 1

    attribute_words = [" ".join(words) for words in attributes]
    return name, {
        "connections": fingerprint(sorted(connections)),
        "attributes": fingerprint(sorted(attribute_words)),
        "wiring": fingerprint(sorted(" ".join(words) for words in segments)),
        "clock": "USE CLOCK" in attribute_words,
    }


def read_nets(path):
    """Nets and special nets of a DEF, each by name, read as a stream."""
    sections = {}
    section = None
    expected = 0
    tokens = []
    start_line = 0
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            if section is None:
                words = line.split()
                if words[:1] in (["NETS"], ["SPECIALNETS"]):
                    section = words[0]
                    if section in sections or len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise InputError(f"{path}:{line_number}: {section} header not understood")
                    expected = int(words[1])
                    sections[section] = {}
                continue

            if not tokens:
                stripped = line.strip()
                if stripped == f"END {section}":
                    if len(sections[section]) != expected:
                        raise InputError(f"{path}: {section} announces {expected} entries, "
                                         f"{len(sections[section])} read")
                    section = None
                    continue
                if not stripped:
                    continue
                if not stripped.startswith("- "):
                    raise InputError(f"{path}:{line_number}: {section} line not understood: {stripped[:60]}")
                start_line = line_number
            elif line.lstrip().startswith("- "):
                raise InputError(f"{path}:{start_line}: {section} entry has no closing semicolon")

            tokens.extend(TOKENS.findall(line) if '"' in line else line.split())
            if tokens[-1:] == [";"]:
                name, entry = split_entry(tokens, path, start_line)
                if name in sections[section]:
                    raise InputError(f"{path}:{start_line}: {section} names {name} twice")
                sections[section][name] = entry
                tokens = []

    if section is not None:
        raise InputError(f"{path}: file ends inside {section}")
    for wanted in ("NETS", "SPECIALNETS"):
        if wanted not in sections:
            raise InputError(f"{path}: no {wanted} section")
    return sections["NETS"], sections["SPECIALNETS"]


def read_allowed(path):
    names = set()
    for line in open(path):
        name = line.strip()
        if name and not name.startswith("#"):
            names.add(name)
    return names


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def differences(start, eco):
    """Names by kind of change: wiring, connections, attributes, added, removed."""
    changes = {"wiring": [], "connections": [], "attributes": [], "added": [], "removed": []}
    for name, before in start.items():
        after = eco.get(name)
        if after is None:
            changes["removed"].append(name)
            continue
        for kind in ("wiring", "connections", "attributes"):
            if before[kind] != after[kind]:
                changes[kind].append(name)
    changes["added"] = [name for name in eco if name not in start]
    return {kind: sorted(names) for kind, names in changes.items()}


def listed(names):
    shown = " ".join(names[:LISTED])
    return shown + (f" and {len(names) - LISTED} more" if len(names) > LISTED else "")


def write_report(path, args, counts, changes, special_changes, outside, clock_changed):
    lines = [
        f"start DEF  {args.start}",
        f"ECO DEF    {args.eco}",
        f"allowed    {args.allowed}",
        "",
        f"{'nets compared':<28}{counts['nets']:>8}",
        f"{'clock nets compared':<28}{counts['clock']:>8}",
        f"{'special nets compared':<28}{counts['special']:>8}",
        f"{'nets rerouted':<28}{len(changes['wiring']):>8}",
        f"{'nets with new connections':<28}{len(changes['connections']):>8}",
        f"{'nets with new attributes':<28}{len(changes['attributes']):>8}",
        f"{'nets added':<28}{len(changes['added']):>8}",
        f"{'nets removed':<28}{len(changes['removed']):>8}",
        f"{'changed outside the ECO':<28}{len(outside):>8}",
        f"{'clock nets changed':<28}{len(clock_changed):>8}",
        f"{'special nets changed':<28}{len(special_changes):>8}",
    ]
    titles = [
        ("Rerouted nets", changes["wiring"]),
        ("Nets with new connections", changes["connections"]),
        ("Nets with new attributes", changes["attributes"]),
        ("Added nets", changes["added"]),
        ("Removed nets", changes["removed"]),
        ("Changed nets outside the ECO", outside),
        ("Changed clock nets", clock_changed),
        ("Changed special nets", special_changes),
    ]
    for title, names in titles:
        if names:
            lines += ["", title] + [f"  {name}" for name in names]
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF the ECO starts from")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--allowed", required=True, help="the ECO's own nets, one DEF name a line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        allowed = read_allowed(args.allowed)
        start, start_special = read_nets(args.start)
        eco, eco_special = read_nets(args.eco)
    except (InputError, OSError, UnicodeDecodeError, ValueError) as error:
        print(f"compare_wiring: input not understood: {error}")
        return 2

    clocks = sorted(name for name, entry in start.items() if entry["clock"])
    unknown = sorted(name for name in allowed if name not in start and name not in eco)
    print(f"info  {len(start)} nets and {len(start_special)} special nets in the start, "
          f"{len(clocks)} clock nets, {len(allowed)} allowed nets")
    if unknown:
        print(f"info  allowed nets in neither DEF: {listed(unknown)}")

    changes = differences(start, eco)
    special = differences(start_special, eco_special)
    special_changes = sorted(set(name for names in special.values() for name in names))
    changed = set(name for names in changes.values() for name in names)
    outside = sorted(changed - allowed)
    clock_changed = sorted(changed.intersection(clocks))

    for kind, names in changes.items():
        if names:
            print(f"info  {kind}: {len(names)} nets: {listed(names)}")
    counts = {"nets": len(set(start) | set(eco)), "clock": len(clocks), "special": len(start_special)}
    write_report(args.report, args, counts, changes, special_changes, outside, clock_changed)

    failures = []
    if not clocks:
        failures.append("the start DEF has no clock nets, so the clock tree can't be compared")
    if clock_changed:
        print(f"FAIL  clock nets changed: {listed(clock_changed)}")
        failures.append(f"{len(clock_changed)} clock nets changed")
    if outside:
        print(f"FAIL  nets changed outside the ECO: {listed(outside)}")
        failures.append(f"{len(outside)} nets changed outside the ECO")
    if special_changes:
        print(f"FAIL  special nets changed: {listed(special_changes)}")
        failures.append(f"{len(special_changes)} special nets changed")

    if failures:
        print(f"compare_wiring: {', '.join(failures)}")
        return 1
    print(f"compare_wiring: {counts['nets']} nets, {len(clocks)} clock nets and "
          f"{len(start_special)} special nets compared, {len(changes['wiring'])} rerouted, all within the ECO")
    return 0


# A crash would end with status 1 and read as a difference, so it ends with 2.
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
