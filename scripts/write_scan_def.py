#!/usr/bin/env python3
# ============================================================================
# write_scan_def.py: scan DEF and scan protocol from the netlist
# ============================================================================
"""Trace the scan chains of a netlist and write its scan DEF and protocol."""

import argparse
import fnmatch
import gzip
import hashlib
import json
import pathlib
import re
import sys
import textwrap

MAX_ERRORS = 20


class TraceError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
# Liberty precedence: inversion, then XOR, then AND (also by juxtaposition),
# then OR.
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for name, constant, symbol in FUNCTION_TOKEN.findall(text.strip()):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", constant == "1"))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        terms = [conjunction()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(conjunction())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def conjunction():
        terms = [exclusive()]
        while peek() in (("op", "*"), ("op", "&")) or peek()[0] in ("name", "const") \
                or peek() in (("op", "!"), ("op", "(")):
            if peek()[0] == "op" and peek()[1] in "*&":
                take()
            terms.append(exclusive())
        return ("and", terms) if len(terms) > 1 else terms[0]

    def exclusive():
        terms = [unary()]
        while peek() == ("op", "^"):
            take()
            terms.append(unary())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def unary():
        if peek() == ("op", "!"):
            take()
            return ("not", unary())
        node = primary()
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def primary():
        kind, value = take() if position < len(tokens) else ("end", None)
        if kind == "name":
            return ("name", value)
        if kind == "const":
            return ("const", value)
        if (kind, value) == ("op", "("):
            node = disjunction()
            if take() != ("op", ")"):
                raise TraceError(f"unbalanced Liberty function '{text}'")
            return node
        raise TraceError(f"cannot read Liberty function '{text}'")

    tree = disjunction()
    if position != len(tokens):
        raise TraceError(f"cannot read Liberty function '{text}'")
    return tree


def evaluate(tree, values):
    kind, value = tree
    if kind == "name":
        if value not in values:
            raise TraceError(f"Liberty function uses {value}, which has no value here")
        return values[value]
    if kind == "const":
        return value
    if kind == "not":
        return not evaluate(value, values)
    results = [evaluate(term, values) for term in value]
    if kind == "and":
        return all(results)
    if kind == "or":
        return any(results)
    return sum(results) % 2 == 1


