#!/usr/bin/env python3
# ============================================================================
# power_window.py: the power window holds sustained traffic alone
# ============================================================================
"""Reads the sign-off configuration's power window and a dump of the bench's
workload run, and fails unless a hit is accepted at every core_clk rising
edge inside the window, with no AHB transfer, no reset, no test mode, no
test register access and no deparser stop anywhere in it.
"""

import argparse
import sys
import tomllib
from pathlib import Path

BENCH = "sugarbird_axe_tb"

# Signals held at one value across the window
QUIET = {
    "ahb_htrans": "0",
    "core_rst_n": "1",
    "ahb_hresetn": "1",
    "test_rst_n": "1",
    "test_mode": "0",
    "test_tdr_sel": "0",
    "dp_stop": "0",
}
SAMPLED = ("hit_valid", "hit_ready")


def power_table(path, root):
    """The [power] table of a configuration, through its includes."""
    with open(root / path, "rb") as handle:
        config = tomllib.load(handle)
    tables = [config.get("power", {})]
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    for name in includes:
        tables.append(power_table(name, root))
    merged = {}
    for table in tables:
        merged.update(table)
    return merged


def vector_value(text):
    """A VCD value as a bit string, or None when any bit is unknown."""
    if any(bit not in "01" for bit in text):
        return None
    return str(int(text, 2))


def read_dump(path, start_ps, end_ps):
    """Rising core_clk edges in the window with the sampled signals, and
    every value that the quiet signals take in it."""
    wanted = set(QUIET) | set(SAMPLED) | {"core_clk", "window_on"}
    codes = {}
    scope = []
    values = {}
    edges = []
    quiet_seen = {name: set() for name in QUIET}
    bench_window = []

    with open(path) as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and scope == [BENCH] and words[4] in wanted:
                codes.setdefault(words[3], words[4])
            elif words[0] == "$enddefinitions":
                break
        else:
            raise ValueError(f"{path}: no end of definitions")

        missing = wanted - set(codes.values())
        if missing:
            raise ValueError(f"{path}: no {', '.join(sorted(missing))} in scope {BENCH}")

        time = 0
        changes = {}

        def close_step():
            # Values before this step are what a rising edge in it samples
            rising = changes.get("core_clk") == "1" and values.get("core_clk") == "0"
            if rising and start_ps <= time <= end_ps:
                edges.append((time, {name: values.get(name) for name in SAMPLED}))
            if "window_on" in values and changes.get("window_on", values["window_on"]) != values["window_on"]:
                bench_window.append((time, changes["window_on"]))
            values.update(changes)
            if time <= end_ps:
                for name in QUIET:
                    if name in changes and time >= start_ps:
                        quiet_seen[name].add(changes[name])
                    elif time <= start_ps and name in values:
                        quiet_seen[name] = {values[name]}

        for line in dump:
            if line.startswith("#"):
                close_step()
                changes = {}
                time = int(line[1:])
                continue
            if line.startswith("$"):
                continue
            if line[0] in "01xzXZ":
                code = line[1:].strip()
                if code in codes:
                    changes[codes[code]] = line[0].lower() if line[0] in "xzXZ" else line[0]
            elif line[0] in "bB":
                bits, code = line[1:].split()
                if code in codes:
                    changes[codes[code]] = vector_value(bits.lower())
        close_step()

    return edges, quiet_seen, bench_window


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration")
    parser.add_argument("--vcd", help="dump of the workload run")
    parser.add_argument("--plusargs", action="store_true", help="print the workload run's plusargs and stop")
    parser.add_argument("--min-cycles", type=int, default=2000)
    args = parser.parse_args()

    root = Path.cwd()
    power = power_table(args.config, root)
    if args.plusargs:
        settings = dict(item.split("=", 1) for item in power["workload"].split(","))
        settings.setdefault("period_ns", "1.0")
        print(" ".join(f"+{key}={value}" for key, value in settings.items()))
        return 0
    if not args.vcd:
        parser.error("--vcd is needed")
    if "from_ns" not in power or "to_ns" not in power:
        print(f"FAIL {args.config}: [power] has no from_ns and to_ns, so power averages the whole run")
        return 1
    start_ps = round(float(power["from_ns"]) * 1000)
    end_ps = round(float(power["to_ns"]) * 1000)
    if end_ps <= start_ps:
        print(f"FAIL {args.config}: window {start_ps / 1000} to {end_ps / 1000} ns is empty")
        return 1

    try:
        edges, quiet_seen, bench_window = read_dump(args.vcd, start_ps, end_ps)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    faults = []
    idle = [time for time, sample in edges if sample["hit_valid"] != "1" or sample["hit_ready"] != "1"]
    if idle:
        faults.append(f"{len(idle)} edges without an accepted hit, first at {idle[0] / 1000} ns")
    if len(edges) < args.min_cycles:
        faults.append(f"{len(edges)} core_clk edges, fewer than {args.min_cycles}")
    for name, held in QUIET.items():
        seen = quiet_seen[name]
        if seen != {held}:
            shown = ", ".join(sorted(str(value) for value in seen)) or "no value"
            faults.append(f"{name} takes {shown}, not only {held}")

    accepted = len(edges) - len(idle)
    print(f"window {start_ps / 1000} to {end_ps / 1000} ns: {len(edges)} core_clk edges, "
          f"{accepted} hits accepted")
    for time, value in bench_window:
        print(f"bench measurement window {'opens' if value == '1' else 'closes'} at {time / 1000} ns")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"PASS {args.config}: sustained traffic alone, one hit per cycle, AHB idle, no reset or test access")
    return 0


if __name__ == "__main__":
    sys.exit(main())
