#!/usr/bin/env python3
# ============================================================================
# model_check.py: timing model against the flat block by port group
# ============================================================================
"""Compare the worst port slack of the timing models with the flat block's."""

import argparse
import fnmatch
import pathlib
import sys

# ----------------------------------------------------------------------------
# Groups, tolerance and exceptions
# ----------------------------------------------------------------------------
GROUPS = ["hit_*", "nxt_*", "hnd_*", "dp_*", "ahb_*", "test_*"]
CLOCK_PORTS = {"core_clk", "ahb_hclk", "test_clk"}
RESET_PORTS = {"core_rst_n", "ahb_hresetn", "test_rst_n"}

# The model's tables are interpolated at the wrapper's slews and loads, and a
# port's driver sees the model's lumped pin capacitance in place of the routed
# net. On the worst path of a group that came to under 2 ps. An arc that is off
# by one buffer's delay, 10 ps or more, must fail.
TOLERANCE_PS = 5.0

# (group or port, check): the reason why a difference or a missing path is
# expected
EXCEPTIONS = {
    ("resets", "setup"):
        "Each raw reset is bounded by set_max_delay -ignore_clock_latency to its synchronizer. The model's "
        "setup arc holds the capture clock's latency, so the bound can't be carried and stays with the top's "
        "constraints.",
    ("resets", "hold"):
        "Hold is cut from every raw reset (set_false_path -hold), so neither side times one.",
    ("test_phase", "setup"):
        "test_phase forwards shift_clk0 as data. The model writes no arc for a clock that leaves the block, "
        "so it gives the top no timing for this port.",
    ("test_phase", "hold"):
        "test_phase forwards shift_clk0 as data, as for setup.",
}


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_slacks(path):
    """{port: (direction, {"setup": slack or None, "hold": slack or None})}"""
    ports = {}
    lines = pathlib.Path(path).read_text().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 4 or words[1] not in ("input", "output", "inout"):
            raise ValueError(f"{path}:{number}: line not understood: {line!r}")
        name, direction, setup, hold = words
        slacks = {check: None if text == "none" else float(text) for check, text in (("setup", setup), ("hold", hold))}
        ports[name] = (direction, slacks)
    if not ports:
        raise ValueError(f"{path}: no ports")
    return ports


def group_of(port):
    if port in CLOCK_PORTS:
        return None
    if port in RESET_PORTS:
        return "resets"
    for pattern in GROUPS:
        if fnmatch.fnmatchcase(port, pattern):
            return pattern
    return None


def worst(ports, names, check):
    found = [(ports[name][1][check], name) for name in names if ports[name][1][check] is not None]
    return min(found) if found else (None, None)


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def compare(mode, corner, flat, model, rows, faults, used, spread):
    if set(flat) != set(model):
        faults.append(f"{mode} {corner}: ports differ, {sorted(set(flat) ^ set(model))[:5]}")
        return
    groups = {}
    for name in flat:
        group = group_of(name)
        if group:
            groups.setdefault(group, []).append(name)
    for group in GROUPS + ["resets"]:
        names = groups.get(group, [])
        if not names:
            faults.append(f"{mode} {corner}: group {group} has no ports")
            continue
        for check in ("setup", "hold"):
            model_slack, model_port = worst(model, names, check)
            flat_slack, flat_port = worst(flat, names, check)
            excepted = (group, check) in EXCEPTIONS
            if model_slack is None or flat_slack is None:
                difference = None
                verdict = "none timed"
            else:
                difference = model_slack - flat_slack
                verdict = "ok" if abs(difference) <= TOLERANCE_PS else "over"
            if verdict != "ok":
                verdict = "excepted" if excepted else "FAIL"
                if excepted:
                    used.add((group, check))
                else:
                    faults.append(f"{group} {mode} {corner} {check}: "
                                  f"model {text(model_slack, 0)}, flat {text(flat_slack, 0)}")
            rows.append((group, mode, corner, check, model_slack, flat_slack, difference, verdict,
                         flat_port or model_port or "-"))

            # Every port that the flat block times must be timed by the model too
            for name in names:
                timed = (model[name][1][check] is not None, flat[name][1][check] is not None)
                if timed[0] != timed[1] and (name, check) not in EXCEPTIONS and not excepted:
                    side = "model" if timed[1] else "flat block"
                    faults.append(f"{mode} {corner} {check}: {name} has no path in the {side}")
                elif timed[0] != timed[1]:
                    used.add((name, check) if (name, check) in EXCEPTIONS else (group, check))
                    print(f"note  {mode} {corner} {check}: {name} timed in one side only, excepted")
                elif timed[0] and not excepted:
                    difference = model[name][1][check] - flat[name][1][check]
                    spread.setdefault((mode, corner, check), []).append((abs(difference), difference, name))


def text(value, width):
    return f"{'none' if value is None else f'{value:.1f}':>{width}}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of flat.MODE.CORNER.txt and model.MODE.CORNER.txt")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    rows = []
    faults = []
    used = set()
    spread = {}
    for mode in args.modes:
        for corner in args.corners:
            try:
                flat = read_slacks(f"{args.dir}/flat.{mode}.{corner}.txt")
                model = read_slacks(f"{args.dir}/model.{mode}.{corner}.txt")
            except (OSError, ValueError) as error:
                faults.append(f"{mode} {corner}: {error}")
                continue
            compare(mode, corner, flat, model, rows, faults, used, spread)

    print(f"{'group':8} {'mode':8} {'corner':6} {'check':5} {'model':>9} {'flat':>9} {'diff':>7}  verdict   worst port (flat)")
    for group, mode, corner, check, model_slack, flat_slack, difference, verdict, port in rows:
        print(f"{group:8} {mode:8} {corner:6} {check:5} {text(model_slack, 9)} {text(flat_slack, 9)} "
              f"{text(difference, 7)}  {verdict:9} {port}")
    print(f"tolerance {TOLERANCE_PS:.1f} ps; slacks in ps, port budgets at the clock edge")

    # Single ports, for information: the check judges each group's worst path
    for (mode, corner, check), differences in spread.items():
        _, difference, name = max(differences)
        over = sum(1 for size, _, _ in differences if size > TOLERANCE_PS)
        print(f"ports {mode} {corner} {check}: {len(differences)} timed on both sides, largest difference "
              f"{difference:+.1f} ps at {name}, {over} over the tolerance")
    for key in sorted(used):
        print(f"excepted {key[0]} {key[1]}: {EXCEPTIONS[key]}")
    for fault in faults:
        print(f"FAIL  {fault}")
    if faults or not rows:
        print(f"model_check: {len(faults)} faults")
        return 1
    print(f"model_check: {len(rows)} comparisons within {TOLERANCE_PS:.1f} ps or excepted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