def names_in(tree):
    kind, value = tree
    if kind == "name":
        return {value}
    if kind == "const":
        return set()
    if kind == "not":
        return names_in(value)
    return set().union(*(names_in(term) for term in value))


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------
LIBERTY_GROUP     = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
LIBERTY_ATTRIBUTE = re.compile(r"^\s*(direction|function|next_state|clocked_on)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        cell = pin = None
        with opener(path, "rt") as file:
            for line in file:
                group = LIBERTY_GROUP.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    parent = stack[-1] if stack else None
                    stack.append(kind)
                    if kind == "cell" and parent == "library":
                        cell = cells.setdefault(name, {"pins": {}, "ff": None})
                    elif kind in ("pin", "bus") and parent == "cell":
                        pin = cell["pins"].setdefault(name, {})
                    elif kind == "ff" and parent == "cell":
                        state, inverse = [part.strip() for part in name.split(",")]
                        cell["ff"] = {"state": state, "inverse": inverse}
                else:
                    attribute = LIBERTY_ATTRIBUTE.match(line)
                    if attribute and stack:
                        key, value = attribute.groups()
                        if stack[-1] in ("pin", "bus") and len(stack) >= 2 and stack[-2] == "cell":
                            pin[key] = value.strip()
                        elif stack[-1] == "ff":
                            cell["ff"][key] = value.strip()
                    stack += ["group"] * line.count("{")
                closes = line.count("}")
                if closes > len(stack):
                    raise TraceError(f"{path}: unbalanced groups")
                del stack[len(stack) - closes:]
        if stack:
            raise TraceError(f"{path}: unbalanced groups at the end")
    return cells


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
NETLIST_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBhHdDoO][\w]+|\d+)|(\S)")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)^\s*//.*$", " ", text)
        self.tokens = NETLIST_TOKEN.findall(text)
        self.position = 0
        self.ports = {}
        self.instances = {}
        self.net_pins = {}
        self.parse()

    def word(self):
        escaped, name, number, symbol = self.tokens[self.position]
        self.position += 1
        return escaped or name or number or symbol

    def peek(self):
        escaped, name, number, symbol = self.tokens[self.position]
        return escaped or name or number or symbol

    def expect(self, symbol):
        found = self.word()
        if found != symbol:
            raise TraceError(f"netlist: expected '{symbol}' but found '{found}' at token {self.position}")

    def skip_statement(self):
        while self.word() != ";":
            pass

    def range_bits(self):
        if self.peek() != "[":
            return None
        self.expect("[")
        high = int(self.word())
        self.expect(":")
        low = int(self.word())
        self.expect("]")
        return list(range(min(high, low), max(high, low) + 1))

    def connection(self):
        """Nets on an instance pin, most significant first, or [] if open."""
        parts = []
        depth = 0
        while not (self.peek() == ")" and depth == 0):
            token = self.word()
            if token in ("(", "{"):
                depth += 1
            elif token in (")", "}"):
                depth -= 1
            parts.append(token)
        if parts[:1] == ["{"] and parts[-1:] == ["}"]:
            parts = parts[1:-1]
        nets = []
        for item in " ".join(parts).split(" , "):
            words = item.split()
            if not words:
                continue
            if len(words) == 4 and words[1] == "[" and words[3] == "]":
                nets.append(f"{words[0]}[{words[2]}]")
            elif len(words) == 1:
                nets.append(words[0])
            else:
                raise TraceError(f"netlist: cannot read the connection '{item}'")
        return nets

    def parse(self):
        while self.position < len(self.tokens):
            keyword = self.word()
            if keyword == "module":
                self.word()
                self.skip_statement()
            elif keyword in ("input", "output", "inout"):
                bits = self.range_bits()
                while True:
                    name = self.word()
                    for net in ([name] if bits is None else [f"{name}[{bit}]" for bit in bits]):
                        self.ports[net] = keyword
                    if self.word() == ";":
                        break
            elif keyword in ("wire", "supply0", "supply1", "tri"):
                self.skip_statement()
            elif keyword == "assign":
                raise TraceError("netlist: an assign statement, which the trace does not follow")
            elif keyword == "endmodule":
                break
            else:
                self.instance(keyword)

    def instance(self, cell):
        if self.peek() == "#":
            raise TraceError(f"netlist: parameters on an instance of {cell}")
        name = self.word()
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.word()
            self.expect("(")
            nets = self.connection()
            self.expect(")")
            for index, net in enumerate(nets):
                bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                pins[bit] = net
                self.net_pins.setdefault(net, []).append((name, bit))
            if self.peek() == ",":
                self.word()
        self.expect(")")
        self.expect(";")
        self.instances[name] = (cell, pins)


