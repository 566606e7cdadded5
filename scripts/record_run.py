#!/usr/bin/env python3
# ============================================================================
# record_run.py: stage figures of a layout run into the runs table
# ============================================================================

import argparse
import csv
import datetime
import pathlib
import re
import subprocess
import sys

COLUMNS = ["run", "date", "commit", "stage", "wns_ps", "tns_ps", "hold_ps", "overflow", "drc", "area_um2"]

# stage: summary file, the global-route overflow, router report. The
# ECO writes its own summary only where it repaired in the functional mode,
# and else the one at its start stands.
STAGES = [
    ("place", "place/summary_func.txt", None, None),
    ("cts", "cts/summary_repaired.txt", None, None),
    ("global_route", "route/summary_global.txt", "route/overflow.txt", None),
    ("detail_route", "route/summary_routed.txt", None, "route/route_drc.rpt"),
    ("eco", ("route/summary_eco.txt", "route/summary_eco_start.txt"), None, "route/route_drc.rpt"),
    ("final", "final/summary_final.txt", None, ("route/route_drc.rpt", "route/eco1_route_drc.rpt")),
]


def read_summary(path):
    figures = {}
    for line in path.read_text().splitlines():
        parts = line.split()
        if len(parts) == 2:
            try:
                figures[parts[0]] = float(parts[1])
            except ValueError:
                pass
    return figures


def first(figures, *names):
    for name in names:
        if name in figures:
            return figures[name]
    return None


def overflow(path):
    # The global-route stage writes the overflow that detailed routing starts from.
    found = re.search(r"^overflow_tracks (\d+)$", path.read_text(), re.M)
    if not found:
        sys.exit(f"record_run: no overflow in {path}")
    return int(found.group(1))


def violations(path):
    return sum(1 for line in path.read_text().splitlines() if line.startswith("violation type"))


# A functional ECO's build routes in a stage of its own, whose report counts.
def drc_count(build, reports):
    for report in (reports if isinstance(reports, tuple) else (reports,)):
        if report and (build / report).exists():
            return violations(build / report)
    return ""


def cell_area(build, figures):
    if "cell_area_um2" in figures:
        return figures["cell_area_um2"]
    cells = build / "place/cells.txt"
    return read_summary(cells).get("cell_area_um2") if cells.exists() else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--table", default="runs/runs.csv")
    parser.add_argument("--commit", help="commit of the layout sources, for a run made before HEAD")
    args = parser.parse_args()

    build = pathlib.Path(args.build)
    commit = args.commit or subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                                           text=True, check=True).stdout.strip()
    # A run from edited layout sources is marked as such.
    edited = subprocess.run(["git", "status", "--porcelain", "--", "Makefile", "flow", "scripts",
                             "tools", "constraints", "rtl"],
                            capture_output=True, text=True, check=True).stdout.strip()
    if edited and not args.commit:
        commit += "-dirty"
    date = datetime.date.today().isoformat()

    rows = []
    for stage, summary, route_log, drc_report in STAGES:
        choices = summary if isinstance(summary, tuple) else (summary,)
        found = [build / choice for choice in choices if (build / choice).exists()]
        if not found:
            continue
        path = found[0]
        figures = read_summary(path)
        holds = [value for name, value in figures.items() if name.startswith("hold_wns")]
        row = {
            "run": args.run, "date": date, "commit": commit, "stage": stage,
            "wns_ps": first(figures, "setup_wns_slow_ps", "setup_wns_ps"),
            "tns_ps": first(figures, "setup_tns_slow_ps", "setup_tns_ps"),
            "hold_ps": min(holds) if holds else None,
            "overflow": overflow(build / route_log) if route_log and (build / route_log).exists() else "",
            "drc": drc_count(build, drc_report),
            "area_um2": cell_area(build, figures),
        }
        rows.append({key: (f"{value:.1f}" if isinstance(value, float) else value)
                     for key, value in row.items()})
    if not rows:
        sys.exit("record_run: no stage summaries found")

    table = pathlib.Path(args.table)
    new = not table.exists()
    table.parent.mkdir(parents=True, exist_ok=True)
    with table.open("a", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=COLUMNS)
        if new:
            writer.writeheader()
        writer.writerows(rows)
    for row in rows:
        print(",".join(str(row[column]) for column in COLUMNS))


if __name__ == "__main__":
    main()
