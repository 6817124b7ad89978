#!/usr/bin/env python3
# Net search by function

import argparse
import gzip
import re
import sys

SEQUENTIAL = ("SDF", "DFF", "ICG", "DHL", "DLL", "TIE", "fake")


def plain(name):
    # Escaped Verilog names lose their backslash and get the database's
    # escapes before brackets.
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def read_liberty(paths):
    """Returns the function of every output pin, by cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            depth = 1
            end = match.end()
            while depth:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            functions = {}
            for part in re.split(r"\bpin\s*\(", text[match.end():end])[1:]:
                pin = re.match(r"\s*\"?(\w+)\"?\s*\)", part)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", part)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", part)
                if pin and function and direction and direction.group(1) == "output":
                    functions[pin.group(1)] = function.group(1)
            cells[match.group(1)] = functions
    return cells


def read_netlist(path):
    """Returns (cell, instance, pins) for every instance of a flat netlist."""
    with open(path) as stream:
        text = stream.read()
    instances = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.$]+)\s*\)", body)
        instances.append((cell, plain(name), {pin: plain(net.strip()) for pin, net in pins}))
    return instances


def main():
    parser = argparse.ArgumentParser(description="Lists the nets of a cone that are one cube of the given variables.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--roots", nargs="+", required=True, help="INSTANCE/PIN whose fan-in cone is searched")
    parser.add_argument("--vars", nargs="+", required=True, help="NAME=NET for each free variable")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)
    print(f"find_decode: {len(cells)} cells in the Liberty, {len(instances)} instances", file=sys.stderr)
    by_name = {}
    driver = {}
    for cell, name, pins in instances:
        by_name[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in cells.get(cell, {}):
                driver[net] = (cell, name, pin)

    # Give each variable its truth table
    # Row r of a table holds the value for the assignment whose bit i is
    # variable i, so each net's function is one integer of 2^n bits.
    variables = [item.split("=", 1) for item in args.vars]
    rows = 1 << len(variables)
    ones = (1 << rows) - 1
    value = {}
    for index, (label, net) in enumerate(variables):
        value[net] = sum(1 << row for row in range(rows) if row >> index & 1)

    def evaluate(net):
        if net in value:
            return value[net]
        value[net] = None
        if net not in driver:
            return None
        cell, name, pin = driver[net]
        if cell.startswith(SEQUENTIAL):
            return None
        inputs = {}
        for other_pin, other in by_name[name][1].items():
            if other_pin == pin:
                continue
            inputs[other_pin] = evaluate(other)
            if inputs[other_pin] is None:
                return None
        expression = cells[cell][pin].replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"\b([A-Z]\w*)\b", r'inputs["\1"]', expression)
        value[net] = eval(expression) & ones
        return value[net]

    # Collect the cone
    cone = set()
    stack = []
    for root in args.roots:
        instance, pin = root.rsplit("/", 1)
        if instance not in by_name or pin not in by_name[instance][1]:
            raise SystemExit(f"find_decode: FAIL no pin {root} in the netlist")
        stack.append(by_name[instance][1][pin])
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        if net in driver and not driver[net][0].startswith(SEQUENTIAL):
            cell, name, pin = driver[net]
            stack.extend(other for other_pin, other in by_name[name][1].items() if other_pin != pin)
    print(f"find_decode: {len(cone)} nets in the cone", file=sys.stderr)

    # Print each net that is 1 or 0 on exactly one cube
    labels = [label for label, net in variables]

    def cube(members):
        fixed = {}
        for index, label in enumerate(labels):
            bits = {row >> index & 1 for row in members}
            if len(bits) == 1:
                fixed[label] = bits.pop()
        return fixed if 1 << (len(labels) - len(fixed)) == len(members) else None

    found = 0
    for net in sorted(cone):
        bits = evaluate(net)
        if bits is None or bits in (0, ones):
            continue
        high = [row for row in range(rows) if bits >> row & 1]
        low = [row for row in range(rows) if not bits >> row & 1]
        for level, members in (("1", high), ("0", low)):
            fixed = cube(members)
            if fixed is not None:
                terms = " ".join(f"{label}={fixed[label]}" for label in sorted(fixed))
                print(f"{net}\t{driver[net][0] if net in driver else '-'}\t{level} when {terms}")
                found += 1
                break
    print(f"find_decode: {found} nets are one cube of the variables", file=sys.stderr)


main()
