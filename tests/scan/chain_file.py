# ============================================================================
# chain_file.py: scan chains from a scan DEF or stitch plan
# ============================================================================
"""Scan chains from a scan DEF or from the stitch plan."""

import json
import re
import sys


def fail(path, message):
    sys.exit(f"{path}: {message}")


# ----------------------------------------------------------------------------
# Stitch plan
# ----------------------------------------------------------------------------
# The stitch plan is written before any buffer goes on a scan path, so the
# flip-flops alone invert.
def read_plan(path):
    chains = []
    for entry in json.load(open(path)):
        if entry["inverted"] != bool(entry["length"] % 2):
            fail(path, f"chain {entry['chain']}: inversion flag does not follow its length")
        if entry["length"] != len(entry["flops"]):
            fail(path, f"chain {entry['chain']}: length {entry['length']} but {len(entry['flops'])} flip-flops")
        chains.append({
            "chain": entry["chain"], "scan_in": entry["scan_in"], "scan_out": entry["scan_out"],
            "clock": entry["clock"], "flops": entry["flops"],
            "parity": [position % 2 for position in range(entry["length"])],
            "inverted": entry["inverted"],
        })
    return chains


# ----------------------------------------------------------------------------
# Scan DEF
# ----------------------------------------------------------------------------
def def_tokens(path):
    """Tokens of the SCANCHAINS section, each with the comment of its line."""
    tokens = []
    inside = False
    for number, line in enumerate(open(path), 1):
        code, _, comment = line.partition("#")
        words = code.split()
        if words[:1] == ["SCANCHAINS"]:
            inside = True
        elif words[:2] == ["END", "SCANCHAINS"]:
            return tokens
        elif inside:
            tokens += [(word, comment.split(), number) for word in words]
    fail(path, "no complete SCANCHAINS section")


def parity_of(path, comment, number):
    if not comment or comment[0] not in ("0", "1"):
        fail(path, f"line {number}: no inversion parity in its comment")
    return int(comment[0])


def read_scan_def(path):
    tokens = def_tokens(path)
    chains = []
    index = 0

    def take():
        nonlocal index
        if index == len(tokens):
            fail(path, "SCANCHAINS ends inside a chain")
        index += 1
        return tokens[index - 1]

    while index < len(tokens):
        word, _, number = take()
        if word != "-":
            fail(path, f"line {number}: '{word}' where a chain should start")
        chain = {"name": take()[0], "flops": [], "parity": [], "clock": None}
        word, comment, number = take()
        while word != ";":
            if word != "+":
                fail(path, f"line {number}: '{word}' in chain {chain['name']}")
            keyword, comment, number = take()
            if keyword == "PARTITION":
                chain["clock"] = take()[0]
                word, comment, number = take()
                if word == "MAXBITS":
                    take()
                    word, comment, number = take()
            elif keyword in ("START", "STOP"):
                if take()[0] != "PIN":
                    fail(path, f"line {number}: chain {chain['name']} does not {keyword.lower()} at a pin")
                pin, comment, number = take()
                chain["scan_in" if keyword == "START" else "scan_out"] = pin
                if keyword == "STOP":
                    chain["inverted"] = bool(parity_of(path, comment, number))
                word, comment, number = take()
            elif keyword == "ORDERED":
                word, comment, number = take()
                while word not in ("+", ";"):
                    chain["flops"].append(word.replace("\\", ""))
                    chain["parity"].append(parity_of(path, comment, number))
                    word, comment, number = take()
                    while word == "(":
                        while take()[0] != ")":
                            pass
                        word, comment, number = take()
            else:
                fail(path, f"line {number}: {keyword} in chain {chain['name']} is not read")
        for key in ("scan_in", "scan_out", "inverted", "clock"):
            if key not in chain or chain[key] is None:
                fail(path, f"chain {chain['name']} has no {key.replace('_', '-')}")
        match = re.fullmatch(r"test_scan_in\[(\d+)\]", chain["scan_in"])
        if not match:
            fail(path, f"chain {chain['name']} starts at {chain['scan_in']}")
        chain["chain"] = int(match.group(1))
        chains.append(chain)
    return chains


def read_chains(path):
    """Chains with their ports, clock, flip-flops in shift order, the parity
    at each flip-flop's scan input and the parity at the scan-out pin."""
    return read_scan_def(path) if path.endswith(".def") else read_plan(path)
