#!/usr/bin/env python3
"""Equal net search

Finds the nets of one module of a synthesized netlist that equal, or invert,
a function of the module's registers, by simulating its gates on random
register and input values. An ECO uses it to find a base net that carries a
term of the new logic, when synthesis has merged that term away.

    scripts/equal_net.py NETLIST MODULE EXPRESSION [--vectors N]

EXPRESSION is Python over the module's registers, each by its RTL name, as
an integer of its bits (for example "credit_pin and egress_count <
egress_limit"). A register's value is read at its flop's output, so QN is
inverted.
"""

import argparse
import random
import re
import sys


def read_module(path, module):
    """Return the module's cells as (master, name, {pin: net})."""
    text = open(path).read()
    start = re.search(r"\nmodule \\?" + re.escape(module) + r"\s*\(", text)
    if start is None:
        sys.exit(f"equal net: module {module} not found in {path}")
    end = text.index("\nendmodule", start.end())
    body = text[start.end():end]
    cells = []
    for master, name, pins in re.findall(r"\n\s+(\w+_ASAP7_75t_\w+)\s+(\\?\S+)\s+\((.*?)\);", body, re.S):
        cells.append((master, name, {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}))
    if not cells:
        sys.exit(f"equal net: module {module} has no cells")
    return cells


def evaluate(master, values):
    """Output of one combinational ASAP7 cell, or None for an unknown kind."""
    kind = re.sub(r"x[0-9p]+f?_ASAP7_75t_\w+$", "", master)
    if kind in ("INV", "BUF", "HB1", "HB2", "HB3", "HB4"):
        return values["A"] ^ (kind == "INV")
    groups = {}
    for pin, value in sorted(values.items()):
        groups.setdefault(pin[0], []).append(value)
    match = re.fullmatch(r"(N?)(AND|OR)\d", kind)
    if match:
        bits = list(values.values())
        result = all(bits) if match.group(2) == "AND" else any(bits)
        return int(result) ^ (match.group(1) == "N")
    match = re.fullmatch(r"(AO|OA)\d+(I?)", kind) or re.fullmatch(r"(AO|OA)I\d+()", kind)
    if match:
        if kind.startswith("AO"):
            result = any(all(group) for group in groups.values())
        else:
            result = all(any(group) for group in groups.values())
        return int(result) ^ ("I" in kind[2:3] or match.group(2) == "I")
    if kind == "XOR2":
        return values["A"] ^ values["B"]
    if kind == "XNOR2":
        return 1 ^ values["A"] ^ values["B"]
    if kind in ("MAJ", "MAJI"):
        return int(sum(values.values()) >= 2) ^ (kind == "MAJI")
    return None


def main():
    parser = argparse.ArgumentParser(description="Find nets equal to a function of a module's registers")
    parser.add_argument("netlist")
    parser.add_argument("module")
    parser.add_argument("expression")
    parser.add_argument("--vectors", type=int, default=400)
    args = parser.parse_args()

    cells = read_module(args.netlist, args.module)
    outputs = ("Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK")

    # Registers by RTL name and bit, read at QN
    registers = {}
    for master, name, pins in cells:
        match = re.fullmatch(r"\\?([A-Za-z_][\w.]*)(?:\[(\d+)\])?\$\S*", name)
        if match and "QN" in pins and ("DFF" in master or "SDF" in master):
            registers.setdefault(match.group(1), {})[int(match.group(2) or 0)] = pins["QN"]

    # Gates in the order of their inputs
    gates = {}
    for master, name, pins in cells:
        if "DFF" in master or "SDF" in master or "ICG" in master or "TIE" in master:
            continue
        out = [pins[pin] for pin in outputs if pin in pins]
        if len(out) == 1:
            gates[out[0]] = (master, name, {pin: net for pin, net in pins.items() if pin not in outputs})
    order = []
    placed = set()

    def visit(net):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in placed or current not in gates:
                continue
            if expanded:
                placed.add(current)
                order.append(current)
                continue
            stack.append((current, True))
            for source in gates[current][2].values():
                if source not in placed:
                    stack.append((source, False))

    for net in gates:
        visit(net)
    sources = {net for gate in gates.values() for net in gate[2].values() if net not in gates}

    # Simulate and compare bit vectors of all vectors at once
    reference = 0
    signatures = dict.fromkeys(order, 0)
    for vector in range(args.vectors):
        values = {net: random.getrandbits(1) for net in sources}
        values.update({"1'h0": 0, "1'h1": 1})
        for net in order:
            master, name, inputs = gates[net]
            result = evaluate(master, {pin: values.get(source, 0) for pin, source in inputs.items()})
            if result is None:
                sys.exit(f"equal net: no model for {master} ({name})")
            values[net] = result
        names = {register: sum((1 - values.get(qn, 0)) << bit for bit, qn in bits.items())
                 for register, bits in registers.items()}
        try:
            target = int(bool(eval(args.expression, {}, names)))
        except NameError as error:
            sys.exit(f"equal net: {error}; registers are {', '.join(sorted(registers))}")
        reference |= target << vector
        for net in order:
            signatures[net] |= values[net] << vector

    everything = (1 << args.vectors) - 1
    if reference in (0, everything):
        sys.exit("equal net: the expression is constant on these vectors, so nothing can be told apart")
    equal = [net for net in order if signatures[net] == reference]
    inverse = [net for net in order if signatures[net] == everything ^ reference]
    print(f"equal net: {len(order)} gate outputs of {args.module} simulated on {args.vectors} vectors")
    for net in equal:
        print(f"equal net: {net} equals it, driven by {gates[net][1]} ({gates[net][0]})")
    for net in inverse:
        print(f"equal net: {net} inverts it, driven by {gates[net][1]} ({gates[net][0]})")
    if not equal and not inverse:
        print("equal net: no net equals it or its inverse")
        sys.exit(1)


if __name__ == "__main__":
    main()
