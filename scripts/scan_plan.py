#!/usr/bin/env python3
# ============================================================================
# scan_plan.py: stitch plan as a flat list, and a flop inserted into it
# ============================================================================
"""Lists the stitch plan's flip-flops one a line, or inserts a flip-flop
into a chain ahead of another and writes the new plan."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("plan", help="stitch plan (JSON)")
    parser.add_argument("--list", help="write 'chain clock flop' lines to this file")
    parser.add_argument("--insert", help="file of 'chain ahead_of flop' written by the ECO stage")
    parser.add_argument("--out", help="new stitch plan")
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    if args.list:
        with open(args.list, "w") as file:
            for entry in plan:
                for flop in entry["flops"]:
                    file.write(f"{entry['chain']} {entry['clock']} {flop}\n")
    if args.insert:
        if not args.out:
            sys.exit("scan plan: --insert needs --out")
        words = open(args.insert).read().split()
        if len(words) != 3:
            sys.exit(f"scan plan: {args.insert} must hold chain, flop ahead of which, and flop")
        chain, ahead_of, flop = int(words[0]), words[1], words[2]
        entries = [entry for entry in plan if entry["chain"] == chain]
        if len(entries) != 1 or ahead_of not in entries[0]["flops"]:
            sys.exit(f"scan plan: chain {chain} has no flop {ahead_of}")
        if any(flop in entry["flops"] for entry in plan):
            sys.exit(f"scan plan: {flop} is already in a chain")
        entry = entries[0]
        entry["flops"].insert(entry["flops"].index(ahead_of), flop)
        entry["length"] = len(entry["flops"])
        # SDFH has only QN, so the flop adds an inversion to its chain.
        entry["inverted"] = not entry["inverted"]
        json.dump(plan, open(args.out, "w"), indent=1)
        print(f"scan plan: {flop} ahead of {ahead_of} in chain {chain}, now {entry['length']} flops")


if __name__ == "__main__":
    main()
