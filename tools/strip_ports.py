#!/usr/bin/env python3
# ============================================================================
# strip_ports.py: netlist copy without the named output ports
# ============================================================================
"""Copy a flat gate netlist, leaving out output ports and opening their drivers,
and naming flip-flops as synthesis names the registers that they carry."""

import argparse
import re


def strip(text, port):
    name = re.escape(port)
    text = re.sub(rf"\(\s*{name}\s*,", "(", text, count=1)
    text = re.sub(rf",\s*{name}\s*(?=[,)])", "", text, count=1)
    text = re.sub(rf"^\s*output\s+(\[[^]]*\]\s*)?{name}\s*;\s*\n", "", text, flags=re.M)
    text = re.sub(rf"^\s*wire\s+(\[[^]]*\]\s*)?{name}\s*;\s*\n", "", text, flags=re.M)
    text = re.sub(rf"\.(\w+)\(\s*{name}(\s*\[\d+\])?\s*\)", r".\1()", text)
    return text


# The checker pairs registers by name. A spare flip-flop that an ECO put to
# use keeps its layout name, so the copy gives it the name that synthesis
# gives the RTL's register.
def rename(text, instance, register):
    pattern = rf"^(\s*\w+\s+){re.escape(instance)}(\s*\()"
    text, count = re.subn(pattern, lambda match: f"{match.group(1)}\\{register}$_DFF_P_ {match.group(2)}",
                          text, count=2, flags=re.M)
    if count != 1:
        raise SystemExit(f"strip_ports: {count} instances named {instance}, not one")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--registers", help="lines of 'instance register' for flip-flops to rename")
    args = parser.parse_args()
    text = open(args.netlist).read()
    for port in args.port:
        text = strip(text, port)
        if re.search(rf"\b{re.escape(port)}\b", text):
            raise SystemExit(f"strip_ports: {port} is still named in {args.output}")
    if args.registers:
        pairs = [line.split() for line in open(args.registers) if line.strip()]
        if not pairs or any(len(pair) != 2 for pair in pairs):
            raise SystemExit(f"strip_ports: {args.registers} must hold lines of 'instance register'")
        for instance, register in pairs:
            text = rename(text, instance, register)
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
