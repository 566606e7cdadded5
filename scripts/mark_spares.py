#!/usr/bin/env python3
# ============================================================================
# mark_spares.py: spare-cell list with the spares that an ECO used
# ============================================================================
"""Adds a column to the spare-cell list that names what each used spare
carries, and fails unless every used spare is in the list."""

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spares", required=True, help="spare-cell list, rewritten in place")
    parser.add_argument("--used", required=True, help="the ECO's list of used spares")
    args = parser.parse_args()

    used = {row["instance"]: row for row in csv.DictReader(open(args.used))}
    rows = list(csv.DictReader(open(args.spares)))
    if not rows or not used:
        sys.exit("mark spares: an empty list")
    fields = list(rows[0].keys()) + ["eco_signal"]
    for row in rows:
        row["eco_signal"] = used.pop(row["instance"], {}).get("signal", "")
    if used:
        sys.exit(f"mark spares: {len(used)} used spares are not in the list: {' '.join(sorted(used))}")
    with open(args.spares, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"mark spares: {sum(1 for row in rows if row['eco_signal'])} of {len(rows)} spares marked as used")


if __name__ == "__main__":
    main()
