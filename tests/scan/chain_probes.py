#!/usr/bin/env python3
# ============================================================================
# chain_probes.py: scan chain table and flip-flop probes for the bench
# ============================================================================
"""Write the chain table and flip-flop probes of the scan bench."""

import argparse
import sys

from chain_file import read_chains


def escaped(name):
    return f"\\{name} "


def group_reader(function, array, pin, chains, instance, title):
    lines = ["", f"// {title}", f"function automatic void {function}(int group);", "  case (group)"]
    for group in range(4):
        lines.append(f"    {group}: begin")
        for chain in chains:
            if chain["chain"] // 4 != group:
                continue
            for position, flop in enumerate(chain["flops"]):
                lines.append(f"      {array}[{chain['chain']}][{position}] = {instance}.{escaped(flop)}.{pin};")
        lines.append("    end")
    lines += ["  endcase", "endfunction"]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="scan DEF, or the stitch plan (JSON)")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--instance", default="dut")
    args = parser.parse_args()

    chains = sorted(read_chains(args.chains), key=lambda chain: chain["chain"])
    if [chain["chain"] for chain in chains] != list(range(16)):
        sys.exit(f"{args.chains}: expected chains 0 to 15")

    groups = []
    for chain in chains:
        number = chain["chain"]
        group = int(chain["clock"].removeprefix("shift_clk"))
        if group != number // 4:
            sys.exit(f"chain {number} is on {chain['clock']}, its scan pins on shift_clk{number // 4}")
        if chain["scan_in"] != f"test_scan_in[{number}]" or chain["scan_out"] != f"test_scan_out[{number}]":
            sys.exit(f"chain {number}: scan pins {chain['scan_in']} and {chain['scan_out']}")
        groups.append(group)

    lengths = [len(chain["flops"]) for chain in chains]
    width = max(lengths)
    out_parity = []
    for chain in chains:
        bits = sum((parity ^ chain["inverted"]) << position for position, parity in enumerate(chain["parity"]))
        out_parity.append(f"{width}'h{bits:0{(width + 3) // 4}x}")
    lines = [
        f"localparam int CHAINS     = {len(chains)};",
        f"localparam int MAX_LENGTH = {max(lengths)};",
        f"localparam int FLOPS      = {sum(lengths)};",
        "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};",
        "localparam int CHAIN_GROUP [CHAINS]  = '{" + ", ".join(map(str, groups)) + "};",
        "localparam bit CHAIN_INVERTED [CHAINS] = '{" + ", ".join(str(int(chain["inverted"])) for chain in chains) + "};",
        "",
        "// Inversion between each flip-flop's scan input and the scan-out pin",
        "localparam bit [MAX_LENGTH-1:0] OUT_PARITY [CHAINS] = '{",
        ",\n".join(f"  {bits}" for bits in out_parity),
        "};",
        "",
        "logic [MAX_LENGTH-1:0] flop_qn  [CHAINS];",
        "logic [MAX_LENGTH-1:0] flop_d   [CHAINS];",
        "logic [MAX_LENGTH-1:0] flop_clk [CHAINS];",
        "",
        "// Output of every scan flip-flop, by chain and position from the scan input",
        "function automatic void read_outputs();",
    ]
    for chain in chains:
        for position, flop in enumerate(chain["flops"]):
            lines.append(f"  flop_qn[{chain['chain']}][{position}] = {args.instance}.{escaped(flop)}.QN;")
    lines.append("endfunction")
    lines += group_reader("read_data", "flop_d", "D", chains, args.instance,
                          "Data input of the scan flip-flops of one shift clock")
    lines += group_reader("read_clocks", "flop_clk", "CLK", chains, args.instance,
                          "Clock pin of the scan flip-flops of one shift clock")

    with open(args.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"{len(chains)} chains, {sum(lengths)} flip-flops, lengths {min(lengths)} to {max(lengths)}")


if __name__ == "__main__":
    main()
