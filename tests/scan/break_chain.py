#!/usr/bin/env python3
# ============================================================================
# break_chain.py: netlist copy with one scan input rewired
# ============================================================================
"""Copy a netlist with one scan flip-flop's SI taken from its predecessor's
scan input, so that the predecessor drops out of the chain."""

import argparse
import re
import sys

from chain_file import read_chains


def instance_span(text, name):
    match = re.search(rf"\s\\?{re.escape(name)}\s+\(", text)
    if not match:
        sys.exit(f"no instance {name} in the netlist")
    return match.start(), text.index(");", match.start()) + 2


def scan_input(text, name):
    start, end = instance_span(text, name)
    match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"{name} has no SI connection")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, default=300)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    chain = next((item for item in read_chains(args.chains) if item["chain"] == args.chain), None)
    if chain is None:
        sys.exit(f"no chain {args.chain} in {args.chains}")
    if not 0 < args.position < len(chain["flops"]):
        sys.exit(f"position {args.position} is not inside chain {args.chain}")
    victim = chain["flops"][args.position]
    bypassed = chain["flops"][args.position - 1]

    text = open(args.netlist).read()
    source = scan_input(text, bypassed)
    start, end = instance_span(text, victim)
    cell = re.sub(r"\.SI\([^()]*\)", f".SI({source})", text[start:end])
    with open(args.output, "w") as file:
        file.write(text[:start] + cell + text[end:])
    print(f"chain {args.chain}: {victim} takes SI from {source}, bypassing {bypassed}")


if __name__ == "__main__":
    main()