# ----------------------------------------------------------------------------
# Cell roles
# ----------------------------------------------------------------------------
class Library:
    def __init__(self, cells):
        self.cells = cells
        self.roles = {}

    def cell(self, master):
        if master not in self.cells:
            raise TraceError(f"no Liberty view of cell {master}")
        return self.cells[master]

    def direction(self, master, pin):
        pins = self.cell(master)["pins"]
        pin = pin if pin in pins else re.sub(r"\[\d+\]$", "", pin)
        if pin not in pins or "direction" not in pins[pin]:
            raise TraceError(f"cell {master} has no pin {pin} in its Liberty view")
        return pins[pin]["direction"]

    def signal_pins(self, master, direction):
        return sorted(name for name, pin in self.cell(master)["pins"].items()
                      if pin.get("direction") == direction)

    def role(self, master):
        """Kind, scan input, output, inversion and active edge of a cell."""
        if master in self.roles:
            return self.roles[master]
        cell = self.cell(master)
        inputs = self.signal_pins(master, "input")
        outputs = self.signal_pins(master, "output")
        role = ("other", None, None, None, None)
        if cell["ff"] is None and len(inputs) == 1 and len(outputs) == 1:
            function = cell["pins"][outputs[0]].get("function")
            if function:
                tree = parse_function(function)
                low = evaluate(tree, {inputs[0]: False})
                high = evaluate(tree, {inputs[0]: True})
                if low != high:
                    role = ("buffer" if high else "inverter", inputs[0], outputs[0], low, None)
        elif cell["ff"] is not None and "SI" in inputs and "SE" in inputs and len(outputs) == 1:
            role = self.scan_flop_role(master, cell, inputs, outputs[0])
        self.roles[master] = role
        return role

    def scan_flop_role(self, master, cell, inputs, output):
        ff = cell["ff"]
        if "next_state" not in ff or "clocked_on" not in ff:
            raise TraceError(f"scan flop {master} has no next_state or clocked_on")
        next_state = parse_function(ff["next_state"])
        clock = parse_function(ff["clocked_on"])
        output_function = parse_function(cell["pins"][output].get("function", ""))
        others = sorted(names_in(next_state) - {"SE", "SI"})
        followed = set()
        for mask in range(1 << len(others)):
            values = {name: bool(mask >> bit & 1) for bit, name in enumerate(others)}
            for scan_bit in (False, True):
                state = evaluate(next_state, {**values, "SE": True, "SI": scan_bit})
                out = evaluate(output_function, {ff["state"]: state, ff["inverse"]: not state})
                followed.add(out == scan_bit)
        if len(followed) != 1:
            raise TraceError(f"scan flop {master}: {output} does not follow SI in shift")
        clock_pins = sorted(names_in(clock))
        if len(clock_pins) != 1:
            raise TraceError(f"scan flop {master} is clocked on '{ff['clocked_on']}'")
        edge = "rise" if evaluate(clock, {clock_pins[0]: True}) else "fall"
        return ("scan flop", "SI", output, not followed.pop(), edge)


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
class Tracer:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.visited = set()
        self.enables = {}

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def pin_net(self, instance, pin):
        return self.netlist.instances[instance][1].get(pin)

    def driver(self, net):
        if net is None:
            raise TraceError("an unconnected input")
        if re.fullmatch(r"\d+'[sS]?[bB][01]+|[01]", net):
            raise TraceError(f"a constant {net}")
        drivers = [(instance, pin) for instance, pin in self.netlist.net_pins.get(net, [])
                   if self.library.direction(self.master(instance), pin) != "input"]
        if self.netlist.ports.get(net) == "input":
            drivers.append(("port", net))
        if not drivers:
            raise TraceError(f"net {net} has no driver")
        if len(drivers) > 1:
            raise TraceError(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    def back(self, net):
        """Walk up from a net through buffers and inverters.

        Returns the source (instance and pin, or port), the cells passed in
        shift order, the nets passed and the number of inversions."""
        passed = []
        nets = []
        inversions = 0
        while True:
            nets.append(net)
            instance, pin = self.driver(net)
            if instance == "port":
                break
            kind, input_pin, output_pin, inverting, _ = self.library.role(self.master(instance))
            if kind not in ("buffer", "inverter") or pin != output_pin:
                break
            passed.append(instance)
            inversions += inverting
            if len(passed) > 64:
                raise TraceError(f"more than 64 buffers in a row before net {net}")
            net = self.pin_net(instance, input_pin)
        return (instance, pin), passed[::-1], nets, inversions % 2

    def scan_out_gate(self, gate, test_mode):
        master = self.master(gate)
        inputs = self.library.signal_pins(master, "input")
        outputs = self.library.signal_pins(master, "output")
        if len(inputs) != 2 or len(outputs) != 1:
            raise TraceError(f"{gate} ({master}) is not a two-input scan-out gate")
        mode_pins = []
        for pin in inputs:
            try:
                source, _, _, inversions = self.back(self.pin_net(gate, pin))
            except TraceError:
                continue
            if source == ("port", test_mode):
                mode_pins.append((pin, inversions))
        if len(mode_pins) != 1:
            raise TraceError(f"{gate} ({master}) does not take {test_mode} on exactly one input")
        mode_pin, mode_inversions = mode_pins[0]
        data_pin = next(pin for pin in inputs if pin != mode_pin)
        tree = parse_function(self.library.cell(master)["pins"][outputs[0]]["function"])
        levels = {}
        for mode in (False, True):
            pin_level = mode != bool(mode_inversions)
            levels[mode] = [evaluate(tree, {mode_pin: pin_level, data_pin: data}) for data in (False, True)]
        if levels[False][0] != levels[False][1]:
            raise TraceError(f"{gate} ({master}) lets the chain through with {test_mode} low")
        if levels[True][0] == levels[True][1]:
            raise TraceError(f"{gate} ({master}) blocks the chain with {test_mode} high")
        return data_pin, outputs[0], levels[True][0]

    def enable_check(self, flop, scan_enable):
        net = self.pin_net(flop, "SE")
        if net not in self.enables:
            try:
                source, _, _, inversions = self.back(net)
                self.enables[net] = source == ("port", scan_enable) and not inversions
            except TraceError:
                self.enables[net] = False
        if not self.enables[net]:
            raise TraceError(f"{flop} SE does not follow {scan_enable}")

    def chain(self, number, test_mode):
        """Trace one chain from its scan-out port back to its scan-in port."""
        scan_in = f"test_scan_in[{number}]"
        scan_out = f"test_scan_out[{number}]"
        if self.netlist.ports.get(scan_out) != "output":
            raise TraceError(f"no output port {scan_out}")

        (gate, gate_pin), out_cells, out_nets, out_inversions = self.back(scan_out)
        if gate == "port":
            raise TraceError(f"{scan_out} is driven straight from port {gate_pin}")
        data_pin, output_pin, gate_inversion = self.scan_out_gate(gate, test_mode)
        if gate_pin != output_pin:
            raise TraceError(f"{scan_out} is driven by pin {gate_pin} of {gate}")

        hops = []
        net = self.pin_net(gate, data_pin)
        target = (gate, data_pin)
        while True:
            try:
                source, passed, nets, inversions = self.back(net)
            except TraceError as error:
                raise TraceError(f"in front of {target[0]} {target[1]}: {error}") from None
            hops.append({"target": target, "cells": passed, "nets": nets, "inversions": inversions})
            instance, pin = source
            if instance == "port":
                if pin != scan_in:
                    raise TraceError(f"ends at port {pin}, not at {scan_in}")
                break
            kind, input_pin, output_pin, _, _ = self.library.role(self.master(instance))
            if kind != "scan flop" or pin != output_pin:
                raise TraceError(f"passes {instance} ({self.master(instance)}) at pin {pin}, "
                                 f"which is neither a buffer, an inverter nor a scan flop")
            if instance in self.visited:
                raise TraceError(f"meets {instance} a second time")
            self.visited.add(instance)
            self.enable_check(instance, "test_scan_en")
            target = (instance, input_pin)
            net = self.pin_net(instance, input_pin)
        hops.reverse()

        elements = []
        parity = 0
        for hop, following in zip(hops, hops[1:] + [None]):
            parity ^= hop["inversions"]
            flop, input_pin = hop["target"]
            if following is None:
                break
            kind, _, output_pin, inverting, edge = self.library.role(self.master(flop))
            elements.append({"name": flop, "master": self.master(flop), "in": input_pin,
                             "out": output_pin, "parity": parity, "cells": hop["cells"], "edge": edge})
            parity ^= inverting
        parity ^= gate_inversion ^ out_inversions
        return {"chain": number, "scan_in": scan_in, "scan_out": scan_out, "elements": elements,
                "gate": gate, "gate_master": self.master(gate), "gate_cells": hops[-1]["cells"],
                "out_cells": out_cells, "parity": parity,
                "hops": hops, "out_nets": out_nets}


def fork_faults(tracer, chains):
    """Scan inputs fed from a chain's path other than the next element."""
    faults = []
    owner = {}
    for chain in chains:
        for hop in chain["hops"]:
            for net in hop["nets"]:
                if net in owner:
                    faults.append(f"net {net} carries chain {owner[net]} and chain {chain['chain']}")
                owner[net] = chain["chain"]
                for instance, pin in tracer.netlist.net_pins.get(net, []):
                    if pin != "SI" or (instance, pin) == hop["target"]:
                        continue
                    if tracer.library.role(tracer.master(instance))[0] == "scan flop":
                        faults.append(f"chain {chain['chain']} forks: net {net} also feeds {instance} SI")
    return faults


# ----------------------------------------------------------------------------
# Cross-checks
# ----------------------------------------------------------------------------
def plan_faults(chains, plan):
    faults = []
    planned = {entry["chain"]: entry for entry in plan}
    if sorted(planned) != [chain["chain"] for chain in chains]:
        faults.append(f"the stitch plan has chains {sorted(planned)}, the netlist {len(chains)} chains")
    for chain in chains:
        entry = planned.get(chain["chain"])
        if entry is None:
            continue
        flops = [element["name"] for element in chain["elements"]]
        if (entry["scan_in"], entry["scan_out"]) != (chain["scan_in"], chain["scan_out"]):
            faults.append(f"chain {chain['chain']}: the plan gives ports {entry['scan_in']} and {entry['scan_out']}")
        if flops != entry["flops"]:
            position = next((index for index, (found, wanted) in enumerate(zip(flops, entry["flops"]))
                             if found != wanted), min(len(flops), len(entry["flops"])))
            found = flops[position] if position < len(flops) else "the chain end"
            wanted = entry["flops"][position] if position < len(entry["flops"]) else "the chain end"
            faults.append(f"chain {chain['chain']}: {len(flops)} flops against {len(entry['flops'])} in the "
                          f"stitch plan, first difference at position {position}: {found} where the plan "
                          f"has {wanted}")
        if entry["clock"] != f"shift_clk{chain['chain'] // 4}":
            faults.append(f"chain {chain['chain']}: the plan puts it on {entry['clock']}")
    return faults


def def_names(path, sections=("COMPONENTS", "PINS")):
    """Component masters and pin names of a DEF, read up to its nets."""
    components = {}
    pins = set()
    section = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] in sections and len(words) >= 2 and words[1].isdigit():
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                sections = tuple(name for name in sections if name != section)
                section = None
                if not sections:
                    break
            elif section == "COMPONENTS" and words[0] == "-":
                components[words[1]] = words[2]
            elif section == "PINS" and words[0] == "-":
                pins.add(words[1])
    if sections:
        raise TraceError(f"{path}: no {' or '.join(sections)} section")
    return components, pins


