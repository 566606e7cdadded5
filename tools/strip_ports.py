#!/usr/bin/env python3
# ============================================================================
# strip_ports.py: netlist copy without the named output ports
# ============================================================================
"""Copy a flat gate netlist, leaving out output ports and opening their drivers."""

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()
    text = open(args.netlist).read()
    for port in args.port:
        text = strip(text, port)
        if re.search(rf"\b{re.escape(port)}\b", text):
            raise SystemExit(f"strip_ports: {port} is still named in {args.output}")
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
