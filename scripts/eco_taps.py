#!/usr/bin/env python3
# ============================================================================
# eco_taps.py: find the nets that an ECO taps, by simulation
# ============================================================================
"""Finds the nets of a routed netlist that carry the exit's c6 TTL byte, its
held decrement and the drop and valid inputs of the port bank.

Synthesis keeps register names but not the names of combinational nets, so
every net of the netlist is simulated on random register states and compared
with the values that the RTL's equations give from the same registers. A net
whose value equals a wanted signal, or its complement, on every state is a
tap. Signals that no net carries, or that more than one unrelated net
carries, are reported as such.
"""

import argparse
import gzip
import random
import re
import sys

# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------


def read_functions(paths):
    """Output pin functions of every combinational cell, as Python source."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            start = cell.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                continue
            outputs = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                function = re.match(r"[^{}]*?function\s*:\s*\"([^\"]+)\"", pin_body, re.S)
                if function and re.search(r"direction\s*:\s*output", pin_body.split("timing")[0]):
                    outputs[pin.group(1)] = to_python(function.group(1))
            if outputs:
                functions[name] = outputs
    return functions


def to_python(expression):
    """Liberty boolean syntax to a Python expression over the pin names."""
    text = expression.replace("'", " NOT_AFTER ")
    tokens = re.findall(r"\w+|[!()&|^*+]|NOT_AFTER", text)
    out = []
    for token in tokens:
        if token == "!":
            out.append("~")
        elif token in ("&", "*"):
            out.append("&")
        elif token in ("|", "+"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token in "()":
            out.append(token)
        elif token == "NOT_AFTER":
            raise ValueError(f"postfix negation in {expression}")
        elif token in ("0", "1"):
            out.append("ZERO" if token == "0" else "ONES")
        else:
            out.append(f"v['{token}']")
    return " ".join(out)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------


def read_netlist(path):
    """Instances as (cell, name, {pin: net}) and the module's ports."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    instances = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]]+)?\s*\)", pins):
            if pin.group(2):
                connections[pin.group(1)] = pin.group(2).strip()
        instances.append((cell, name.strip(), connections))
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M)
    inputs = []
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            inputs += [f"{match.group(4)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            inputs.append(match.group(4))
    return instances, assigns, inputs


def register_name(name):
    """u_exit.u_plan6.q[25] from \\u_exit.u_plan6.q[25]$_DFF_P_"""
    return name.lstrip("\\").split("$")[0]


# ----------------------------------------------------------------------------
# RTL equations of the exit's c6 and c7 stages
# ----------------------------------------------------------------------------

PLAN = {"source": (0, 6), "source_outer": (6, 1), "source_zero": (7, 1), "source_lane": (8, 2),
        "source_tag": (10, 1), "inner_out": (11, 6), "inner_in": (17, 6), "pop": (23, 1),
        "push": (24, 1), "dec": (25, 1), "copy_out": (26, 1), "copy_in": (27, 1)}
CONTEXT = {"port_valid": 72, "group_valid": 105, "queue_valid": 138, "push_value": 139}


def field(bits, prefix, low, width):
    value = 0
    for bit in range(width):
        value |= bits[f"{prefix}[{low + bit}]"] << bit
    return value


def expected(bits):
    """Wanted signals of one register state, from the RTL's equations."""
    plan = {key: field(bits, "u_exit.u_plan6.q", low, width) for key, (low, width) in PLAN.items()}
    header = [field(bits, "u_apply.u_header6.q", 8 * byte, 8) for byte in range(64)]
    outer = 0
    for index in range(64):
        if bits[f"u_exit.outer_hot[{index}]"]:
            outer = header[63 - index]
    push_value = field(bits, "u_context.u_context6.q", CONTEXT["push_value"], 32)
    if plan["source_tag"]:
        ttl = (push_value >> (24 - 8 * plan["source_lane"])) & 0xFF
    elif plan["source_zero"]:
        ttl = 0
    elif plan["source_outer"]:
        ttl = outer
    else:
        ttl = header[63 - plan["source"]]
    ttl_less = 0 if ttl == 0 else ttl - 1
    wanted = {}
    for bit in range(8):
        wanted[f"ttl[{bit}]"] = (ttl >> bit) & 1
        wanted[f"ttl_less[{bit}]"] = (ttl_less >> bit) & 1
    wanted["ttl_low"] = int(ttl <= 1)
    wanted["dec"] = plan["dec"]
    wanted["expired6"] = int(plan["dec"] and ttl <= 1)

    illegal = bits["illegal7"]
    port_valid = bits[f"u_context.u_context7.q[{CONTEXT['port_valid']}]"]
    group_valid = bits[f"u_context.u_context7.q[{CONTEXT['group_valid']}]"]
    queue_valid = bits[f"u_context.u_context7.q[{CONTEXT['queue_valid']}]"]
    run = int(not illegal)
    wanted["drop7"] = int(illegal or (not port_valid and not group_valid))
    wanted["port_valid7"] = int(run and port_valid and not group_valid)
    wanted["group_valid7"] = int(run and group_valid)
    wanted["queue_valid7"] = int(run and queue_valid)
    return wanted


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--illegal7", required=True,
                        help="register of the c7 illegal-goto flag, as the netlist names it")
    parser.add_argument("--states", type=int, default=512)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    instances, assigns, inputs = read_netlist(args.netlist)
    count = args.states
    ones = (1 << count) - 1
    rng = random.Random(args.seed)

    # Register outputs and inputs take random states. Header and tag bytes
    # are small half of the time, so that TTLs of 0 and 1 are common.
    value = {"1'b0": 0, "1'b1": ones}
    registers = {}
    drivers = {}
    for cell, name, pins in instances:
        if cell.startswith(("SDFH", "DFFH")):
            registers[register_name(name)] = pins
        elif cell not in functions:
            for pin, net in pins.items():
                if pin not in ("CLK", "GCLK") and net not in value:
                    value[net] = rng.getrandbits(count)
        else:
            for pin in functions[cell]:
                if pin in pins:
                    drivers[pins[pin]] = (cell, name, pins)
    small = {}
    bits = {}
    for register, pins in registers.items():
        state = rng.getrandbits(count)
        group = re.match(r"(u_apply\.u_header6\.q|u_context\.u_context6\.q)\[(\d+)\]", register)
        if group:
            byte_key = (group.group(1), int(group.group(2)) // 8)
            if byte_key not in small:
                small[byte_key] = (rng.getrandbits(count), rng.getrandbits(count))
            mask, low_bit = small[byte_key]
            position = int(group.group(2)) % 8
            if position == 0:
                state = (state & ~mask) | (low_bit & mask)
            elif position == 1:
                state = (state & ~mask) | (rng.getrandbits(count) & mask & ~low_bit)
            else:
                state &= ~mask
            state &= ones
        bits[register] = state
        if "QN" in pins:
            value[pins["QN"]] = ~state & ones
        if "Q" in pins:
            value[pins["Q"]] = state
    for port in inputs:
        value.setdefault(port, rng.getrandbits(count))
    bits["illegal7"] = bits[register_name(args.illegal7)]

    # Combinational nets in an order found by depth-first search
    sys.setrecursionlimit(100000)
    evaluated = dict(value)
    for left, right in assigns:
        drivers.setdefault(left, ("assign", right, {}))

    def evaluate(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in evaluated:
                stack.pop()
                continue
            if top not in drivers:
                evaluated[top] = rng.getrandbits(count)
                stack.pop()
                continue
            cell, name, pins = drivers[top]
            if cell == "assign":
                if name in evaluated:
                    evaluated[top] = evaluated[name]
                    stack.pop()
                else:
                    stack.append(name)
                continue
            missing = [pins[pin] for pin in pins if pins[pin] not in evaluated
                       and pin not in functions[cell]]
            if missing:
                stack.extend(missing)
                continue
            env = {pin: evaluated[net_name] for pin, net_name in pins.items() if pin not in functions[cell]}
            for pin, function in functions[cell].items():
                if pin in pins:
                    result = eval(function, {"v": env, "ZERO": 0, "ONES": ones})
                    evaluated[pins[pin]] = result & ones
            stack.pop()
        return evaluated[net]

    for net in list(drivers):
        evaluate(net)

    # Wanted signals state by state
    wanted = {}
    for index in range(count):
        state = {name: (word >> index) & 1 for name, word in bits.items()}
        for key, bit in expected(state).items():
            wanted[key] = wanted.get(key, 0) | (bit << index)

    by_value = {}
    for net, word in evaluated.items():
        by_value.setdefault(word, []).append(net)
    taps = {}
    for key, word in wanted.items():
        if word in (0, ones):
            sys.exit(f"eco taps: {key} is constant on every state, so it can't be told apart")
        taps[key] = {"true": sorted(by_value.get(word, [])), "complement": sorted(by_value.get(~word & ones, []))}

    # D pins of the port bank's drop and valid bits, for the report
    port = {}
    for bit, key in ((99, "drop7"), (98, "port_valid7"), (65, "group_valid7"), (32, "queue_valid7")):
        pins = registers.get(f"u_exit.u_port.q[{bit}]")
        if pins is None:
            sys.exit(f"eco taps: no register u_exit.u_port.q[{bit}]")
        port[key] = pins["D"]

    # One line a net: signal, polarity, and the net's name in the layout
    with open(args.out, "w") as handle:
        handle.write(f"# eco_taps.py: {count} random register states, seed {args.seed}\n")
        for key in wanted:
            for polarity in ("true", "complement"):
                for net in taps[key][polarity]:
                    handle.write(f"{key} {polarity} {net.lstrip(chr(92))}\n")
    for key in wanted:
        print(f"{key:14s} true {len(taps[key]['true']):3d} complement {len(taps[key]['complement']):3d}  "
              f"{' '.join(taps[key]['true'][:3])} / {' '.join(taps[key]['complement'][:3])}")
    faults = 0
    for key, net in port.items():
        matched = net in taps[key]["true"]
        faults += not matched
        print(f"port bank D of {key}: {net} {'matches' if matched else 'DOES NOT match'}")
    if faults:
        sys.exit(f"eco taps: {faults} port bank D pins do not carry the RTL's signals")


if __name__ == "__main__":
    main()