def def_name(name):
    return re.sub(r"([\[\]/])", r"\\\1", name)


def layout_faults(chains, path):
    components, pins = def_names(path)
    faults = []
    for chain in chains:
        for port in (chain["scan_in"], chain["scan_out"]):
            if port not in pins:
                faults.append(f"{path}: no pin {port}")
        for element in chain["elements"]:
            master = components.get(def_name(element["name"]))
            if master != element["master"]:
                faults.append(f"{path}: component {def_name(element['name'])} is {master}, "
                              f"the netlist has {element['master']}")
    return faults


# ----------------------------------------------------------------------------
# Scan DEF
# ----------------------------------------------------------------------------
def write_scan_def(path, design, chains, clocks, source):
    width = max(len(def_name(element["name"])) for chain in chains for element in chain["elements"])
    lines = [
        "# " + "=" * 76,
        f"# {path.name}: scan chains of {design}",
        "# " + "=" * 76,
        f"# Traced from {source}.",
        "# DEF has no inversion keyword. The comment at the end of each element",
        "# gives the inversion parity at its scan input, 1 where the bit there is",
        "# the inverse of the bit driven on the chain's scan-in pin, and then the",
        "# buffers and inverters in front of that input. The comment on the STOP",
        "# line gives the parity at the scan-out pin, and the cells between the",
        "# last flip-flop and that pin.",
        "",
        "VERSION 5.8 ;",
        "NAMESCASESENSITIVE ON ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        f"DESIGN {design} ;",
        "",
        f"SCANCHAINS {len(chains)} ;",
    ]
    for chain in chains:
        elements = chain["elements"]
        inverted = "inverting" if chain["parity"] else "not inverting"
        lines += [
            "",
            f"# chain {chain['chain']}: {clocks[chain['chain']]}, {len(elements)} flip-flops, {inverted}",
            f"- chain_{chain['chain']}",
            f"  + PARTITION {clocks[chain['chain']]}",
            f"  + START PIN {chain['scan_in']}",
            "  + ORDERED",
        ]
        for element in elements:
            note = " ".join([str(element["parity"])] + element["cells"])
            lines.append(f"      {def_name(element['name']):<{width}} ( IN {element['in']} ) "
                         f"( OUT {element['out']} ) # {note}")
        note = " ".join([str(chain["parity"])] + chain["gate_cells"] + [chain["gate"]] + chain["out_cells"])
        lines += [f"  + STOP PIN {chain['scan_out']} # {note}", "  ;"]
    lines += ["", "END SCANCHAINS", "", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Scan protocol
# ----------------------------------------------------------------------------
SPECIFICATION = "Sugarbird-AXE Specification"
INTEGRATION   = "Sugarbird-AXE Integration Notes"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(f"{str(cell):<{width}}" for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def paragraph(text):
    return textwrap.wrap(" ".join(text.split()), 76, break_on_hyphens=False) + [""]


def path_cells(chain):
    return [cell for element in chain["elements"] for cell in element["cells"]] \
        + chain["gate_cells"] + chain["out_cells"]


def heading(text, rule):
    return [text, rule * len(text), ""]


def write_protocol(path, design, chains, clocks, source, scan_def, unstitched):
    rows = []
    for chain in chains:
        cells = len(path_cells(chain))
        edge = chain["elements"][0]["edge"]
        rows.append([chain["chain"], f"``{chain['scan_in']}``", f"``{chain['scan_out']}``",
                     f"``{clocks[chain['chain']]}``", "rising" if edge == "rise" else "falling",
                     len(chain["elements"]), chain["parity"], cells])
    lengths = [len(chain["elements"]) for chain in chains]
    title = "Sugarbird-AXE Scan Protocol"
    lines = [".. " + "=" * 75, f".. {path.name}: scan test protocol of {design}", ".. " + "=" * 75, "",
             "=" * len(title), title, "=" * len(title), ""]
    lines += paragraph(f"""
        The block is fully scanned with {len(chains)} chains that hold {sum(lengths):,} flip-flops,
        four chains on each shift clock. The chain table in section 4 is traced from the netlist
        {source} and agrees with the scan DEF {scan_def}, which lists the flip-flops of each chain
        in shift order.""")

    lines += heading("1. Modes", "=")
    lines += paragraph(f"""
        Scan uses two of the modes that the straps set, shift and capture, with the levels
        in the table below ({SPECIFICATION}, section 6.2 Modes).""")
    lines += table(["Mode", "``test_mode``", "``test_scan_en``", "Clocks"],
                   [["shift", "1", "1", "``test_clk``, shift clocks"],
                    ["capture", "1", "0", "``test_clk``, shift clocks"]]) + [""]
    lines += paragraph(f"""
        The scan outputs are gated by ``test_mode``, so they are constant in the functional
        modes ({SPECIFICATION}, section 9 Design for test).""")

    lines += heading("2. Shift clocks", "=")
    lines += paragraph(f"""
        ``test_clk`` has a period of 2.5 ns. The divider is a 2-bit Johnson counter on
        ``test_clk``, and the four shift clocks of 10.0 ns are its two outputs and their
        inverses. ``shift_clkN`` rises 2.5 N ns after ``shift_clk0``
        ({SPECIFICATION}, section 6.1 Clocks). ``test_scan_in[4N+k]`` and
        ``test_scan_out[4N+k]`` belong to ``shift_clkN``
        ({SPECIFICATION}, section 9 Design for test).""")
    lines += paragraph(f"""
        ``test_phase`` carries ``shift_clk0`` to the tester. The scan pins are timed against
        the shift clocks, so the tester aligns to ``test_phase`` rather than counting
        ``test_clk`` edges ({INTEGRATION}, section 4 Test). ``test_phase`` is on the south
        edge with the other test pins ({SPECIFICATION}, section 10.3 Pins).""")
    lines += paragraph(f"""
        ``test_clk`` must run while ``test_rst_n`` is low, so that the divider and the test
        register port see their reset ({INTEGRATION}, section 4 Test).""")

    lines += heading("3. Changing between shift and capture", "=")
    lines += paragraph(f"""
        ``test_scan_en`` must not change while the shift clocks run, because the four groups
        shift 2.5 ns apart. Between shift and capture the tester stops ``test_clk`` after a
        ``shift_clk3`` rise, changes ``test_scan_en``, waits at least 20 ns for the enable to
        settle at every register, and starts ``test_clk`` again
        ({INTEGRATION}, section 4 Test).""")

    lines += heading("4. Chains", "=")
    lines += paragraph("""
        The table below gives each chain with its ports, its shift clock and the clock edge
        on which its flip-flops shift, as their cell library gives it. A parity of 1 means
        that the bit at the scan-out pin is the inverse of the bit driven on the scan-in pin
        one chain length of shifts earlier. The last column counts the buffers and inverters
        that the layout put on the chain's path. The parity at each flip-flop is given in
        the scan DEF.""")
    lines += table(["Chain", "Scan-in", "Scan-out", "Clock", "Edge", "Length", "Parity",
                    "Buffers and inverters"], rows) + [""]
    lines += paragraph(f"""
        The chains hold {min(lengths)} to {max(lengths)} flip-flops, so a full load takes
        {max(lengths)} shift cycles.""")
    if unstitched:
        lines += paragraph(f"""
            {len(unstitched)} scan flip-flops are spare cells, which stay out of the chains and
            hold no state of the function until an ECO connects them
            ({SPECIFICATION}, section 10.5 Spare cells).""")
    path.write_text("\n".join(lines).rstrip() + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist to trace")
    parser.add_argument("--plan", required=True, help="stitch plan of the placement stage (JSON)")
    parser.add_argument("--liberty", required=True, nargs="+", help="cell libraries")
    parser.add_argument("--def", dest="layout", help="layout DEF whose component names are checked")
    parser.add_argument("--design", default="sugarbird_axe")
    parser.add_argument("--scan-def", required=True, help="scan DEF to write")
    parser.add_argument("--protocol", help="scan protocol to write")
    parser.add_argument("--unstitched", nargs="*", default=[],
                        help="name patterns of scan flops that stay out of the chains (spares)")
    args = parser.parse_args()

    outputs = [pathlib.Path(path) for path in (args.scan_def, args.protocol) if path]
    for path in outputs:
        path.unlink(missing_ok=True)

    faults = []
    try:
        netlist = Netlist(args.netlist)
        library = Library(read_liberty(args.liberty))
        tracer = Tracer(netlist, library)
        numbers = sorted(int(re.fullmatch(r"test_scan_in\[(\d+)\]", port).group(1))
                         for port in netlist.ports if port.startswith("test_scan_in["))
        if not numbers:
            raise TraceError("the netlist has no test_scan_in port")

        # Chains and their faults
        chains = []
        for number in numbers:
            try:
                chains.append(tracer.chain(number, "test_mode"))
            except TraceError as error:
                faults.append(f"chain {number}: {error}")

        faults += fork_faults(tracer, chains)

        # Flip-flops behind a chain that failed were never reached.
        scan_masters = {master for master, cell in library.cells.items()
                        if cell["ff"] is not None and "SI" in cell["pins"]}
        loose = sorted(name for name, (master, _) in netlist.instances.items()
                       if master in scan_masters and name not in tracer.visited)
        unstitched = [name for name in loose
                      if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.unstitched)]
        loose = [name for name in loose if name not in unstitched]
        if len(chains) == len(numbers):
            faults += [f"scan flop {name} is in no chain" for name in loose]
        for chain in chains:
            edges = {element["edge"] for element in chain["elements"]}
            if len(edges) != 1:
                faults.append(f"chain {chain['chain']} mixes clock edges")
            if len(chain["elements"]) < 2:
                faults.append(f"chain {chain['chain']} holds {len(chain['elements'])} flip-flops")

        # Stitch plan and layout names
        plan = json.load(open(args.plan))
        if not faults:
            faults += plan_faults(chains, plan)
        if not faults and args.layout:
            faults += layout_faults(chains, args.layout)
    except (TraceError, OSError, ValueError, KeyError) as error:
        faults.append(str(error))

    if faults:
        for fault in faults[:MAX_ERRORS]:
            print(f"ERROR: {fault}", file=sys.stderr)
        if len(faults) > MAX_ERRORS:
            print(f"ERROR: {len(faults) - MAX_ERRORS} more", file=sys.stderr)
        sys.exit(f"scan chains of {args.netlist} not written, {len(faults)} error"
                 f"{'s' if len(faults) > 1 else ''} above")

    # Views
    clocks = {entry["chain"]: entry["clock"] for entry in plan}
    digest = hashlib.sha256(open(args.netlist, "rb").read()).hexdigest()[:12]
    source = f"{pathlib.Path(args.netlist).name} (SHA-256 {digest})"
    scan_def = pathlib.Path(args.scan_def)
    write_scan_def(scan_def, args.design, chains, clocks, source)
    if args.protocol:
        write_protocol(pathlib.Path(args.protocol), args.design, chains, clocks, source, scan_def.name,
                       unstitched)

    buffered = sum(len(path_cells(chain)) for chain in chains)
    inverting = sum(chain["parity"] for chain in chains)
    print(f"{len(chains)} chains, {len(tracer.visited)} flip-flops, {buffered} buffers and inverters on the "
          f"scan paths, {inverting} chains inverting: {scan_def}")


if __name__ == "__main__":
    main()
